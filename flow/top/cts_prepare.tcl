# Top clock tree preparation

# Put a buffer behind the AXI clock mux
# The tree stage's first step (repair_clock_inverters) copies a clock cell that drives
# registers next to its loads. On the mux's AND-OR cell, which takes both clocks, the copy lost
# its scan clock input (B1) and took all 124 clk_axi registers. Behind a buffer the mux drives
# no register, and the generated clocks stay on its output pin.
set block [ord::get_db_block]
set mux [$block findInst u_clock_divider.u_axi_clock_mux.u_and_or]
if { $mux == "NULL" } {
  utl::error FLW 931 "AXI clock mux u_clock_divider.u_axi_clock_mux.u_and_or not found."
}
set mux_net [[$mux findITerm Y] getNet]
set root_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set root [odb::dbInst_create $block $root_master clk_axi_root_buffer]
set root_net [odb::dbNet_create $block clk_axi_root]
$root_net setSigType CLOCK
set moved 0
foreach pin [$mux_net getITerms] {
  if { [$pin isInputSignal] } {
    $pin disconnect
    $pin connect $root_net
    incr moved
  }
}
[$root findITerm A] connect $mux_net
[$root findITerm Y] connect $root_net
lassign [$mux getLocation] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
global_connect
puts "Clock tree: $moved loads of [$mux_net getName] moved behind [$root getName]"

source flow/common/cts_prepare.tcl

# Hold the root gates off the tree
# The partitions' root gates get a trunk of their own after the tree is built.
set ::root_gate_clocks {}
foreach inst [$block getInsts] {
  if { [regexp {(^|\.)u_root_gate\d\.u_icg$} [$inst getName]] } {
    set pin [$inst findITerm CLK]
    $pin disconnect
    lappend ::root_gate_clocks $pin
  }
}
puts "Clock tree: [llength $::root_gate_clocks] root gates held off the tree"

