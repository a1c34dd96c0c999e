# Clock insertion delay and skew, flat

source [file join [file dirname [info script]] flat_design.tcl]

# Set the targets of the clock budget
# Insertion delay is judged at the slow corner, where the budget is set and the tree is slowest.
# Skew is judged at every corner, because hold closes at the fast corner as well.
set insertion_limits {clk_core 595 clk_axi 714 clk_axi_out 714}
set insertion_corners {slow}
set partition_skew_limit 80
set hierarchy_skew_limit 100

# Find the active edge of a register or SRAM clock pin
proc active_edge { pin } {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" setup hold} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Collect the flop and SRAM clock pins
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set sinks [all_registers -clock_pins]
foreach sram $srams {
  foreach name {wclk rclk} {
    set pin [get_pins [get_full_name $sram]/$name]
    if { [lsearch -exact $sinks $pin] < 0 } {
      lappend sinks $pin
    }
  }
}
puts "Clock pins: [llength $sinks], of which [expr {2 * [llength $srams]}] on [llength $srams] SRAMs"

# Read each pin's latency, midway between the early and late arrival as signoff takes it
# Group the pins by clock, by level and by SRAM. The arrivals exist only once a slack has been
# asked for.
sta::worst_slack_cmd max
set groups [dict create]
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  set latencies [expr {$edge eq "" ? {} : [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]}]
  if { ![dict size $latencies] } {
    lappend unclocked $name
    continue
  }
  set level top
  foreach partition $partitions {
    if { [string match $partition/* $name] } {
      set level $partition
    }
  }
  set cell [$pin instance]
  set instance [get_full_name $cell]
  set sram [expr {[get_property $cell ref_name] eq "fakeregfile_64x64"}]
  dict for {clock times} $latencies {
    set latency [sta::time_sta_ui [lindex [dict values $times] 0]]
    dict lappend groups [list $clock $level] $latency
    dict lappend groups [list $clock all] $latency
    dict lappend groups [list all all] $latency
    if { $sram } {
      dict lappend groups [list $clock $instance] $latency
    }
  }
}

# Add the forwarded AXI clock at its port
set port [sta::find_pin s_axi_aclk]
if { $port eq "NULL" } {
  lappend failures "no port s_axi_aclk"
} else {
  dict for {clock times} [::clock_arrival::at_vertex [lindex [$port vertices] 0] rise 1] {
    dict lappend groups [list $clock s_axi_aclk] [sta::time_sta_ui [lindex [dict values $times] 0]]
  }
}

# Write the table
file mkdir $work
set table $work/clocks_$corner.csv
set channel [open $table w]
puts $channel "corner,clock,scope,pins,min_ps,mean_ps,max_ps,skew_ps"
puts [format "%-12s %-44s %6s %8s %8s %8s %8s" clock scope pins min mean max skew]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  lassign $key clock scope
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  puts $channel [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $corner $clock $scope [llength $values] $low $mean $high $skew]
  puts [format "%-12s %-44s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scope [llength $values] $low $mean $high $skew]

  # Judge insertion delay
  if { $corner in $insertion_corners && [dict exists $insertion_limits $clock] } {
    set limit [dict get $insertion_limits $clock]
    if { $high > $limit } {
      lappend failures [format "%s insertion delay %.1f ps in %s, limit %d ps" $clock $high $scope $limit]
    }
  }

  # Judge skew in a partition and across the hierarchy
  if { $clock eq "clk_core" && $scope in $partitions && $skew > $partition_skew_limit } {
    lappend failures [format "skew %.1f ps in %s, limit %d ps" $skew $scope $partition_skew_limit]
  }
  if { $clock eq "all" && $skew > $hierarchy_skew_limit } {
    lappend failures [format "skew %.1f ps across the hierarchy, limit %d ps" $skew $hierarchy_skew_limit]
  }
}
close $channel
puts "Table in $table"

# Check that every judged clock was seen
if { ![dict exists $groups {clk_axi_out s_axi_aclk}] } {
  lappend failures "no clk_axi_out at s_axi_aclk"
}
foreach clock {clk_core clk_axi} {
  if { ![dict exists $groups [list $clock all]] } {
    lappend failures "no register on $clock"
  }
}
foreach partition $partitions {
  if { ![dict exists $groups [list clk_core $partition]] } {
    lappend failures "no clk_core register in $partition"
  }
}
if { [llength $unclocked] } {
  lappend failures "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0]"
}

# Give the verdict
if { [llength $failures] } {
  foreach failure $failures {
    puts "FAIL: clock report $corner: $failure"
  }
  exit 1
}
puts "PASS: clock report $corner"
exit 0
