# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

foreach sdc $::env(CHECK_SDC) {
  puts "Reading $sdc"
  read_sdc $sdc
}
estimate_parasitics -placement

# Summarise setup and hold over both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "Setup violations: [sta::endpoint_violation_count max]"
puts "Hold violations: [sta::endpoint_violation_count min]"

# List the worst path into each register group and each unit
# Bits of one register fail together, so each group is listed once, at its worst bit.
set groups [dict create]
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set group [regsub {\\?\[[0-9]+\\?\].*$} $end {}]
  set unit [lindex [split $end .] 0]
  if { ![dict exists $groups $group] } {
    dict set groups $group [list $slack $start $end]
  }
  dict incr units $unit
}
puts "Worst register groups:"
foreach entry [lrange [lsort -real -index 1 [lmap {group item} $groups { list $group {*}$item }]] 0 9] {
  lassign $entry group slack start end
  puts [format "  %8.1f ps  %s -> %s" $slack $start $end]
}
puts "Failing endpoints by unit:"
dict for {unit count} $units {
  puts [format "  %6d  %s" $count $unit]
}

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
