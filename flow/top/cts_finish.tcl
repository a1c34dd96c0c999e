# Top clock tree completion

source flow/top/clock_trim.tcl
source flow/top/repair_limits.tcl
source flow/common/cts_finish.tcl
