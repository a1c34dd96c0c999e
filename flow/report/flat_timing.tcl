# Flat timing across both levels

source [file join [file dirname [info script]] flat_design.tcl]

# Summarise setup and hold
puts ""
puts [format "%-6s %-6s %-6s %10s %12s %10s" mode corner check "WNS (ps)" "TNS (ps)" endpoints]
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violating [sta::endpoint_violation_count $side]
  puts [format "%-6s %-6s %-6s %10.1f %12.1f %10d" $mode $corner $check $worst $total $violating]
  if { $worst < 0 } {
    lappend failures [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $check $worst $total $violating]
  }
}

# Write the worst paths of each check
set report $work/flat_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts ""
foreach side {max min} check {setup hold} {
  puts "Worst $check endpoints:"
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
    puts [format "  %10.1f ps  %s -> %s" {*}$end]
  }
}
puts "Paths in $report"

# Give the verdict
if { [llength $failures] } {
  foreach failure $failures {
    puts "FAIL: flat timing $mode $corner: $failure"
  }
  exit 1
}
puts "PASS: flat timing $mode $corner"
exit 0
