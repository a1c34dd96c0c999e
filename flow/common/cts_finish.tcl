# Clock tree completion and repair

set block [ord::get_db_block]

# Balance the gated trees
source flow/common/clock_balance.tcl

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

# Join each SRAM clock pin to the nearest leaf of its clock's tree
set leaves_by_root [dict create]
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
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its buffer" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# Take the port budgets from the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  source $sdc
}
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
