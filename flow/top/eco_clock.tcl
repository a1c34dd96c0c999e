# Top clock ECO on the routed database

# The top's clock groups were balanced at the tree stage on estimated wires. With the routed
# wires the top's tree came out later and more spread than the partitions' trees, and hold
# failed on the paths from the partitions into the top. This step measures every group of top
# flops on the extracted parasitics of the routed top at the fast corner, where hold closes,
# and moves each group to the partitions' flop mean: a late group loses buffers of the delay
# chain ahead of it, an early group gets BUFx12 stages ahead of its driver. Only the changed
# clock nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# Measure nominal arrivals, as the clock report does: with the SDC's derates the top's late
# arrivals grew by 5% against a partition mean that takes half of its tree early, and the top
# read 55 ps late at SS where the flat clock report read 27 ps.
unset_timing_derate
if { $::env(ECO_INPUT_SPEF) ne "" } {
  read_spef $::env(ECO_INPUT_SPEF)
} else {
  source flow/common/set_rc.tcl
  estimate_parasitics -placement
}
# Build the timing graph and its arrivals before reading pin properties
report_worst_slack -min
set block [ord::get_db_block]
set apply [expr { [info exists ::env(ECO_APPLY)] && $::env(ECO_APPLY) }]

# Partitions' flop mean: clock pin arrival plus the middle of the view's clock tree paths
set view [open $::env(ECO_BRANCH_LIB) r]
set text [read $view]
close $view
set tree_paths {}
foreach kind { min_clock_tree_path max_clock_tree_path } {
  set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 581 "No $kind in $::env(ECO_BRANCH_LIB)."
  }
  lappend tree_paths $value
}
set internal [expr { ([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0 }]

proc pin_arrival { name } {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1e6 } {
    utl::error FLW 582 "No clock arrival at $name."
  }
  return $arrival
}
proc partition_target { internal } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set sum [expr { $sum + [pin_arrival [$inst getName]/clk] + $internal }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 583 "No partition found under the top."
  }
  return [expr { $sum / $count }]
}

# Driver instance of a net, or NULL
proc net_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return "NULL"
}

# Group of a flop: the first clock gate above it, or the buffer that drives it
proc flop_group { inst pin_name } {
  set net [[$inst findITerm $pin_name] getNet]
  set first [net_driver $net]
  set driver $first
  while { $driver != "NULL" } {
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [expr { [regexp {(^|\.)u_root_gate\d\.} [$driver getName]] ? $first : $driver }]
    }
    if { ![string match BUF* $master] } {
      return $first
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $first
}

# The group's input pin and the delay chain ahead of it, nearest first
proc group_input { inst } {
  return [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
}
proc group_chain { inst } {
  set chain {}
  set driver [net_driver [[group_input $inst] getNet]]
  while { $driver != "NULL" && [string match groupdelay_* [$driver getName]] } {
    lappend chain $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $chain
}

# Measure every group of top flops
proc measure_groups { } {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    # The AXI registers and the divider flop are set by their taps on the trim chain
    if { "clk_axi" in [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      continue
    }
    set group [flop_group $inst [get_property $pin lib_pin_name]]
    if { $group == "NULL" || [string match delaybuf_trim_* [$group getName]] } {
      continue
    }
    dict lappend groups [$group getName] [pin_arrival [get_full_name $pin]]
  }
  return $groups
}
proc report_groups { groups target label } {
  set means {}
  set all {}
  dict for { name arrivals } $groups {
    lappend means [expr { [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    lappend all {*}$arrivals
  }
  set all [lsort -real $all]
  set n [llength $all]
  puts [format "Clock ECO %s: %d groups, %d flops at p10/p50/p90 %.1f/%.1f/%.1f ps, mean %.1f ps, target %.1f ps" \
    $label [dict size $groups] $n [lindex $all [expr { int(0.1 * ($n - 1)) }]] \
    [lindex $all [expr { int(0.5 * ($n - 1)) }]] [lindex $all [expr { int(0.9 * ($n - 1)) }]] \
    [expr { [::tcl::mathop::+ {*}$all] / $n }] $target]
}

set target [partition_target $internal]
set groups [measure_groups]
report_groups $groups $target "before"

# One BUFx12 stage of a group chain
set stage 0
foreach inst [$block getInsts] {
  if { [string match groupdelay_* [$inst getName]] } {
    set stage [expr { [pin_arrival [$inst getName]/Y] - [pin_arrival [$inst getName]/A] }]
    break
  }
}
if { $stage <= 0 } {
  utl::error FLW 584 "No group delay buffer to measure."
}

# Measure the trim chain ahead of the top's tree
set trim {}
set trim_delay 0.0
foreach inst [$block getInsts] {
  if { [string match delaybuf_trim_*_clk_core [$inst getName]] } {
    lappend trim $inst
    set trim_delay [expr { $trim_delay + [pin_arrival [$inst getName]/Y] - [pin_arrival [$inst getName]/A] }]
  }
}

if { !$apply } {
  # Write the measurement of this corner
  set out [open $::env(ECO_REPORT) w]
  puts $out "group,flops,mean_ps,chain"
  puts $out [format "#target,%.2f" $target]
  puts $out [format "#stage,%.2f" $stage]
  puts $out [format "#trim,%.2f,%d" $trim_delay [llength $trim]]
  dict for { name arrivals } $groups {
    set mean [expr { [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    puts $out [format "%s,%d,%.2f,%d" $name [llength $arrivals] $mean [llength [group_chain [$block findInst $name]]]]
  }
  close $out
  puts [format "Clock ECO: stage %.1f ps, trim chain %d buffers, %.1f ps" $stage [llength $trim] $trim_delay]
  exit
}

# Move a pin to another net, through a dont_touch mark that holds its instance
proc move_pin { pin net } {
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $held
}

# Read the plan: the trim chain goes, and each group gets its change in stages
set plan {}
set plan_file [open $::env(ECO_PLAN) r]
foreach line [split [read $plan_file] "\n"] {
  if { $line eq "" || [string match group,* $line] } {
    continue
  }
  lassign [split $line ","] name stages
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 585 "Clock ECO plan names $name, which is not in the database."
  }
  if { $stages != 0 } {
    lappend plan [list $inst $stages [group_chain $inst]]
  }
}
close $plan_file

# Route in the same layers as the flow, and track the nets that the edits touch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
remove_fillers
global_route -start_incremental

# Apply the plan
set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set changed {}
set new_insts {}
set removed 0
set added 0
set index 0
# The trim chain ahead of the top's tree goes whole; the divider flop and the test clock tapped
# on it move to the clock pin's buffer with the tree.
foreach buffer $trim {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach pin [$output getITerms] {
    if { [$pin isInputSignal] } {
      move_pin $pin $input
    }
  }
  lappend changed [$input getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
foreach item $plan {
  lassign $item inst stages chain
  if { $stages < 0 } {
    foreach buffer [lrange $chain 0 [expr { -$stages - 1 }]] {
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      foreach pin [$output getITerms] {
        if { [$pin isInputSignal] } {
          move_pin $pin $input
        }
      }
      lappend changed [$input getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  } else {
    set pin [group_input $inst]
    set feed [$pin getNet]
    lappend changed [$feed getName]
    lassign [$inst getLocation] x y
    for { set k 0 } { $k < $stages } { incr k } {
      set buffer [odb::dbInst_create $block $master groupdelay_eco_${index}_$k]
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create $block groupdelay_eco_net_${index}_$k]
      $feed setSigType CLOCK
      [$buffer findITerm Y] connect $feed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
      incr added
    }
    move_pin $pin $feed
  }
  incr index
}
puts "Clock ECO: removed $removed chain buffers, added $added"

# Place only the new buffers
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

# Take the wiring off the changed nets and route them again
set destroyed 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Clock ECO: $destroyed nets unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

write_db $::env(ECO_OUTPUT_ODB)
