# Top clock tree completion

source flow/top/clock_trim.tcl
source flow/top/repair_limits.tcl
# Keep repair off the clock mux and the AXI clock gate
# With the forwarded AXI clock timed as data, setup repair copied the mux's AND-OR cell and left
# the copy's scan clock input unconnected.
set_dont_touch [get_cells -quiet {u_clock_divider.u_axi_clock_mux.* u_clock_divider.u_aclk_gate.*}]
set_dont_touch [get_nets -quiet {clk_axi u_clock_divider.divided_clock}]
puts "Clock tree: [llength [get_cells -quiet {u_clock_divider.u_axi_clock_mux.* u_clock_divider.u_aclk_gate.*}]] clock mux and gate cells kept from repair"
source flow/common/cts_finish.tcl
