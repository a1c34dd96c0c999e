# Top hold ECO on the routed database

# The flow's two-corner repairs leave hold on the AXI clocks' paths to one-corner steps, and the
# last of them runs at the tree stage. Routed, the clk_axi registers' paths into the scan inputs
# of clk_core registers missed hold by up to 69 ps in func at FF and 136 ps in shift at SS. This
# step repairs hold on the routed top in one session for each mode and corner, with sign-off's
# constraints and the extracted parasitics, and then routes only the changed nets again.
source $::env(SCRIPTS_DIR)/util.tcl

# Read the corner's Liberty, with the clock gates' arcs as sign-off reads them
# OpenSTA carries no generated clock's insertion through a conditional arc, and the kit's clock
# gates have one from CLK to GCLK. With the kit's files the clocks that s_axi_aclk forwards had
# no insertion in these sessions, the AXI ports were timed about 380 ps early, and the shift pass
# buffered AXI inputs for hold that sign-off met, which then missed setup at SS by 680 ps.
if { $::env(ECO_STEP) eq "repair" } {
  set corner_files "[string toupper $::env(CORNERS)]_LIB_FILES"
  foreach file $::env($corner_files) {
    set gate_file $::env(ECO_LIBERTY)/[regsub {\.gz$} [file tail $file] {}]
    if { [file exists $gate_file] } {
      set file $gate_file
    }
    read_liberty $file
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Each net's pins, so that a net whose pins changed is routed again
# A count of pins missed a pin moved from one net to another with another taking its place, as
# where the clock pass puts a delay chain ahead of a buffer.
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      set names {}
      foreach pin [$net getITerms] {
        lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
      dict set pins [$net getName] [lsort $names]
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
  set masters {}
  foreach inst [$block getInsts] {
    lappend cells [$inst getName]
    lappend masters [[$inst getMaster] getName]
  }
  set file [open $::env(ECO_STATE) w]
  puts $file [list $cells [net_pins] $masters]
  close $file
}
set file [open $::env(ECO_STATE) r]
lassign [read $file] cell_names pins_before master_names
close $file
set cells_before [dict create]
foreach name $cell_names master $master_names {
  dict set cells_before $name $master
}

# Route in the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(GRT_LAYER_ADJUSTMENTS)] } {
  foreach { layer adjustment } $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

if { $::env(ECO_STEP) eq "repair" && $::env(ECO_MODE) eq "clock" } {
  # North strip's tree to LVT
  # The north strip's port registers hang on the spine and its repeater chains, whose delay is
  # mostly long wire. In SLVT they came out early at SS on an earlier top (port skew 68.4 ps
  # against 47.1), and with the chain's buffers (BUFx24, BUFx12f) in RVT and the rest in LVT
  # they came out late on the top of the repaired RTL: flat, the north cancel stations reached
  # 582.7 ps at SS against the partitions' 553.9 ps latest, and the top's clk_core port skew at
  # SS was 45.6 ps against 47.1. Timed flat on that top with its extraction (the same cells
  # swapped in the timer), the chain in LVT took the north strip's latest late arrival from
  # 622.1 to 560.4 ps at SS and from 399.2 to 372.4 ps at FF, and in SLVT to 528.6 and 361.7 ps,
  # which puts its earliest (468.1 ps) before the RX stations' (494.8 ps). Every cell below the
  # spine's foot goes to LVT. A cell of the same footprint keeps its pin shapes and wires.
  set foot [$block findInst clock_spine_foot]
  if { $foot == "NULL" } {
    utl::error FLW 924 "No clock_spine_foot in the routed top."
  }
  set north {}
  set pending [list [[$foot findITerm Y] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend north $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend north $inst
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set swapped [dict create]
  foreach inst $north {
    set old [$inst getMaster]
    set name [$old getName]
    if { ![regsub {_(SL|L|R)$} $name "_L" wanted] } {
      utl::error FLW 925 "No threshold in the name of [$inst getName]'s cell $name."
    }
    if { $wanted eq $name } {
      continue
    }
    set new [[ord::get_db] findMaster $wanted]
    if { $new == "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
         || [pin_shapes $old] ne [pin_shapes $new] } {
      utl::error FLW 926 "$wanted does not share the footprint of $name ([$inst getName])."
    }
    $inst swapMaster $new
    dict incr swapped "$name to $wanted"
  }
  puts "Hold ECO: clock, [llength $north] cells below the spine's foot"
  dict for { change count } $swapped {
    puts "Hold ECO: clock, $count cells $change"
  }

  # Give far flops of a leaf a buffer of their own
  # The tree stage splits a long leaf only where every sink is a flop, and the tree builder's
  # dummy loads (clkload*) kept three leaves of the south strip whole: a BUFx12 drove a flop
  # 100 um away (div_ack[1], 89.5 ps of clock slew at TT against 60) and two others 81 um away
  # (73.9 and 63.4 ps). Flops further than ECO_CLOCK_REACH from their leaf's driver are grouped
  # along the row, and each group gets a buffer of the leaf's cell at its centre, on the
  # leaf's input net, so that the flops keep their depth in the tree.
  set reach [expr { $::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron] }]
  set leaves 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if { $output == "NULL" || $input == "NULL" || [$output getSigType] ne "CLOCK" } {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    set far {}
    set leaf 1
    foreach pin [$output getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set sink [$pin getInst]
      set sink_master [[$sink getMaster] getName]
      if { [string match clkload* [$sink getName]] } {
        continue
      }
      if { ![[$sink getMaster] isSequential] || [string match ICG* $sink_master] } {
        set leaf 0
        break
      }
      lassign [$pin getAvgXY] found x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend far [list $pin $x $y]
      }
    }
    if { !$leaf || [llength $far] == 0 } {
      continue
    }
    set far [lsort -integer -index 1 $far]
    set groups {}
    set group {}
    foreach flop $far {
      if { [llength $group] > 0 && [lindex $flop 1] - [lindex $group 0 1] > $reach } {
        lappend groups $group
        set group {}
      }
      lappend group $flop
    }
    lappend groups $group
    foreach group $groups {
      set name "[$inst getName]_reach_$leaves"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $group {
        set pin [lindex $flop 0]
        $pin disconnect
        $pin connect $net
        set sum_x [expr { $sum_x + [lindex $flop 1] }]
        set sum_y [expr { $sum_y + [lindex $flop 2] }]
        incr moved
      }
      set count [llength $group]
      $buffer setLocation [expr { round($sum_x / $count - [$master getWidth] / 2.0) }] \
        [expr { round($sum_y / $count) }]
      $buffer setPlacementStatus PLACED
      puts [format "Hold ECO: clock, %d flops of %s from %.1f um away on %s" $count [$inst getName] \
        [expr { (abs($sum_x / $count - $driver_x) + abs($sum_y / $count - $driver_y)) / [$block getDbUnitsPerMicron] }] $name]
      incr leaves
    }
  }
  puts "Hold ECO: clock, $moved far flops on $leaves buffers of their own"

  # Delay the AXI tree at its root
  # The tree stage balanced the clk_axi registers to the partitions' flops at SS on estimated
  # wires. The AXI tree, behind the divider flop and the clock mux, is a few large buffers, and
  # shrinks less from SS to FF than the core tree's chains of group buffers: in the flat clock
  # report of the earlier ECO the clk_axi registers lay at 466.7 to 502.1 ps at SS, inside the
  # core's 474.7 to 563.1 ps, but at 270.2 to 298.6 ps at FF against the core's 310.4 to
  # 399.9 ps (skew across the hierarchy 129.7 ps against 100), and the AXI-to-core paths missed
  # hold at FF by up to 23.3 ps. Their hold buffers then took 287 ps at SS and missed setup there
  # by 63.0 ps. A chain of small buffers between the mux and the root buffer delays every AXI
  # register and the forwarded clock alike, so the AXI ports keep their timing. In timing
  # sessions on that ECO with its extraction, four BUFx2 in SLVT moved the AXI registers by
  # +36.1 ps at FF and +59.3 ps at SS, and the worst AXI-to-core hold at FF from +1.7 ps (with
  # the hold buffers) to +33.9 ps. On the top of the repaired RTL the same four stages made the
  # AXI registers the latest of the hierarchy at SS (556.7 to 597.0 ps against the partitions'
  # 471.3 to 553.9 ps; skew across the hierarchy 131.5 ps) and core-to-AXI hold the worst
  # (-26.0 ps at SS). There each stage took 15.7 to 18.2 ps at SS, and ECO_AXI_ROOT_DELAY
  # gives the count that brings the AXI registers inside the partitions' spread at every corner.
  lassign $::env(ECO_AXI_ROOT_DELAY) delay_cell delay_count
  set root [$block findInst clk_axi_root_buffer]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  if { $root == "NULL" || $delay_master == "NULL" } {
    utl::error FLW 927 "No clk_axi_root_buffer or no cell $delay_cell for the AXI root delay."
  }
  set root_pin [$root findITerm A]
  set root_net [$root_pin getNet]
  set kept [$root_net isDoNotTouch]
  $root_net setDoNotTouch 0
  lassign [$root getLocation] root_x root_y
  set previous $root_net
  for { set stage 0 } { $stage < $delay_count } { incr stage } {
    set buffer [odb::dbInst_create $block $delay_master clk_axi_root_delay_$stage]
    set net [odb::dbNet_create $block clk_axi_root_delay_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr { $root_x - ($stage + 1) * [$delay_master getWidth] }] $root_y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $root_pin disconnect
  $root_pin connect $previous
  $root_net setDoNotTouch $kept
  puts "Hold ECO: clock, $delay_count $delay_cell between the clock mux and clk_axi_root_buffer"

  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

if { $::env(ECO_STEP) eq "repair" } {
  set ::clock_tree_built 1

  # Read the parasitics before the constraints, as sign-off does
  # The port budgets count from a register whose clock arrives at the mean, and it is chosen as
  # the constraints are read. Chosen without the parasitics, it moved the input ports' hold by
  # several ps against sign-off's.
  read_spef $::env(ECO_INPUT_SPEF)

  # The setup pass times the functional mode
  if { $::env(ECO_MODE) in {setup slew recover} } {
    set sdc flow/top/func.sdc
  } else {
    set sdc flow/top/$::env(ECO_MODE).sdc
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/common/set_rc.tcl
  set_propagated_clock [all_clocks]

  # Estimate the nets that the earlier passes changed
  # In the routed extraction a net that an earlier pass added has no parasitics, and a net whose
  # pins changed keeps the wires of its old pins. On the earlier ECO of build/top_s10 a leaf's
  # input net that the clock pass had given two buffers 66 um away kept its old wires in the
  # hold passes, which read the clock of the buffers' flops 28 ps early at FF; routed, two scan
  # inputs there missed hold by 4.4 ps. Every net whose pins no longer match the extraction is
  # taken from a placement estimate of this database, calibrated on the nets that did not
  # change (flow/top/spef_merge.py), and the merged parasitics are read in their place.
  set stem [file rootname $::env(ECO_OUTPUT_ODB)]
  estimate_parasitics -placement -spef_file ${stem}_estimate.spef
  set file [open ${stem}_pins.txt w]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [list [$net getName] [$net getSigType]]
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]:[[$pin getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
      lappend pins "P:[$port getName]"
    }
    puts $file [join $pins "\t"]
  }
  close $file
  puts [exec python3 flow/top/spef_merge.py --base $::env(ECO_INPUT_SPEF) \
    --estimate ${stem}_estimate.spef --pins ${stem}_pins.txt --out ${stem}.spef \
    --list ${stem}_estimated.txt]
  file delete ${stem}_estimate.spef ${stem}_pins.txt
  read_spef ${stem}.spef

  # Read the constraints again, so that the port budgets count from the register chosen on the
  # merged parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read the merged parasitics again, since the loads set after the first reading are timed
  # wrongly until then
  read_spef ${stem}.spef

  # Hold margin at the registers of changed clock nets
  # Estimated, the leaf's input net above still read its buffers' flops 9 ps before the routed
  # extraction did (22.9 fF estimated against 32.0 fF routed on 66 um: the router's detours over
  # a routed top). Registers clocked from a net that an ECO pass changed get ECO_CLOCK_HOLD_EXTRA
  # more hold uncertainty in these passes, on top of the constraints' own.
  set file [open $sdc r]
  set text [read $file]
  close $file
  if { ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $text -> hold_uncertainty]
       || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> setup_uncertainty] } {
    utl::error FLW 928 "No setup or hold uncertainty for all clocks in $sdc."
  }
  set file [open ${stem}_estimated.txt r]
  set estimated [split [string trim [read $file]] "\n"]
  close $file
  set margin_pins {}
  foreach name $estimated {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if { ![$pin isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]] } {
        continue
      }
      set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set sta_pin [get_pins -quiet $pin_name]
      if { [llength $sta_pin] != 1 } {
        utl::error FLW 929 "No timing pin for $pin_name on the changed clock net [$net getName]."
      }
      lappend margin_pins $sta_pin
    }
  }
  # A pin's uncertainty replaces its clock's for both checks, so the setup figure is set again:
  # with the hold figure alone, those registers were timed without setup uncertainty, and a
  # trial read +0.65 ps of setup at SS where sign-off read -29.3 ps.
  if { [llength $margin_pins] > 0 } {
    set_clock_uncertainty -hold [expr { $hold_uncertainty + $::env(ECO_CLOCK_HOLD_EXTRA) }] $margin_pins
    set_clock_uncertainty -setup $setup_uncertainty $margin_pins
  }

  # Hold margin at the partitions' inputs
  # The partitions' timing views read hold at their inputs a few ps better than flat timing of
  # both netlists does: after shift passes that met hold at the views with 5 ps of margin, flat
  # shift hold at FF missed by 0.7 ps on three RX station to partition port paths, 5.7 ps under
  # the view. The partitions' clock pins get ECO_PARTITION_HOLD_EXTRA more hold uncertainty,
  # which the views' hold checks at their inputs take from that pin.
  set partition_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pimc_branch" *] \
    -filter "is_clock"]
  if { [llength $partition_clocks] == 0 } {
    utl::error FLW 935 "No clock pin on a pimc_branch cell of the top."
  }
  set_clock_uncertainty -hold [expr { $hold_uncertainty + $::env(ECO_PARTITION_HOLD_EXTRA) }] $partition_clocks
  set_clock_uncertainty -setup $setup_uncertainty $partition_clocks
  puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), [llength $partition_clocks] partition clock pins\
    with $::env(ECO_PARTITION_HOLD_EXTRA) ps more hold uncertainty"
  puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), [llength $margin_pins] registers on changed clock nets\
    with $::env(ECO_CLOCK_HOLD_EXTRA) ps more hold uncertainty"

  # Hold margin at the stream outputs
  # The constraints count the stream outputs' budgets from the register nearest the mean clock
  # arrival of all registers. Flat, the partitions' flops are among them, and that register sits
  # later than the one chosen here: on the top of the RTL at 34e015b, whose func pass at FF ended
  # with 5.0 ps of hold slack or more at every endpoint, flat timing at FF missed hold on eight cancel outputs, by
  # up to 8.5 ps (cancel_valid[0]). The outputs' minimum delay goes ECO_OUTPUT_HOLD_EXTRA below
  # the constraints' own, from the same register.
  if { $::env(ECO_MODE) in {func shift} } {
    set reference [at_mean_arrival [expr { $::env(ECO_MODE) eq "func" ? "clk_core" : "clk_scan" }]]
    set stream_outputs [get_ports {cancel_* scan_out*}]
    set_output_delay {*}$reference -min [expr { -$::env(ECO_OUTPUT_HOLD_EXTRA) }] $stream_outputs
    set from [expr { [llength $reference] == 4 ? [get_full_name [lindex $reference 3]] : [lindex $reference 1] }]
    puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), [llength $stream_outputs] stream outputs\
      with $::env(ECO_OUTPUT_HOLD_EXTRA) ps more hold margin, from $from"
  }
  if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # Free the smallest hold cell alone
  # With HB1 to HB4 free, the repair chose HB4 for every miss: 75 ps at FF and 173 ps at SS on
  # one AXI-to-core path that missed hold at FF by 9.5 ps with its margin, which then missed
  # setup at SS by 98 ps with a second one. A pass timed at FF alone cannot see that.
  unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
  remove_fillers

  # Upsize the drivers of nets whose routed slew misses at SS
  # Routed, 141 pins missed the Liberty's 320 ps at SS (up to 484.9 ps), on nets of 70 to 220 um
  # driven by INVx1 and INVx2 behind flops into the partitions' divider and register ports, by
  # x1 logic cells into the south strip's registers and by x1 scan flops: the repair after
  # global route had read them under the limit on estimated wires. Each driver of a net with a
  # pin over ECO_SLEW_TARGET on the extracted wires goes first to the faster thresholds of its
  # own cell, which keep its footprint and wires, and then up through the sizes of its own cell
  # and threshold, until the net's pins come under that target, or to the largest size. A
  # resized cell is placed again and its nets are routed again in the route step.
  if { $::env(ECO_MODE) eq "slew" } {
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set drivers [dict create]
    set unsized 0
    foreach line [split $text "\n"] {
      if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if { $driver eq "" } {
        incr unsized
        continue
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
        incr unsized
        continue
      }
      dict set drivers [get_full_name $cell] [list $cell $net]
    }
    proc net_slew { net } {
      set worst 0.0
      foreach pin [get_pins -of_objects $net] {
        foreach property { slew_max_rise slew_max_fall } {
          set slew [get_property $pin $property]
          if { $slew ne "" && $slew > $worst } {
            set worst $slew
          }
        }
      }
      return $worst
    }
    set resized 0
    set swapped 0
    set short 0
    dict for { name entry } $drivers {
      lassign $entry cell net
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> family size fast threshold] } {
        puts "Hold ECO: slew, no size ladder for $name ($master)"
        incr short
        continue
      }
      # Faster thresholds of the same cell first, which keep its footprint and every wire, then
      # larger sizes of its own threshold
      set ladder {}
      foreach faster [lrange {R L SL} [expr { [lsearch {R L SL} $threshold] + 1 }] end] {
        set lib_cell [get_lib_cells -quiet "*/${family}x${size}${fast}_ASAP7_75t_$faster"]
        if { [llength $lib_cell] == 1 && ![get_property $lib_cell dont_use] } {
          lappend ladder [get_name $lib_cell]
        }
      }
      set sizes {}
      foreach lib_cell [get_lib_cells "*/${family}x*_ASAP7_75t_$threshold"] {
        set candidate [get_name $lib_cell]
        if { [regexp "^${family}x(\\d+)${fast}_ASAP7_75t_$threshold\$" $candidate -> other]
             && $other > $size && ![get_property $lib_cell dont_use] } {
          lappend sizes [list $other $candidate]
        }
      }
      foreach entry [lsort -integer -index 0 $sizes] {
        lappend ladder [lindex $entry 1]
      }
      set before [net_slew $net]
      set after $before
      foreach candidate $ladder {
        replace_cell $cell $candidate
        set after [net_slew $net]
        if { $after <= $::env(ECO_SLEW_TARGET) } {
          break
        }
      }
      if { $after > $::env(ECO_SLEW_TARGET) } {
        incr short
      }
      set new_master [[$inst getMaster] getName]
      if { $new_master ne $master } {
        if { [regsub {_(SL|L|R)$} $new_master {} ] eq [regsub {_(SL|L|R)$} $master {}] } {
          incr swapped
        } else {
          incr resized
        }
        puts [format "Hold ECO: slew, %s %s to %s, %.1f to %.1f ps" $name $master $new_master $before $after]
      }
    }
    puts "Hold ECO: slew, [dict size $drivers] drivers over $::env(ECO_SLEW_TARGET) ps, $swapped swapped to\
      a faster threshold, $resized resized, $short still over, $unsized without a driver to size"
    if { ![info exists ::env(ECO_REPAIR_ONLY)] || !$::env(ECO_REPAIR_ONLY) } {
      write_db $::env(ECO_OUTPUT_ODB)
    }
    exit
  }

  # Repair setup by threshold voltage alone, at SS, before the hold passes
  # Routed, the scalar divider's paths missed setup by 36.6 ps on 46 endpoints in sign-off of
  # the routed base, where global route's repair had left +0.26 ps. A trial of this pass on the
  # routed base swapped 46 cells to a faster threshold and ended at +0.67 ps. A cell of the same
  # footprint keeps its pin shapes, so its wires stay; any other change stops the step.
  if { $::env(ECO_MODE) in {setup recover} } {
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [$inst getMaster]
    }
    puts "Hold ECO: setup at $::env(CORNERS), before repair"
    report_worst_slack -max
    report_tns -max
    # The margin covers the route of the ECO: on the first trial of runs/top_15 sign-off read the
    # worst setup path 3.6 ps worse than these passes did.
    # Threshold swaps alone: with a margin the repair also sized cells up, whose footprint changes,
    # though it was asked to match footprints.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations 300 -sequence vt_swap \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -match_cell_footprint -verbose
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

    # Guard the nets of paths with little setup slack at SS from the hold passes
    # The hold passes time FF alone. On build/top_s10 the func pass put a hold cell on the output
    # of an AXI register for a path into u_register_bus.incoming[28] that missed hold by 9.5 ps
    # with its margin; the same net leads to reply_valid, which then missed setup at SS by 29.3 ps
    # in sign-off (the cell takes 104 ps there). Every net on the worst path into an endpoint with
    # less than ECO_SETUP_GUARD of setup slack here is listed, and the hold passes leave those
    # nets untouched, so that their hold cells go on the branches that only the hold paths use.
    if { $::env(ECO_MODE) eq "setup" } {
      set guarded [dict create]
      set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_GUARD)]
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set net [get_nets -quiet -of_objects $pin]
          if { $net ne "" } {
            dict set guarded [get_full_name $net] 1
          }
        }
      }
      set file [open [file dirname $::env(ECO_STATE)]/5_4_setup_guard.txt w]
      puts $file [join [dict keys $guarded] "\n"]
      close $file
      puts "Hold ECO: setup at $::env(CORNERS), [dict size $guarded] nets on the worst paths of\
        [llength $paths] endpoints under $::env(ECO_SETUP_GUARD) ps guarded from hold cells"
    }
    if { ![info exists ::env(ECO_REPAIR_ONLY)] || !$::env(ECO_REPAIR_ONLY) } {
      write_db $::env(ECO_OUTPUT_ODB)
    }
    exit
  }

  # Leave the guarded nets to setup
  set guard_file [file dirname $::env(ECO_STATE)]/5_4_setup_guard.txt
  if { ![file exists $guard_file] } {
    utl::error FLW 930 "No setup guard list $guard_file: the setup pass runs before the hold passes."
  }
  set file [open $guard_file r]
  set guarded {}
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  close $file
  puts "Hold ECO: $::env(ECO_MODE) at $::env(CORNERS), [llength $guarded] nets guarded for setup"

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
  foreach net $guarded {
    $net setDoNotTouch 0
  }

  # Stop here in a trial of the repair alone
  if { ![info exists ::env(ECO_REPAIR_ONLY)] || !$::env(ECO_REPAIR_ONLY) } {
    write_db $::env(ECO_OUTPUT_ODB)
  }
  exit
}

# Route the changed nets
remove_fillers
global_route -start_incremental

# Find the cells that a pass resized to another footprint
# A threshold swap keeps the pin shapes and the wires; a resized driver of the slew pass is placed
# again beside the new cells, and every net on its pins is routed again.
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    continue
  }
  set old [[ord::get_db] findMaster [dict get $cells_before $name]]
  set new [$inst getMaster]
  if { $old != $new && ([$old getWidth] != [$new getWidth] || [pin_shapes $old] ne [pin_shapes $new]) } {
    dict set resized $name 1
  }
}
puts "Hold ECO: [dict size $resized] cells resized to another footprint"

# Place the new buffers and the resized cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]
       && ![dict exists $resized [$inst getName]] } {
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
  if { [dict exists $cells_before [$inst getName]] && ![dict exists $resized [$inst getName]] } {
    continue
  }
  if { [dict exists $resized [$inst getName]] } {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set neighbour_nets [$net getName] 1
      }
    }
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
puts "Hold ECO: [dict size $neighbour_nets] nets on the resized cells and beside the new and resized cells"

global_connect

# Take the wiring off every net whose pins changed and route them again
# A net that an earlier session made has no wire, and is touched so that the incremental route
# takes it up.
set destroyed 0
set touched 0
dict for { name pins } [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins \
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
set rerouted {}
dict for { name pins } [net_pins] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins \
    && ![dict exists $neighbour_nets $name] } {
    continue
  }
  lappend rerouted $name
}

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

# Guide the short nets that the incremental global route left without guides
# On build/top_s10 the global router gave no guide to 34 new nets whose pins lie a few gcells
# apart in one row (4 clock leaves, 30 hold buffers' outputs), and the detailed router left
# them open. Each gets guides over the gcells round its pins on M1 to M3.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc grid_below { lines value } {
  set found [lindex $lines 0]
  foreach line $lines {
    if { $line <= $value } {
      set found $line
    }
  }
  return $found
}
proc grid_above { lines value } {
  foreach line $lines {
    if { $line > $value } {
      return $line
    }
  }
  return [lindex $lines end]
}
set tech [ord::get_db_tech]
set guide_layers [lmap name {M1 M2 M3} { $tech findLayer $name }]
set guided 0
foreach name $rerouted {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] || [llength [$net getGuides]] > 0 } {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set box [odb::new_Rect [grid_below $grid_x [tcl::mathfunc::min {*}$xs]] \
    [grid_below $grid_y [tcl::mathfunc::min {*}$ys]] \
    [grid_above $grid_x [tcl::mathfunc::max {*}$xs]] [grid_above $grid_y [tcl::mathfunc::max {*}$ys]]]
  foreach layer $guide_layers below [concat {{}} [lrange $guide_layers 0 end-1]] \
    above [concat [lrange $guide_layers 1 end] {{}}] {
    foreach via [list $below $above] {
      if { $via ne "" } {
        odb::dbGuide_create $net $layer $via $box 0
      }
    }
  }
  incr guided
}
puts "Hold ECO: $guided nets without guides given guides on M1 to M3"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Count the nets left open
set open 0
foreach name $rerouted {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "Hold ECO: $name has no wire after routing"
    incr open
  }
}
puts "Hold ECO: $open of [llength $rerouted] nets routed again have no wire"

# Fill after routing, as the flow's own route does
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUTPUT_ODB)
