# Via stack keepouts

# Keep cells from under the grid's via stacks
# Every M7 strap drops a via stack to each M2 rail of the strips and channels, every 2.7 um
# along a row. A port register placed under one had its pins beside the stack's M3 landing,
# and routed, its net kept an M3 spacing violation to VSS through every pass of the router.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {round(0.054 * [$block getDbUnitsPerMicron])}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}

set keepouts 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set left [expr {[$box xMin] - $margin}]
      set right [expr {[$box xMax] + $margin}]

      # Cut the strap's column at every partition it crosses
      set spans [list [list [$core yMin] [$core yMax]]]
      foreach partition $partitions {
        if {[$partition xMax] <= $left || [$partition xMin] >= $right} continue
        set kept {}
        foreach span $spans {
          lassign $span bottom top
          if {[$partition yMax] <= $bottom || [$partition yMin] >= $top} {
            lappend kept $span
            continue
          }
          if {[$partition yMin] > $bottom} { lappend kept [list $bottom [$partition yMin]] }
          if {[$partition yMax] < $top} { lappend kept [list [$partition yMax] $top] }
        }
        set spans $kept
      }

      foreach span $spans {
        lassign $span bottom top
        odb::dbBlockage_create $block $left $bottom $right $top
        incr keepouts
      }
    }
  }
}
puts "Via stack keepouts: $keepouts"
