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


# Give the north strip a spine of its own
# The partitions leave the top two strips, joined only by the channels between them, and the
# layers over a partition hold no horizontal signal wire (M7 runs north to south, M8 is the
# grid). The tree builder's H-tree, centred between the strips, tied its branches together
# across the partitions, and the router took those wires round through the strips, 4.5 times
# their length. A spine up the middle channel feeds the north strip's clock pins instead: one
# buffer at its foot in the south strip and one at its head in the north strip. Once the tree
# is built, flow/top/clock_north.tcl hangs the foot on the clock pin's buffer and replaces the
# tree below the head by a chain of repeaters along the strip.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set parts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend parts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set parts [lsort -integer -index 0 $parts]
set north_y [tcl::mathfunc::max {*}[lmap part $parts { lindex $part 3 }]]
set south_y [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 2 }]]
set middle [expr { [llength $parts] / 2 }]
set channel_x [expr { ([lindex $parts [expr { $middle - 1 }] 1] + [lindex $parts $middle 0]) / 2 }]
set spine_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tree_net [[[$block findInst clock_pin_buffer] findITerm Y] getNet]
set north_pins {}
foreach pin [$tree_net getITerms] {
  if { [$pin isInputSignal] } {
    lassign [[$pin getInst] getLocation] x y
    if { $y >= $north_y } {
      lappend north_pins $pin
    }
  }
}
proc spine_buffer { name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::spine_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($x - [$::spine_master getWidth] / 2.0) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set ::spine_master $spine_master
set head [spine_buffer clock_spine_head $channel_x [expr { $north_y + 2 * $row_height }]]
set foot [spine_buffer clock_spine_foot $channel_x [expr { $south_y - 3 * $row_height }]]
set head_net [[$head findITerm Y] getNet]
foreach pin $north_pins {
  $pin disconnect
  $pin connect $head_net
}
[$head findITerm A] connect [[$foot findITerm Y] getNet]
[$foot findITerm A] connect $tree_net
detailed_placement -max_displacement 50
global_connect
puts [format "Clock tree: %d north clock pins on a spine at x = %.1f um, foot at %.1f um, head at %.1f um" \
  [llength $north_pins] [expr { $channel_x / double($dbu) }] [expr { $south_y / double($dbu) }] \
  [expr { $north_y / double($dbu) }]]
