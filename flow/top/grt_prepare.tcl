# Top global route preparation

source flow/common/grt_prepare.tcl
source flow/top/repair_limits.tcl
