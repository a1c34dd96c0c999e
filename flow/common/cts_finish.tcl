# Clock tree completion and repair

set block [ord::get_db_block]

# Find the leaf nets of each clock's ungated tree
# A leaf is the output of a tree buffer that drives flop clock pins. The walk follows
# buffers only, so gated branches are left out, because an SRAM on the free-running clock
# must not follow a gate.
proc tree_leaves { root } {
  set leaves {}
  set nets [list $root]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set has_sink 0
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" && ![dict exists $seen [$output getName]] } {
          dict set seen [$output getName] 1
          lappend nets $output
        }
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
        set has_sink 1
      }
    }
    set driver [$net getFirstOutput]
    if { $has_sink && $driver != "NULL" } {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own beside the nearest leaf buffer of its clock's tree
# The buffer hangs on the same net as that leaf buffer, so that the SRAM is clocked with the
# leaf's flops. Joined to the leaf net itself, the SRAM pin's load and wire slowed that leaf's
# edges past the clock slew limit.
# The centre of the nearest ground strap on M5 west of a point, or "" where none crosses its row
# At the end of a row beside an SRAM, a clock buffer draws its current along the M1 and M2 rails
# to the last strap before the SRAM's halo: the partition's worst VSS drop was at these buffers.
proc ground_strap_west_of { x y } {
  set best ""
  set net [[ord::get_db_block] findNet VSS]
  if { $net == "NULL" } {
    return ""
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      if { [$box yMin] > $y || [$box yMax] < $y || [$box getDX] > [$box getDY] } {
        continue
      }
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { $centre <= $x && ($best eq "" || $centre > $best) } {
        set best $centre
      }
    }
  }
  return $best
}

set db [ord::get_db]
set sram_buffer_master [$db findMaster $::env(CLOCK_BALANCE_BUFFER)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set leaves_by_root [dict create]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set root_name [$root getName]
  if { ![dict exists $leaves_by_root $root_name] } {
    dict set leaves_by_root $root_name [tree_leaves $root]
  }
  set leaves [dict get $leaves_by_root $root_name]
  if { [llength $leaves] == 0 } {
    utl::error FLW 521 "No register leaf on the tree of $root_name."
  }
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_net leaf_buffer
  set feed [[$leaf_buffer findITerm A] getNet]
  if { $feed == "NULL" } {
    utl::error FLW 522 "Leaf buffer [$leaf_buffer getName] has no input net."
  }
  set name "sram_clkbuf_$count"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # West of the pin, outside the SRAM, over the nearest ground strap; detailed placement legalizes it
  set buffer_x [expr { $pin_x - [$sram_buffer_master getWidth] - 4 * $site_width }]
  set strap_x [ground_strap_west_of $buffer_x $pin_y]
  if { $strap_x ne "" } {
    set buffer_x [expr { $strap_x - [$sram_buffer_master getWidth] / 2 }]
  }
  $buffer setLocation $buffer_x $pin_y
  if { $strap_x ne "" } {
    puts [format "Clock tree: sram_clkbuf_%d over the ground strap at x = %.3f um" $count \
      [expr { $strap_x / double([$block getDbUnitsPerMicron]) }]]
  }
  $buffer setPlacementStatus PLACED
  incr count
  puts [format "Clock tree: %s/%s on %s beside %s, %.1f um from it" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] $name [$leaf_buffer getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
global_connect
# Take the port budgets from the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}

# Balance the gated trees
# Balanced under the final constraints, with the SRAM buffers in place. Balanced ahead of them,
# the partition's largest gated group took no buffer and came out 45 ps before the mean once
# the stage was done; the same script run on that stage's result put 17 buffers in.
source flow/common/clock_balance.tcl
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold
# Setup repair is bounded, because on paths that the tree's skew decides it goes on for
# half an hour without moving the worst slack. Hold is repaired in full.
repair_timing_helper -setup -max_iterations $::env(CTS_SETUP_ITERATIONS)
repair_timing_helper -hold
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Every input of a standard cell is connected
# A repair move that copies a cell must carry all of its inputs over: a copy of the top's clock
# mux once lost its scan clock input here and went on to sign-off.
set floating {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  utl::error FLW 523 "[llength $floating] unconnected cell inputs after repair: [lrange $floating 0 9]"
}
