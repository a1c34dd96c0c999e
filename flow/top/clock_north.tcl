# North strip fishbone
# The tree builder's tree below the spine's head spans the north strip with an H-tree of long
# wires, about 420 ps from the head. It is replaced by a chain of BUFx24 repeaters along the
# strip, each with a BUFx12 tap for the clock pins nearest to it, and the spine's foot is hung
# on the clock pin's buffer, where the tree builder had put it deep in its own tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeater_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set head [$block findInst clock_spine_head]
set foot [$block findInst clock_spine_foot]
set source_net [[[$block findInst clock_pin_buffer] findITerm Y] getNet]

# Remove a clock buffer that drives nothing, and the ones above it that then drive nothing
proc remove_dangling { net } {
  set block [ord::get_db_block]
  while { $net != "NULL" } {
    set loads 0
    foreach pin [$net getITerms] {
      if { [$pin isInputSignal] } { incr loads }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } { set driver [$pin getInst] }
    }
    if { $loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] \
      || [$driver getName] in {clock_pin_buffer clock_spine_head clock_spine_foot} } {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# Hang the foot on the clock pin's buffer
set foot_pin [$foot findITerm A]
set old_net [$foot_pin getNet]
$foot_pin disconnect
$foot_pin connect $source_net
remove_dangling $old_net

# Collect the clock pins below the head through tree buffers, and those buffers
set sinks {}
set tree_buffers {}
set pending [list [[$head findITerm Y] getNet]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } { continue }
    set inst [$pin getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend tree_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $pin
    }
  }
}
foreach pin $sinks { $pin disconnect }
foreach inst $tree_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $output != "NULL" } { odb::dbNet_destroy $output }
}

# Chain of repeaters along the strip, west and east of the head, each with a tap
set pitch [expr { round($::env(NORTH_REPEATER_PITCH) * $dbu) }]
lassign [$head getLocation] head_x head_y
set xs [lmap pin $sinks { lindex [[$pin getInst] getLocation] 0 }]
set west_end [tcl::mathfunc::min {*}$xs]
set east_end [tcl::mathfunc::max {*}$xs]
set taps {}
proc add_buffer { master name x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] $y
  $inst setPlacementStatus PLACED
  return $net
}
set head_net [[$head findITerm Y] getNet]
lappend taps [list $head_x [add_buffer $tap_master clock_north_tap_c $head_x $head_y $head_net]]
foreach { side step end } [list west -1 $west_end east 1 $east_end] {
  set feed $head_net
  set x $head_x
  set index 0
  while { ($step < 0 && $x - $pitch / 2 > $end) || ($step > 0 && $x + $pitch / 2 < $end) } {
    set x [expr { $x + $step * $pitch }]
    set feed [add_buffer $repeater_master clock_north_${side}_$index $x $head_y $feed]
    lappend taps [list $x [add_buffer $tap_master clock_north_tap_${side}_$index $x \
      [expr { $head_y + $row_height }] $feed]]
    incr index
  }
}

# Each clock pin on its nearest tap
foreach pin $sinks {
  set x [lindex [[$pin getInst] getLocation] 0]
  set best ""
  foreach tap $taps {
    set distance [expr { abs([lindex $tap 0] - $x) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [lindex $tap 1]
      set best_distance $distance
    }
  }
  $pin connect $best
}
detailed_placement
global_connect
puts [format "Clock north: foot on the clock pin's buffer, %d tree buffers replaced by %d taps every %.0f um for %d clock pins" \
  [llength $tree_buffers] [llength $taps] [expr { $pitch / double($dbu) }] [llength $sinks]]
