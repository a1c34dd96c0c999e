# Top clock trim

# The tree builder delays the top's flops to the partitions' latest internal sink, so the top's
# flops come out later than most of the partitions' flops, and hold fails at the cancel stations
# and the port registers. Delay buffers are taken out of the top's own chains until its flops
# reach the mean arrival of the partitions' flops. That mean is each partition's clock pin
# arrival plus the middle of the shortest and longest clock paths in its slow view.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the partition's internal clock latency
set view [open $::env(BRANCH_SLOW_LIB) r]
set text [read $view]
close $view
set tree_paths {}
foreach kind { min_clock_tree_path max_clock_tree_path } {
  set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 551 "No $kind in $::env(BRANCH_SLOW_LIB)."
  }
  lappend tree_paths $value
}
set internal [expr { ([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0 }]

# Find the partitions' mean sink arrival
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sum [expr { $sum + [get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $internal }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 552 "No partition found under the top."
}
set target [expr { $sum / $count }]

# Read the top's flop arrivals
proc top_arrivals { } {
  set found [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && abs($arrival) < 1e6 } {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}
proc mean_of { arrivals } {
  return [expr { [::tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
}
set arrivals [top_arrivals]
puts [format "Clock trim: partitions' flops at %.1f ps mean, %.1f ps inside, top's flops at %.1f ps mean" \
  $target $internal [mean_of $arrivals]]

# Collect the flop clock pins below a net, and whether a partition is below it
proc sinks_below { net } {
  set pins {}
  set partition 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$current getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set master [[$pin getInst] getMaster]
      set output ""
      if { [$master isBlock] } {
        set partition 1
      } elseif { [string match BUF* [$master getName]] } {
        set output [[[$pin getInst] findITerm Y] getNet]
      } elseif { [string match ICG* [$master getName]] } {
        set output [[[$pin getInst] findITerm GCLK] getNet]
      } elseif { [$master isSequential] } {
        lappend pins [string map {\\ ""} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      }
      if { $output ne "" && $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return [list $pins $partition]
}

# Measure one delay buffer
set stage_delay 0
foreach inst [$block getInsts] {
  if { [string match delaybuf* [$inst getName]] } {
    set stage_delay [expr { [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$inst getName]/A] arrival_max_rise] }]
    break
  }
}
if { $stage_delay <= 0 } {
  utl::error FLW 553 "No delay buffer on the tree to measure."
}

# Remove delay buffers ahead of the top's late flops
# One goes where every flop below it stays at or after the target, less half a buffer, without
# it. Chains that reach a partition stay, because they set its clock pin's arrival.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  lassign [sinks_below $output] pins partition
  if { $partition || [llength $pins] == 0 } {
    continue
  }
  set floor 1e9
  foreach pin $pins {
    if { [dict exists $arrivals $pin] } {
      set floor [expr { min($floor, [dict get $arrivals $pin]) }]
    }
  }
  if { $floor - $stage_delay < $target - $stage_delay / 2 } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach pin [$output getITerms] {
    if { [$pin isInputSignal] } {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach pin $pins {
    if { [dict exists $arrivals $pin] } {
      dict set arrivals $pin [expr { [dict get $arrivals $pin] - $stage_delay }]
    }
  }
  incr removed
}
estimate_parasitics -placement
puts [format "Clock trim: removed %d delay buffers of %.1f ps, top's flops now at %.1f ps mean" \
  $removed $stage_delay [mean_of [top_arrivals]]]
