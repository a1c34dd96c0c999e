# Partition clock ECO on the routed database

# The tree stage balances the clock gates' groups on estimated wires. Routed, the delay chains
# that the tree builder put ahead of some gates came out up to 25 ps later than estimated and
# others up to 12 ps earlier, so the groups' mean arrivals spread over about 100 ps. This step
# measures each group on the extracted parasitics and delays the early ones by whole buffer
# stages ahead of their clock gate or leaf buffer. Hold is then repaired on the changed paths,
# and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/set_rc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}
set block [ord::get_db_block]
set apply [expr { [info exists ::env(ECO_APPLY)] && $::env(ECO_APPLY) }]

# Measure nominal arrivals, as the clock reports do
# The derates move late arrivals by 5%, which would read a late group as later still.
unset_timing_derate
report_worst_slack -max

proc pin_arrival { name } {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if { $arrival eq "" || abs($arrival) > 1e6 } {
    utl::error FLW 591 "No clock arrival at $name."
  }
  return $arrival
}

proc net_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return "NULL"
}

# Group of a clock pin: the first clock gate above it, else the buffer that drives it
proc sink_group { inst pin_name } {
  set first [net_driver [[$inst findITerm $pin_name] getNet]]
  set driver $first
  while { $driver != "NULL" } {
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return $first
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $first
}

proc group_input { inst } {
  return [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
}

# Measure every group of flops and SRAM clock pins
proc measure_groups { } {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set group [sink_group $inst [get_property $pin lib_pin_name]]
    if { $group == "NULL" } {
      continue
    }
    dict lappend groups [$group getName] [pin_arrival [get_full_name $pin]]
  }
  return $groups
}

proc report_groups { groups label } {
  set all {}
  set means {}
  dict for { name arrivals } $groups {
    lappend all {*}$arrivals
    lappend means [expr { [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  set all [lsort -real $all]
  set means [lsort -real $means]
  set n [llength $all]
  puts [format "Clock ECO %s: %d groups, %d clock pins from %.1f to %.1f ps (1st to 99th percentile %.1f to %.1f), group means %.1f to %.1f ps" \
    $label [dict size $groups] $n [lindex $all 0] [lindex $all end] \
    [lindex $all [expr { int(0.01 * ($n - 1)) }]] [lindex $all [expr { int(0.99 * ($n - 1)) }]] \
    [lindex $means 0] [lindex $means end]]
}

set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set groups [measure_groups]
report_groups $groups "before"

if { !$apply } {
  # Take one stage from the fastest balance buffer of the tree stage that drives a clock gate alone
  set stage 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(CLOCK_BALANCE_BUFFER) || ![string match clock_balance_* [$inst getName]] } {
      continue
    }
    set loads {}
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
      if { [$pin isInputSignal] } {
        lappend loads $pin
      }
    }
    if { [llength $loads] == 1 && [string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set delay [expr { [pin_arrival [$inst getName]/Y] - [pin_arrival [$inst getName]/A] }]
      if { $stage == 0 || $delay < $stage } {
        set stage $delay
      }
    }
  }
  if { $stage <= 0 } {
    utl::error FLW 593 "No balance buffer ahead of a lone clock gate to measure."
  }
  puts [format "Clock ECO: one stage of %s adds %.1f ps" $::env(CLOCK_BALANCE_BUFFER) $stage]

  # Write this corner's measurement
  set out [open $::env(ECO_REPORT) w]
  puts $out "group,pins,mean_ps,min_ps,max_ps"
  puts $out [format "#stage,%.2f" $stage]
  dict for { name arrivals } $groups {
    puts $out [format "%s,%d,%.2f,%.2f,%.2f" $name [llength $arrivals] \
      [expr { [::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
      [::tcl::mathfunc::min {*}$arrivals] [::tcl::mathfunc::max {*}$arrivals]]
  }
  close $out
  exit
}

# Move a pin to another net, through a dont_touch mark on its instance
proc move_pin { pin net } {
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $held
}

# Read the plan
set plan {}
set plan_file [open $::env(ECO_PLAN) r]
foreach line [split [read $plan_file] "\n"] {
  if { $line eq "" || [string match group,* $line] } {
    continue
  }
  lassign [split $line ","] name stages
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 592 "Clock ECO plan names $name, which is not in the database."
  }
  if { $stages > 0 } {
    lappend plan [list $inst $stages]
  }
}
close $plan_file

# Route in the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(GRT_CLOCK_LAYERS)] && $::env(GRT_CLOCK_LAYERS) ne "" } {
  set_routing_layers -clock $::env(GRT_CLOCK_LAYERS)
}
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
remove_fillers
global_route -start_incremental

# Delay the early groups
# Each stage is a buffer placed at the group's input, fed from the group's old clock net.
set changed {}
set new_insts {}
set added 0
set index 0
foreach item $plan {
  lassign $item inst stages
  set pin [group_input $inst]
  set feed [$pin getNet]
  lappend changed [$feed getName]
  lassign [$inst getLocation] x y
  for { set k 0 } { $k < $stages } { incr k } {
    set buffer [odb::dbInst_create $block $master clock_eco_${index}_$k]
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clock_eco_net_${index}_$k]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    incr added
  }
  move_pin $pin $feed
  lappend changed [$feed getName]
  incr index
}
puts "Clock ECO: $added buffers ahead of $index groups"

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
set groups [measure_groups]
report_groups $groups "after"

# Repair hold on the paths into the delayed groups
# Nets that the repair splits are estimated from placement, the others keep their extraction,
# so the margin is smaller than the flow's, which allows for global routing's estimate.
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [llength [$net getITerms]]
    }
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Repair setup by sizing alone
# Global routing took a few nets round the crowded middle of the partition, which the repairs
# before it never saw. A resized cell keeps its nets and their extraction, where a new buffer's
# nets would have no parasitics until they are routed, and would read fast.
if { $::env(ECO_SETUP_ITERATIONS) > 0 } {
  report_worst_slack -max
  repair_timing -setup -setup_margin 0 -max_iterations $::env(ECO_SETUP_ITERATIONS) \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  report_worst_slack -max
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "Clock ECO: hold repair added [expr { [llength [$block getInsts]] - [dict size $cells_before] }] cells"
report_worst_slack -min
report_worst_slack -max
dict for { name count } [net_pins] {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $count } {
    lappend changed $name
  }
}

# Stop here in a trial of the repairs alone
if { [info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY) } {
  unset_timing_derate
  report_groups [measure_groups] "after the repairs"
  exit
}

# Route the nets of resized cells again
# A swap to another threshold voltage keeps the cell's outline and pin shapes, so its wires stay.
# With every resized cell counted as moved, 1,866 swaps unrouted half of the partition's nets.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] eq [[$inst getMaster] getName] } {
    continue
  }
  set old_master [[ord::get_db] findMaster [dict get $cells_before $name]]
  set new_master [$inst getMaster]
  if { [$old_master getWidth] == [$new_master getWidth] && [$old_master getHeight] == [$new_master getHeight]
       && [pin_shapes $old_master] eq [pin_shapes $new_master] } {
    incr swapped
    continue
  }
  foreach pin [$inst getITerms] {
    if { [$pin getNet] != "NULL" && ![[$pin getNet] isSpecial] } {
      lappend changed [[$pin getNet] getName]
    }
  }
  dict unset cells_before $name
  incr resized
}
puts "Clock ECO: $resized cells resized, $swapped swapped in place"

# Place the repair's buffers and the resized cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wiring off the nets of the new cells' neighbours too
# A routed neighbour's pin can lose its last access point to a new cell, and the router then stops
# with DRT-1231 on a net that the edit did not touch. Only the signal nets of pins within 1 um of
# a new cell go: with every net of every neighbour, the top's ECO unrouted 19,994 nets.
set bucket_size [expr { 5 * [$block getDbUnitsPerMicron] }]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr { [$box xMin] / $bucket_size }],[expr { [$box yMin] / $bucket_size }]" $inst
}
set reach [expr { [$block getDbUnitsPerMicron] }]
set neighbour_nets [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] && ![string match clock_eco_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set column [expr { [$box xMin] / $bucket_size }]
  set row [expr { [$box yMin] / $bucket_size }]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }],[expr { $row + $dy }]"
      if { ![dict exists $buckets $key] } {
        continue
      }
      foreach other [dict get $buckets $key] {
        set near [$other getBBox]
        if { [$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach \
          || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach } {
          continue
        }
        foreach pin [$other getITerms] {
          set net [$pin getNet]
          if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
            continue
          }
          lassign [$pin getAvgXY] found pin_x pin_y
          if { $found && $pin_x >= [$box xMin] - $reach && $pin_x <= [$box xMax] + $reach \
            && $pin_y >= [$box yMin] - $reach && $pin_y <= [$box yMax] + $reach } {
            dict set neighbour_nets [$net getName] 1
          }
        }
      }
    }
  }
}
puts "Clock ECO: [dict size $neighbour_nets] nets beside the new cells"

global_connect

# Take the wiring off every net whose pins changed and route them again
set destroyed 0
foreach name [lsort -unique [concat $changed [dict keys $neighbour_nets]]] {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Clock ECO: $destroyed nets unrouted"
# Judge the tree's routed clock nets by the default rules
# The tree's upper nets carry the clock tree's non-default rules. Routed in the base, they were
# clean, but the ECO's router judged their kept wires anew beside the rails: after its second
# pass 927 of its 967 M1 and M2 markers were on clock nets that the ECO had not touched, and in
# its third pass it ripped up a routed net round them and stopped with DRT-1231 on a pin that it
# found without an access point. A routed clock net keeps its wires and their extraction without
# the rule; a clock net that the ECO unrouted keeps the rule and is routed with it.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] != "NULL" && [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock ECO: non-default rules taken off $cleared routed clock nets"

# A trial can stop here to read the placement and the unrouted nets before detailed routing
if { [info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) ne "" } {
  write_db $::env(ECO_STOP_BEFORE_ROUTE)
  exit
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_clock_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill after routing, as the flow's own route does
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUTPUT_ODB)
