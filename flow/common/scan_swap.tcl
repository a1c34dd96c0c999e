# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 501 "No scan_en net in [$block getName]."
}

set excluded {}
if { [info exists ::env(SCAN_EXCLUDE_INSTANCES)] } {
  set excluded $::env(SCAN_EXCLUDE_INSTANCES)
}

# Tie the scan inputs low until the chains are stitched
# Each register gets one tie cell for at most 32 of its bits. Its bits are usually placed together, so the tie nets stay short.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_nets [dict create]
set tie_count 0
proc scan_tie_net { register } {
  upvar tie_nets tie_nets tie_count tie_count tie_master tie_master tie_pin tie_pin block block
  set count 0
  if { [dict exists $tie_nets $register] } {
    lassign [dict get $tie_nets $register] net count
    if { $count < 32 } {
      dict set tie_nets $register [list $net [expr { $count + 1 }]]
      return $net
    }
  }
  set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_count]
  set net [odb::dbNet_create $block scan_tie_$tie_count]
  incr tie_count
  [$tie findITerm $tie_pin] connect $net
  dict set tie_nets $register [list $net 1]
  return $net
}

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> drive flavor] } {
    continue
  }
  if { [lsearch -exact $excluded $name] >= 0 } {
    lappend kept $name
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  if { $output_net != "NULL" } {
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [scan_tie_net [regsub {\\?\[[0-9]+\\?\][^.]*$} $name {}]]
  incr swapped
}

# Open every clock gate in shift
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates

    # Remove the tie cell that held SE low
    if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }
  }
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && [string match DFF* [$master getName]] } {
    if { [lsearch -exact $excluded [$inst getName]] < 0 } {
      incr plain
    }
  }
}
if { $plain > 0 } {
  utl::error FLW 502 "$plain flops have no scan twin."
}

puts "Scan swap: $swapped flops now SDFH, $tie_count scan tie cells, $gates clock gates on scan_en, [llength $kept] flops excluded."
