# Standard-cell power at the slow corner

set level $::env(POWER_LEVEL)
set work $::env(POWER_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the SS libraries of every threshold voltage
foreach vt {R L SL} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]] {
    read_liberty $library
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Read the macro views
# The SRAM has a typical view only. Its power is reported apart and left out of the sums.
if { $level == "branch" } {
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
} else {
  read_liberty $::env(POWER_BRANCH_LIB)
}

# Load the database and constraints
puts "reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set propagated [get_property [get_clocks clk_core] is_propagated]

# Read extracted parasitics, or estimate them from placement
if { $::env(POWER_SPEF) != "" } {
  puts "reading $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set runs [open $::env(POWER_RUNS) r]
set lines [split [string trim [read $runs]] "\n"]
close $runs

foreach line $lines {
  lassign $line name saif scope period
  puts "run $name"

  # Clock the partition at the mean rate of its root gate, which is zero in idle
  if { $period > 0 } {
    create_clock -name clk_core -period $period -waveform [list 0 [expr { $period / 2.0 }]] [get_ports clk]
    if { $propagated } {
      set_propagated_clock [get_clocks clk_core]
    }
  }

  read_saif -scope $scope $saif
  report_activity_annotation > $work/$name.annotation.txt

  # Count cell outputs by the source of their activity
  # Outputs that are neither annotated nor propagated fall back to the default input activity.
  set origins [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] == "output" } {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
  }
  set counts [open $work/$name.origins.txt w]
  dict for {origin count} $origins {
    puts $counts "$origin $count"
  }
  close $counts
  report_power -format json -digits 6 > $work/$name.power.json
  report_power -digits 4
}
