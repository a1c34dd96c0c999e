# Via stack keepouts

# Keep cells from under the grid's via stacks
# A stack stands every 2.7 um along each row of the strips and channels. A port register placed
# under one had its pins beside the stack's M3 landing, and routed, its net kept an M3 spacing
# violation to VSS through every pass of the router. The keepouts are made after global
# placement, because the global placer read them inside the north strip's fences as more fixed
# area than the fences hold, and stopped (GPL-0304). Detailed placement moves cells out of them.
source flow/top/stack_columns.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}

set keepouts 0
foreach column [stack_columns] {
  lassign $column left right

  # Cut the column at every partition it crosses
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
puts "Via stack keepouts: $keepouts"
