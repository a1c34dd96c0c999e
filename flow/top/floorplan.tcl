# pimc_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the partitions
set branches {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_branch$k]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "partition u_branch$k is missing from the netlist"
  }
  lappend branches $inst
}
set master [[lindex $branches 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts "Partition pimc_branch is $width x $height um"

# Place the partition row
# The row hangs from a south strip of 18 um for the top logic, with 8 um channels, centred in x.
# Origins stand on a 0.432 um grid, so that the partition's M3 and M5 pins meet the top's tracks
# (0.036 and 0.048 um) and its edges the placement sites (0.054 um). Off track, the router
# finds no access point on the partitions' clock pins.
set grid 0.432
set channel 8.0
set strip 18.0
set step [expr {round(($width + $channel) / $grid) * $grid}]
set row_width [expr {7 * $step + $width}]
set west [expr {round(([um [$die xMin]] + ([um [$die dx]] - $row_width) / 2) / $grid) * $grid}]
set south [expr {[um [$die yMin]] + $strip}]
set north_band [expr {[um [$die yMax]] - $south - $height}]
if {$west < [um [$core xMin]] + 2.0 || $north_band < 4.0} {
  utl::error FLW 902 "partition row of $row_width x $height um does not fit the die"
}
foreach inst $branches {
  set k [lsearch $branches $inst]
  set x [expr {$west + $k * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation R0
  $inst setPlacementStatus FIRM
}

# Report the placed row
set previous_east {}
foreach inst $branches {
  set box [$inst getBBox]
  set gap [expr {$previous_east eq "" ? "-" : [format %.3f [um [expr {[$box xMin] - $previous_east}]]]}]
  puts [format "%-10s origin %8.3f %8.3f  channel to the west %s" [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] $gap]
  set previous_east [$box xMax]
}
