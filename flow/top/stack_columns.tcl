# Via stack columns

# List the columns under the M7 straps, with one site on each side
# Every M7 strap drops a via stack to each M2 rail of the strips and channels.
proc stack_columns {} {
  set block [ord::get_db_block]
  set margin [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        lappend columns [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
  return $columns
}
