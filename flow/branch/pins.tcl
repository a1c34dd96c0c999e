# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set centre [expr { double([$die xMin]) / $dbu + $width / 2 }]

# Collect the ports of each interface in bit order
proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set west_groups [list \
  [ports_matching {rx_valid rx_i* rx_q*}] \
  [ports_matching {tx_own_valid tx_own_i* tx_own_q*}] \
  [ports_matching {tx_partner_valid tx_partner_i* tx_partner_q*}] \
  [ports_matching {reg_req reg_we reg_addr* reg_wdata*}] \
  [ports_matching {reset test_mode scan_en scan_in*}]]
set east_groups [list \
  [ports_matching {scan_out* busy reset_done}] \
  [ports_matching {reg_ack reg_rdata*}] \
  [ports_matching {div_ack div_err div_exp* div_quot*}] \
  [ports_matching {div_req div_num* div_den*}]]
set north_group [ports_matching $::env(PINS_NORTH)]

# Give each group a share of its half of the south edge
# The clock pin takes the centre, with a gap of one micron on either side.
proc constrain_groups { groups from to } {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $from
  foreach group $groups {
    set end [expr { $start + ($to - $from) * [llength $group] / double($total) }]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start $end] -pin_names $group
    set_io_pin_constraint -group -order -pin_names $group
    set start $end
  }
}

constrain_groups $west_groups 1.0 [expr { $centre - 1.0 }]
constrain_groups $east_groups [expr { $centre + 1.0 }] [expr { $width - 1.0 }]

# Cancelled samples leave on the north edge
set_io_pin_constraint -region [format "top:%.3f-%.3f" 1.0 [expr { $width - 1.0 }]] -pin_names $north_group
set_io_pin_constraint -group -order -pin_names $north_group

# Place the clock on the track nearest the centre of the south edge
set clock_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)]
set clock_x 0
foreach x [[$block findTrackGrid $clock_layer] getGridX] {
  if { abs($x - $centre * $dbu) < abs($clock_x - $centre * $dbu) } {
    set clock_x $x
  }
}
set clock_width [expr { double([$clock_layer getWidth]) / $dbu }]
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list [expr { double($clock_x) / $dbu }] 0.1] -pin_size [list $clock_width 0.2]

# Place the rest on their edges
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -min_distance 2 -min_distance_in_tracks
