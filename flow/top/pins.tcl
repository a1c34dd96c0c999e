# pimc_top pin plan

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_low [expr {[$die yMin] / double($dbu)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Place a list of pins on one edge
# Vertical pins go on M5 tracks (0.048 um pitch), horizontal pins on M4 tracks, each three
# tracks apart at least and spread evenly over the span.
proc place_edge {edge pins from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_low [expr {[$die yMin] / double($dbu)}]
  set die_high [expr {[$die yMax] / double($dbu)}]
  set die_east [expr {[$die xMax] / double($dbu)}]
  set pitch 0.048
  set count [llength $pins]
  set step [expr {max(3, int(($to - $from) / $pitch / max($count, 1)))}]
  set first [expr {round(($from + ($to - $from - ($count - 1) * $step * $pitch) / 2) / $pitch)}]
  set index 0
  foreach pin $pins {
    set position [expr {($first + $index * $step) * $pitch + 0.024}]
    switch $edge {
      south { place_pin -pin_name $pin -layer M5 -location [list $position $die_low] \
                -pin_size {0.024 0.096} -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list $position $die_high] \
                -pin_size {0.024 0.096} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_east $position] \
                -pin_size {0.096 0.024} -force_to_die_boundary }
    }
    incr index
  }
  puts [format "Pins %-5s %3d pins from %8.3f to %8.3f" $edge $count \
    [expr {$first * $pitch}] [expr {($first + ($count - 1) * $step) * $pitch}]]
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Streams under their partitions
# Each stream's TX, RX and scan pins sit under its own partition on the south edge, and its
# cancel pins above it on the north edge.
for {set k 0} {$k < 8} {incr k} {
  set box [[$block findInst u_branch$k] getBBox]
  set x_low [expr {[$box xMin] / double($dbu) + 1.0}]
  set x_high [expr {[$box xMax] / double($dbu) - 1.0}]
  set low [expr {16 * $k}]
  set high [expr {16 * $k + 15}]
  set south_pins [concat \
    [bits rx_i $low $high] [bits rx_q $low $high] [bits rx_valid $k $k] \
    [bits tx_i $low $high] [bits tx_q $low $high] [bits tx_valid $k $k] \
    [bits scan_in [expr {4 * $k}] [expr {4 * $k + 3}]] \
    [bits scan_out [expr {4 * $k}] [expr {4 * $k + 3}]]]
  place_edge south $south_pins $x_low $x_high
  set north_pins [concat [bits cancel_i $low $high] [bits cancel_q $low $high] \
    [bits cancel_valid $k $k]]
  place_edge north $north_pins $x_low $x_high
}

# Clock, resets and test at the centre
# The top's own chains sit in the channel at the die centre, with clk in the middle.
set centre_pins [concat [bits scan_in 32 35] {rst_n test_mode clk scan_en axi_rst_n} \
  [bits scan_out 32 35]]
place_edge south $centre_pins [expr {$die_centre - 3.0}] [expr {$die_centre + 3.0}]

# AXI4-Lite on the east edge
# The AXI pins face the south strip, where the slave and register file are placed.
set axi_pins {}
foreach port [$block getBTerms] {
  if {[string match s_axi_* [$port getName]]} {
    lappend axi_pins [$port getName]
  }
}
set axi_pins [lsort -dictionary $axi_pins]
place_edge east $axi_pins [expr {$die_low + 1.5}] [expr {$die_low + 17.5}]
