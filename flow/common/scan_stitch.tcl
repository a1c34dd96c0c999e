# Scan chain stitching

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_INPUT_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 511 "Only $count scan flops for $chains chains."
}
puts "Scan stitch: $count flops in $chains chains"

# Cut the flops into vertical strips of equal count, one chain each
# Each chain runs up the west half of its strip and down the east half, so that it starts and
# ends on the south edge, where its ports are.
set by_x [lsort -integer -index 1 $flops]
set orders {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set start [expr { $chain * $count / $chains }]
  set end [expr { ($chain + 1) * $count / $chains - 1 }]
  set strip [lrange $by_x $start $end]
  set half [expr { [llength $strip] / 2 }]
  set up [lsort -integer -increasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend orders [concat $up $down]
}

# Keep every chain off a synchronizer's first stage at its end
# A first stage at the end of a chain would be captured from scan_out by the tester across a crossing.
set first_stages $::env(SCAN_SYNC_FIRST_STAGES)
proc is_first_stage { inst patterns } {
  foreach pattern $patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order [lindex $orders $chain]
  set last [expr { [llength $order] - 1 }]
  set index $last
  while { $index >= 0 && [is_first_stage [lindex $order $index 0] $first_stages] } {
    incr index -1
  }
  if { $index < 0 } {
    utl::error FLW 512 "Chain $chain holds only synchronizer first stages."
  }
  if { $index != $last } {
    set swap [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last $swap
    lset orders $chain $order
  }
}

# Remove the tie cells that held the scan inputs low
set ties 0
foreach entry $flops {
  set pin [[lindex $entry 0] findITerm SI]
  set net [$pin getNet]
  $pin disconnect
  if { $net != "NULL" && [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr ties
    }
  }
}

# Place a port buffer beside the flop that it serves
proc port_buffer { name inst input_net output_net } {
  upvar block block buffer_master buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# Stitch each chain from its scan_in port to its scan_out port
set tie_outputs 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [expr { $first_port + $chain }]
  set order [lindex $orders $chain]

  # Drive the first flop from the scan_in port through a buffer
  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set first [lindex $order 0 0]
  set si_net [odb::dbNet_create $block "scan_chain${port}_in"]
  port_buffer "scan_in_buffer$port" $first $in_net $si_net
  [$first findITerm SI] connect $si_net

  # Join each flop to the next
  set previous $first
  set length 0
  foreach entry [lrange $order 1 end] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
    set previous $inst
  }

  # Drive the scan_out port from the last flop through a buffer
  # Remove the tie that held the port low, and the buffer that synthesis may have put after it.
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach pin [$out_net getITerms] {
    set driver [$pin getInst]
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set tie_net [[$driver findITerm A] getNet]
      set tie [[$tie_net getFirstOutput] getInst]
      if { ![string match TIE* [[$tie getMaster] getName]] } {
        utl::error FLW 513 "scan_out\[$port\] is driven by [$driver getName]."
      }
      odb::dbInst_destroy $driver
      if { [llength [$tie_net getITerms]] == 1 } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } elseif { [string match TIE* $master] } {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 513 "scan_out\[$port\] is driven by [$driver getName]."
    }
    incr tie_outputs
  }
  port_buffer "scan_out_buffer$port" $previous [[$previous findITerm QN] getNet] $out_net

  set length [expr { $length / double([$block getDbUnitsPerMicron]) }]
  puts [format "Scan stitch: chain %d from %s to %s, %d flops, %.0f um between flops" \
    $port [$first getName] [$previous getName] [llength $order] $length]
}

# Check that every scan flop now has a driven scan input
set open 0
foreach entry $flops {
  set net [[[lindex $entry 0] findITerm SI] getNet]
  if { $net == "NULL" } {
    incr open
  }
}
if { $open > 0 } {
  utl::error FLW 514 "$open scan flops have no scan input."
}
puts "Scan stitch: removed $ties input tie cells and $tie_outputs output tie cells"

# Legalize the port buffers and save
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(SCAN_OUTPUT_ODB)
