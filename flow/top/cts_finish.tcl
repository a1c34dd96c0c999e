# Top clock tree completion

source flow/top/clock_north.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_trim.tcl
source flow/top/repair_limits.tcl
# Keep repair off the clock mux
# A copy of the mux's AND-OR cell once lost its scan clock input. The AXI clock gate stays open
# to repair, because hold repair on its enable stops with RSZ-3009 at a kept cell's pin.
set_dont_touch [get_cells -quiet {u_clock_divider.u_axi_clock_mux.*}]
set_dont_touch [get_nets -quiet {clk_axi u_clock_divider.divided_clock}]
puts "Clock tree: [llength [get_cells -quiet {u_clock_divider.u_axi_clock_mux.*}]] clock mux cells kept from repair"
source flow/common/cts_finish.tcl
