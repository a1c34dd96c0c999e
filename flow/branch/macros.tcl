# SRAM column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the five SRAMs by master and instance name
set order {u_acc_b0_l0 u_acc_b0_l1 u_acc_b1_l0 u_acc_b1_l1 u_cg_vectors}
set srams [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name $order {
    if { [string match "*${name}.*" [$inst getName]] } {
      dict set srams $name $inst
    }
  }
}
if { [dict size $srams] != [llength $order] } {
  utl::error FLW 511 "Found [dict size $srams] of the [llength $order] SRAMs: [dict keys $srams]."
}

# Stack them south to north in R0 at the east core edge
# Each SRAM stands on the 0.048 um grid of the M4 and M5 tracks, so that its pins, 0.096 um
# apart on its west edge, meet the tracks. Off track, detailed routing left thousands of
# spacing misses beside them.
set track [expr { round(0.048 * $dbu) }]
set x_right [$core xMax]
set y [expr { ([$core yMin] + round($::env(SRAM_COLUMN_BOTTOM) * $dbu)) / $track * $track }]
foreach name $order {
  set inst [dict get $srams $name]
  set master [$inst getMaster]
  set x [expr { ($x_right - [$master getWidth]) / $track * $track }]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-13s %s at (%.3f, %.3f)" $name [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set y [expr { $y + ([$master getHeight] + $track - 1) / $track * $track }]
}

# Keep logic out of a strip along the SRAM pins
# The blockage is soft, so hold buffers at the SRAM inputs may still be placed there after global placement.
set first [dict get $srams [lindex $order 0]]
set last [dict get $srams [lindex $order end]]
set strip [expr { round($::env(SRAM_PIN_STRIP) * $dbu) }]
set x_pins [[$first getBBox] xMin]
set strip_box [odb::dbBlockage_create $block [expr { $x_pins - $strip }] [[$first getBBox] yMin] \
  $x_pins [[$last getBBox] yMax]]
$strip_box setSoft
