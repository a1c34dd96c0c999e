# Top hold ECO on the routed database

# The flow's two-corner repairs leave hold on the AXI clocks' paths to one-corner steps, and the
# last of them runs at the tree stage. Routed, the clk_axi registers' paths into the scan inputs
# of clk_core registers missed hold by up to 69 ps in func at FF and 136 ps in shift at SS. This
# step repairs hold on the routed top in one session for each mode and corner, with sign-off's
# constraints and the extracted parasitics, and then routes only the changed nets again. Several
# modes or corners in one session time the generated AXI clocks wrongly, as at the tree stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [llength [$net getITerms]]
    }
  }
  return $pins
}

# Pin shapes of a master, to tell a threshold swap from a resize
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

# Record the routed database's cells and nets before the first pass
if { $::env(ECO_STEP) eq "repair" && ![file exists $::env(ECO_STATE)] } {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [$inst getName]
  }
  set file [open $::env(ECO_STATE) w]
  puts $file [list $cells [net_pins]]
  close $file
}
set file [open $::env(ECO_STATE) r]
lassign [read $file] cell_names pins_before
close $file
set cells_before [dict create]
foreach name $cell_names {
  dict set cells_before $name 1
}

# Route in the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

if { $::env(ECO_STEP) eq "repair" } {
  set ::clock_tree_built 1
  # The setup pass times the functional mode
  if { $::env(ECO_MODE) eq "setup" } {
    read_sdc flow/top/func.sdc
  } else {
    read_sdc flow/top/$::env(ECO_MODE).sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/common/set_rc.tcl
  set_propagated_clock [all_clocks]

  # Read the routed parasitics
  # A net that an earlier pass split keeps its routed parasitics on the part that the driver
  # still drives, and a new net has none until it is routed, which reads its data path early.
  read_spef $::env(ECO_INPUT_SPEF)
  if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  remove_fillers

  # Repair setup by threshold voltage alone, at SS, before the hold passes
  # Routed, the scalar divider's paths missed setup by 36.6 ps on 46 endpoints in sign-off of
  # the routed base, where global route's repair had left +0.26 ps. A trial of this pass on the
  # routed base swapped 46 cells to a faster threshold and ended at +0.67 ps. A cell of the same
  # footprint keeps its pin shapes, so its wires stay; any other change stops the step.
  if { $::env(ECO_MODE) eq "setup" } {
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [$inst getMaster]
    }
    puts "Hold ECO: setup at $::env(CORNERS), before repair"
    report_worst_slack -max
    report_tns -max
    repair_timing -setup -setup_margin 0 -max_iterations 300 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap -match_cell_footprint -verbose
    set swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $masters $name] } {
        utl::error FLW 921 "setup pass added cell $name"
      }
      set old [dict get $masters $name]
      set new [$inst getMaster]
      if { $old == $new } {
        continue
      }
      if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
           || [pin_shapes $old] ne [pin_shapes $new] } {
        utl::error FLW 922 "setup pass changed the outline or pins of $name ([$old getName] to [$new getName])"
      }
      incr swapped
    }
    puts "Hold ECO: setup at $::env(CORNERS), $swapped cells swapped to a faster threshold"
    puts "Hold ECO: setup at $::env(CORNERS), after repair"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    if { ![info exists ::env(ECO_REPAIR_ONLY)] || !$::env(ECO_REPAIR_ONLY) } {
      write_db $::env(ECO_OUTPUT_ODB)
    }
    exit
  }

  set before [llength [$block getInsts]]
  puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), before repair"
  report_worst_slack -min
  report_tns -min

  # Repair the AXI clocks' paths with a margin of their own
  if { $::env(ECO_MODE) eq "func" } {
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_core]
    repair_timing -hold -hold_margin $::env(ECO_AXI_HOLD_MARGIN) -verbose
    unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_core]
  }

  # Repair every path with a small margin
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), [expr { [llength [$block getInsts]] - $before }] cells added"
  puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), after repair"
  report_worst_slack -min
  report_tns -min
  report_worst_slack -max

  # Stop here in a trial of the repair alone
  if { ![info exists ::env(ECO_REPAIR_ONLY)] || !$::env(ECO_REPAIR_ONLY) } {
    write_db $::env(ECO_OUTPUT_ODB)
  }
  exit
}

# Route the changed nets
remove_fillers
global_route -start_incremental

# Place the new buffers with every other cell held
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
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
  if { [dict exists $cells_before [$inst getName]] } {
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
puts "Hold ECO: [dict size $neighbour_nets] nets beside the new cells"

global_connect

# Take the wiring off every net whose pins changed and route them again
# A net that an earlier session made has no wire, and is touched so that the incremental route
# takes it up.
set destroyed 0
set touched 0
dict for { name count } [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] == $count \
    && ![dict exists $neighbour_nets $name] } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  } elseif { [llength [$net getITerms]] > 0 } {
    set pin [lindex [$net getITerms] 0]
    $pin disconnect
    $pin connect $net
    incr touched
  }
}
puts "Hold ECO: $destroyed nets unrouted, $touched new nets"

# Judge the tree's routed clock nets by the default rules
# In the partition's ECO, the router judged the kept wires of clock nets with the tree's
# non-default rules anew beside the rails (927 of 967 M1 and M2 markers after two passes) and
# stopped with DRT-1231 after ripping up a routed net round them. Routed clock nets keep their
# wires without the rule; unrouted ones keep it.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] != "NULL" && [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Hold ECO: non-default rules taken off $cleared routed clock nets"

# Bound the incremental global route
# This session's global router does not count the routed wires, and with its default 50
# congestion iterations it ran for 56 minutes on one thread over local overflow at the new
# buffers' pins. Ten iterations ended in 28 s with 180 units of overflow, which are left to the
# detailed router, which sees the real wires.
global_route -end_incremental -congestion_iterations 10 -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill after routing, as the flow's own route does
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUTPUT_ODB)
