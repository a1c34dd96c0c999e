# Threshold-voltage ECO on a routed database
#
# After the clock ECO's detailed route, the last endpoints can miss setup at SS by a few
# picoseconds: the ECO sizes on wires that it then routes again, and the new wires read a little
# slower. This step swaps cells of the violating paths to a faster threshold voltage of the same
# drive. The swapped cell keeps its outline and pin shapes (checked here for every swap), so its
# wires, the fill and the extraction all stay, and nothing is routed again. A swap is kept only
# if it leaves hold no worse than VT_ECO_HOLD_FLOOR; a design whose setup stays
# negative after VT_ECO_PASSES passes ends this step with an error.
#
# Inputs: VT_ECO_INPUT_ODB, VT_ECO_INPUT_SDC, VT_ECO_INPUT_SPEF, VT_ECO_OUTPUT_ODB,
# VT_ECO_SETUP_MARGIN and VT_ECO_HOLD_FLOOR (in the libraries' time unit, ps in this kit),
# VT_ECO_PASSES, CORNERS (slow fast).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_ECO_INPUT_ODB)
read_sdc $::env(VT_ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/set_rc.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VT_ECO_INPUT_SPEF)
}
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(VT_ECO_SETUP_MARGIN)
set hold_floor $::env(VT_ECO_HOLD_FLOOR)

# Faster threshold voltages of a master, fastest first, by the kit's suffixes
proc faster_masters { name } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] } {
    switch $vt {
      R { return [list ${stem}SL ${stem}L] }
      L { return [list ${stem}SL] }
    }
  }
  return {}
}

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

proc usable { master_name } {
  set cells [get_lib_cells -quiet */$master_name]
  if { [llength $cells] == 0 } {
    return 0
  }
  foreach cell $cells {
    if { [get_property $cell dont_use] } {
      return 0
    }
  }
  return 1
}

# A swap target with the same outline and pin shapes, or "" when there is none
proc swap_target { inst } {
  global db
  set master [$inst getMaster]
  foreach name [faster_masters [$master getName]] {
    set other [$db findMaster $name]
    if { $other == "NULL" || ![usable $name] } {
      continue
    }
    if { [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
         && [pin_shapes $other] eq [pin_shapes $master] } {
      return $name
    }
  }
  return ""
}

# Worst slack in the libraries' time unit
proc worst { min_max } {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

puts [format "Vt ECO before: setup %.2f ps, hold %.2f ps" \
  [expr { [worst max] }] [expr { [worst min] }]]

set swaps {}
set pass 0
while { $pass < $::env(VT_ECO_PASSES) } {
  incr pass
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if { [llength $ends] == 0 } {
    break
  }
  # Pick the slowest swappable cell of each path first: a swap updates the timing, and the
  # paths found before it are not read after it
  set picks {}
  foreach end $ends {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { $previous ne "" && [get_property $pin direction] eq "output" && $inst == [lindex $previous 0] } {
        set delay [expr { $arrival - [lindex $previous 1] }]
        if { $delay > $best_delay && [swap_target $inst] ne "" } {
          set best [$inst getName]
          set best_delay $delay
        }
      }
      set previous [list $inst $arrival]
    }
    if { $best ne "" && [lsearch -exact $picks $best] < 0 } {
      lappend picks $best
    }
  }
  set path_count [llength $ends]
  unset ends
  set changed 0
  foreach name $picks {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set new [swap_target $inst]
    set hold_before [worst min]
    replace_cell $name $new
    if { [worst min] < $hold_floor && [worst min] < $hold_before } {
      replace_cell $name $old
      continue
    }
    lappend swaps [list $name $old $new]
    incr changed
  }
  set worst [worst max]
  puts [format "Vt ECO pass %d: %d paths within %.1f ps, %d swaps, setup %.2f ps" \
    $pass $path_count $margin $changed $worst]
  if { $changed == 0 } {
    break
  }
}

foreach swap $swaps {
  puts "Vt ECO swap: [join $swap { }]"
}
set setup [worst max]
set hold [worst min]
puts [format "Vt ECO after: %d swaps, setup %.2f ps, hold %.2f ps" [llength $swaps] \
  [expr { $setup }] [expr { $hold }]]
if { $setup < 0 } {
  utl::error FLW 595 [format "Setup still %.2f ps after the Vt ECO." [expr { $setup }]]
}
if { $hold < 0 } {
  utl::error FLW 596 [format "Hold %.2f ps after the Vt ECO." [expr { $hold }]]
}
check_placement
write_db $::env(VT_ECO_OUTPUT_ODB)
