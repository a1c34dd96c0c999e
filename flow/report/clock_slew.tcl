# Clock-path slew, flat

# Record the clock-path slew limits as the SDC sets them
# set_max_transition -clock_path ends in this call once for each clock and edge. Keep the
# lowest limit of each clock, in seconds.
set slew_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_as_read
proc ::sta::set_slew_limit_clk { clock edges path_type side slew } {
  if { $path_type eq "clk" && $side eq "max" } {
    set name [get_name $clock]
    if { ![dict exists $::slew_limits $name] || $slew < [dict get $::slew_limits $name] } {
      dict set ::slew_limits $name $slew
    }
  }
  set_slew_limit_clk_as_read $clock $edges $path_type $side $slew
}

source [file join [file dirname [info script]] flat_design.tcl]

dict for {clock limit} $slew_limits {
  puts [format "Clock-path slew limit of %s: %.1f ps" $clock [sta::time_sta_ui $limit]]
}

# Collect every pin of each clock tree
# Walk from the clock sources through buffers, inverters, gates and muxes to the register and
# SRAM clock pins, keeping only pins that the timer counts as clock network.
set tree [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend queue $source
  }
}
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set pin [lindex $queue $index]
  set name [get_full_name $pin]
  if { [dict exists $tree $name] || ![sta::is_clock $pin] } {
    continue
  }
  dict set tree $name $pin
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      lappend queue [[$edges next] to_pin]
    }
    $edges finish
  }
}
puts "Clock tree pins: [dict size $tree]"

# Compare each pin's slew with the lowest limit of the clocks that reach it
set violations {}
set missing {}
set worst [dict create]
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if { ![dict exists $slew_limits $clock_name] } {
      dict set missing $clock_name 1
      continue
    }
    set limit [sta::time_sta_ui [dict get $slew_limits $clock_name]]
    if { ![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 0] } {
      dict set worst $clock_name [list $slew $limit $name]
    }
    if { $slew > $limit } {
      lappend violations [list $slew $limit $clock_name $name]
    }
  }
}

# Write the pins over their limit
file mkdir $work
set report $work/clock_slew_${mode}_$corner.txt
set channel [open $report w]
puts $channel "slew_ps limit_ps clock pin"
foreach violation [lsort -real -decreasing -index 0 $violations] {
  puts $channel [format "%.1f %.1f %s %s" {*}$violation]
}
close $channel
puts [format "%-12s %10s %10s  %s" clock "worst (ps)" "limit (ps)" pin]
dict for {clock entry} $worst {
  lassign $entry slew limit name
  puts [format "%-12s %10.1f %10.1f  %s" $clock $slew $limit $name]
}
puts "Pins over their limit: [llength $violations], listed in $report"

# Give the verdict
foreach clock [dict keys $missing] {
  lappend failures "the SDC sets no clock-path slew limit on $clock"
}
if { [llength $violations] } {
  lassign [lindex [lsort -real -decreasing -index 0 $violations] 0] slew limit clock name
  lappend failures [format "%d clock pins over their limit, worst %.1f ps against %.1f ps at %s (%s)" \
    [llength $violations] $slew $limit $name $clock]
}
if { ![dict size $tree] } {
  lappend failures "no clock tree found"
}
if { [llength $failures] } {
  foreach failure $failures {
    puts "FAIL: clock slew $mode $corner: $failure"
  }
  exit 1
}
puts "PASS: clock slew $mode $corner"
exit 0
