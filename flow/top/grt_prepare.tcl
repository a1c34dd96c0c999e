# Top global route preparation

source flow/common/grt_prepare.tcl
source flow/top/repair_limits.tcl

# Repair test_mode's net too
# Both modes hold test_mode by case analysis, and repair leaves such a net alone, so the
# routed top drove its ten loads across the die from one port (839 ps of slew at SS). Before
# global routing, two buffers at the port take its loads: one the AXI clock mux's two pins,
# whose cells are kept from repair, and one the partitions' pins, which it drives through one
# buffer at the middle of each half's pins. Design repair after global routing left the
# partitions' net at 835 ps in a trial without those two. It runs with the case analysis
# lifted, which is put back before timing repair.
set block [ord::get_db_block]
set port_net [$block findNet test_mode]
set box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set moved [dict create]
foreach { name kept master } { test_mode_mux 1 BUFx12f_ASAP7_75t_R test_mode_loads 0 BUFx4f_ASAP7_75t_R } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  dict set moved $name 0
  foreach pin [$port_net getITerms] {
    if { ![$pin isInputSignal] || [$pin getInst] == $buffer || [string match "test_mode_*_buffer" [[$pin getInst] getName]] } {
      continue
    }
    set inst [$pin getInst]
    if { [string match "u_clock_divider.u_axi_clock_mux.*" [$inst getName]] == $kept } {
      # The mux's cells are kept from repair, which the database also holds against a move
      set kept_cell [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      $inst setDoNotTouch $kept_cell
      dict incr moved $name
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [expr { max([$box yMin], [[$block getCoreArea] yMin]) }]
  $buffer setPlacementStatus PLACED
}
# The partitions' pins spread over the die: one buffer at the middle of each half's pins
set loads_net [$block findNet test_mode_loads]
set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
foreach half { west east } {
  set pins {}
  foreach pin [$loads_net getITerms] {
    if { [$pin isInputSignal] && ![string match "test_mode_*_buffer" [[$pin getInst] getName]] } {
      lassign [$pin getAvgXY] found x y
      if { ($half eq "west") == ($x < $port_x) } {
        lappend pins [list $pin $x $y]
      }
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master test_mode_${half}_buffer]
  set net [odb::dbNet_create $block test_mode_$half]
  set sum_x 0
  set min_y 1e12
  foreach entry $pins {
    lassign $entry pin x y
    $pin disconnect
    $pin connect $net
    set sum_x [expr { $sum_x + $x }]
    set min_y [expr { min($min_y, $y) }]
  }
  [$buffer findITerm A] connect $loads_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($sum_x / [llength $pins]) }] \
    [expr { max(round($min_y) - 4 * [[[lindex [$block getRows] 0] getSite] getHeight], [[$block getCoreArea] yMin]) }]
  $buffer setPlacementStatus PLACED
  dict set moved test_mode_$half [llength $pins]
}
global_connect
detailed_placement
puts "Test mode: [dict get $moved test_mode_mux] loads on test_mode_mux, [dict get $moved test_mode_west] on test_mode_west, [dict get $moved test_mode_east] on test_mode_east"
rename repair_design_helper repair_design_held
# The mux's net stays as built: repair cannot put a buffer ahead of a kept cell (RSZ-3006).
proc repair_design_helper { args } {
  unset_case_analysis [get_ports test_mode]
  set_dont_touch [get_nets test_mode_mux]
  repair_design_held {*}$args
  unset_dont_touch [get_nets test_mode_mux]
  set_case_analysis 0 [get_ports test_mode]
}
