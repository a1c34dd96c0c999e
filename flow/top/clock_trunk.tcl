# Partition clock trunk

# Build a balanced trunk to the eight root gates
# The tree builder drove the root gates from an H-tree over the whole strip, whose long wires
# on BUFx12 took the partitions' clock pins to about 500 ps at SS. The trunk is a binary tree of
# BUFx24 with the same wire lengths on every path: two roots at the die centre, a repeater
# halfway from them to each half's middle, two buffers at each half's middle, a driver for each
# pair, and the root gates at the leaves. Every net above the pairs drives one wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set source_net [[[$block findInst clock_pin_buffer] findITerm Y] getNet]
if { [llength $::root_gate_clocks] != 8 } {
  utl::error FLW 561 "[llength $::root_gate_clocks] root gate clock pins held off the tree, not 8."
}

# Find the root gates' clock pins, west to east
set gates {}
foreach pin $::root_gate_clocks {
  set box [$pin getBBox]
  lappend gates [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] $pin]
}
set gates [lsort -integer -index 0 $gates]
set gate_y [lindex $gates 0 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Add one trunk buffer that drives the given pins
proc trunk_buffer { name x y loads } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  $buffer setLocation [expr { round($x - [$::trunk_master getWidth] / 2.0) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Drive each pair of root gates from the middle of the pair
set pair_inputs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $gates [expr { 2 * $pair }]]
  set east [lindex $gates [expr { 2 * $pair + 1 }]]
  set x [expr { ([lindex $west 0] + [lindex $east 0]) / 2 }]
  lappend pair_inputs [list $x [trunk_buffer clock_trunk_pair$pair $x [expr { $gate_y - 2 * $row_height }] \
    [list [lindex $west 2] [lindex $east 2]]]]
}

# The trunk's buffers stand in their own rows
# The pairs' drivers stand two rows below the gates. The halves' buffers, the repeaters and the
# roots stand 20 to 32 rows below them, where the trial's global route of the earlier trunk used
# M6 over the east quarter for 6 to 14 nets a row, against 11 to 27 in the rows next to the
# gates; each level's horizontal wire then runs in rows of its own.

# Drive each pair from a buffer of its own at the middle of its half
# The two buffers of a half stand side by side and are fed by the half's repeater, so each trunk
# net above the pairs drives one wire of about a quarter of the trunk. One buffer for both pairs
# drove two such wires, and on a global route whose wire to one pair took many steps between
# layers, that pair's input read 91 ps at SS.
set half_inputs {}
for {set half 0} {$half < 2} {incr half} {
  set west [lindex $pair_inputs [expr { 2 * $half }]]
  set east [lindex $pair_inputs [expr { 2 * $half + 1 }]]
  set x [expr { ([lindex $west 0] + [lindex $east 0]) / 2 }]
  set inputs {}
  foreach side { west east } pair [list $west $east] rows { 20 22 } {
    lappend inputs [trunk_buffer clock_trunk_half${half}_$side $x [expr { $gate_y - $rows * $row_height }] \
      [list [lindex $pair 1]]]
  }
  lappend half_inputs [list $x $inputs]
}

# Repeat halfway from the centre to each half's driver
set centre [expr { ([lindex $half_inputs 0 0] + [lindex $half_inputs 1 0]) / 2 }]
set repeater_inputs {}
for {set half 0} {$half < 2} {incr half} {
  set x [expr { ($centre + [lindex $half_inputs $half 0]) / 2 }]
  lappend repeater_inputs [trunk_buffer clock_trunk_repeat$half $x [expr { $gate_y - 26 * $row_height }] \
    [lindex $half_inputs $half 1]]
}

# Drive each repeater from a root buffer of its own at the centre, fed by the clock pin's buffer
# Each trunk buffer then drives one wire of about a quarter of the trunk, as the repeaters and
# the halves' drivers do; a root that drives both repeaters carries twice that wire, and its far
# ends slew over the constraints' 75 ps at SS.
for {set half 0} {$half < 2} {incr half} {
  set root_input [trunk_buffer clock_trunk_root$half $centre [expr { $gate_y - (30 + 2 * $half) * $row_height }] \
    [list [lindex $repeater_inputs $half]]]
  $root_input connect $source_net
}

# Route the trunk's nets at double width and spacing on the clock layers
# On the trial's global route the wire to one pair took 55 steps between M5, M6 and M7 through
# the rows next to the gates, 3.0 kohm from its driver; wires of twice the width carry half the
# resistance on the same path.
set ndr_rules {}
foreach layer { M5 M6 M7 } {
  set width [expr { 2 * [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu) }]
  lappend ndr_rules $layer $width
}
create_ndr -name clock_trunk_rule -width $ndr_rules -spacing $ndr_rules
foreach net [$block getNets] {
  if { [string match clock_trunk_*_net [$net getName]] } {
    assign_ndr -ndr clock_trunk_rule -net [$net getName]
  }
}
detailed_placement
puts [format "Clock trunk: root at %.1f um, pairs at %s um" [expr { $centre / double($dbu) }] \
  [join [lmap entry $pair_inputs { format %.1f [expr { [lindex $entry 0] / double($dbu) }] }] ", "]]
