# Database checks of a floorplan or placement

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# Read the mode's constraints
# Objects that an SDC names but the netlist lacks show up as STA warnings, which the caller counts in this log.
foreach sdc $::env(CHECK_SDC) {
  puts "Reading $sdc"
  read_sdc $sdc
}
estimate_parasitics -placement

# Check that every endpoint is constrained
set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $timing_errors {
  puts "check_setup: [lindex $error 0]"
  foreach object [lrange $error 1 20] {
    puts "  $object"
  }
  lappend failures "timing setup: [lindex $error 0]"
}

# Check every supply pin
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $unconnected < 20 } {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  lappend failures "$unconnected unconnected supply pins"
}

# Legalize a copy in memory, then check the macros, taps and the grid
# Global placement leaves the standard cells off the rows, and both checks need them on the rows.
detailed_placement
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "power grid $net: $message"
  }
}

# Report
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 521 "[llength $failures] database checks failed."
}
puts "Database checks passed."
