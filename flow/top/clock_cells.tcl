# Root clock gate placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a free site nearest to x in a row
proc free_site {row x width} {
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set step 0
  while {$step < 200} {
    foreach direction {1 -1} {
      set left [expr {[$box xMin] + (($x - [$box xMin]) / $site + $direction * $step) * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set clear 1
      foreach other [[ord::get_db_block] getInsts] {
        if {![$other isPlaced]} continue
        set used [$other getBBox]
        if {[$used yMin] >= [$box yMax] || [$used yMax] <= [$box yMin]} continue
        if {[$used xMin] < $left + $width && [$used xMax] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} { return $left }
    }
    incr step
  }
  return {}
}

# Place each root gate under its partition's clock pin
# The gate stands in the highest row under the partition, so that it drives under 10 um
# to the pin.
for {set k 0} {$k < 8} {incr k} {
  set gate {}
  foreach inst [$block getInsts] {
    if {[regexp "(^|\\.)u_root_gate$k\\.u_icg\$" [$inst getName]]} { set gate $inst }
  }
  if {$gate eq ""} {
    utl::error FLW 911 "root clock gate of u_branch$k not found"
  }
  set partition [$block findInst u_branch$k]
  set clock_pin [$partition findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set ceiling [[$partition getBBox] yMin]
  set chosen {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ceiling || [$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
    if {$chosen eq "" || [$box yMin] > [[$chosen getBBox] yMin]} { set chosen $row }
  }
  set width [[$gate getMaster] getWidth]
  set left [free_site $chosen [expr {$pin_x - $width / 2}] $width]
  $gate setOrient [$chosen getOrient]
  $gate setLocation $left [[$chosen getBBox] yMin]
  $gate setPlacementStatus FIRM
  set gate_box [$gate getBBox]
  set distance [expr {(abs([$gate_box xMin] + [$gate_box xMax] - 2 * $pin_x) / 2
    + [$pin_box yMin] - [$gate_box yMax]) / double($dbu)}]
  puts [format "Root gate %-40s at %8.3f %8.3f, %5.2f um from the clock pin" [$gate getName] \
    [expr {$left / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}] $distance]
}
