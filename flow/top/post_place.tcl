# pimc_top post-placement steps

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Keep the north strip's port registers from under the grid's via stacks
# The M7 straps drop a via stack to every M2 rail outside the partitions, so every 2.7 um along
# each row. In the last two routed tops the one violation left after all passes was an M3
# spacing to VSS on the scan enable of the north strip's port registers, at a flop right under
# a stack, beside its M3 landing (runs/top_10, runs/top_12). The cancel fences hold their cells
# at about a fifth of their area and the stack columns take a quarter of it, so each cell under a
# column moves to the nearest free sites beside it, in its own row or another row of its fence.
# Placement blockages do not do this: the legalizer left fenced cells on them (runs/top_12).
source flow/top/stack_columns.tcl
set block [ord::get_db_block]
set ::columns [stack_columns]

proc under_column { left right } {
  foreach column $::columns {
    if { [lindex $column 0] < $right && [lindex $column 1] > $left } {
      return 1
    }
  }
  return 0
}

set fences {}
foreach region [$block getRegions] {
  if { [string match cancel* [$region getName]] } {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set moved 0
set left_under 0
foreach fence $fences {
  lassign $fence fx0 fy0 fx1 fy1
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $fy0 && [$box yMax] <= $fy1 && [$box xMin] < $fx1 && [$box xMax] > $fx0 } {
      lappend rows $row
    }
  }
  # Cells in the fence's rows, and the ones to move
  set cells {}
  set to_move {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] < $fy0 || [$box yMax] > $fy1 || [$box xMax] <= $fx0 || [$box xMin] >= $fx1 } {
      continue
    }
    lappend cells $inst
    if { ![$inst isFixed] && [$box xMin] >= $fx0 && [$box xMax] <= $fx1
      && [under_column [$box xMin] [$box xMax]] } {
      lappend to_move $inst
    }
  }
  foreach inst $to_move {
    set box [$inst getBBox]
    set width [$box getDX]
    set x [$box xMin]
    set y [$box yMin]
    set best {}
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set low [expr { max($fx0, $origin) }]
      set high [expr { min($fx1, [$row_box xMax]) }]
      set row_y [$row_box yMin]
      # Occupied spans in this row, without the cell itself
      set used {}
      foreach other $cells {
        if { $other == $inst } {
          continue
        }
        set other_box [$other getBBox]
        if { [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > $row_y } {
          lappend used [list [$other_box xMin] [$other_box xMax]]
        }
      }
      set first [expr { ($low - $origin + $site - 1) / $site }]
      set last [expr { ($high - $width - $origin) / $site }]
      for { set k $first } { $k <= $last } { incr k } {
        set left [expr { $origin + $k * $site }]
        set right [expr { $left + $width }]
        set cost [expr { abs($left - $x) + abs($row_y - $y) }]
        if { $best ne "" && $cost >= [lindex $best 0] } {
          continue
        }
        if { [under_column $left $right] } {
          continue
        }
        set clear 1
        foreach span $used {
          if { [lindex $span 0] < $right && [lindex $span 1] > $left } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set best [list $cost $left $row]
        }
      }
    }
    if { $best eq "" } {
      incr left_under
      continue
    }
    lassign $best cost left row
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    incr moved
  }
}
puts "Via stack columns: $moved cells of the north strip's fences moved from under them, $left_under left"
detailed_placement
check_placement
set under 0
foreach fence $fences {
  lassign $fence fx0 fy0 fx1 fy1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isPlaced] && ![$inst isFixed] && [$box yMin] >= $fy0 && [$box yMax] <= $fy1
      && [$box xMin] >= $fx0 && [$box xMax] <= $fx1 && [under_column [$box xMin] [$box xMax]] } {
      incr under
    }
  }
}
puts "Via stack columns: $under cells of the north strip's fences under them after legalization"

# Connect the supplies of the port and repair buffers
# Placement adds these cells after the power grid, and they come without supply connections.
global_connect
