# Via stack columns

# List the columns under the M7 straps, widened to whole sites with one more on each side
# Every M7 strap drops a via stack to each M2 rail of the strips and channels. The detailed
# placer needs the columns on the site grid.
proc stack_columns {} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set left [expr {$origin + (([$box xMin] - $origin) / $site - 1) * $site}]
        set right [expr {$origin + (([$box xMax] - $origin + $site - 1) / $site + 1) * $site}]
        lappend columns [list $left $right]
      }
    }
  }
  return $columns
}
