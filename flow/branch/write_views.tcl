# Partition abstract and timing view

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without port drivers
# write_timing_model counts a driving cell into every arc, so the view would read faster hold at the top.
set views_sdc $::env(VIEW_DIR)/pimc_branch_views.sdc
set source [open flow/branch/func.sdc r]
set target [open $views_sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $target $line
  }
}
close $source
close $target

# Annotate the routed parasitics and propagate the built tree, or estimate both before routing
# A database with a built tree is timed with it, so that every output arc carries the tree's
# latency. With ideal clocks the early view's arcs came out 350 ps short, and the top's tree
# stage repaired hold on paths that the routed view does not have.
set routed [expr { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" }]
if { $routed || ([info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE)) } {
  set ::clock_tree_built 1
}
if { $routed } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc flow/branch/func_mode.sdc
read_sdc $views_sdc

# Read the parasitics again, since the loads set after the first reading are timed wrongly until then
if { $routed } {
  read_spef $::env(VIEW_SPEF)
}

# Write the view of the one corner loaded in this session
set corner $::env(VIEW_CORNER)
write_timing_model -library_name pimc_branch_$corner $::env(VIEW_DIR)/pimc_branch_$corner.lib
puts "Wrote $::env(VIEW_DIR)/pimc_branch_$corner.lib"

# Write the abstract once, from the slow session
if { $corner == "slow" } {
  set lef $::env(VIEW_DIR)/pimc_branch.lef
  write_abstract_lef -bloat_occupied_layers $lef
  # Obstruct each occupied layer over the whole outline
  # The bloated obstructions follow what is placed and routed, so the early view's (from the
  # clock tree database) stood 0.4 um inside the routed view's, and the top, whose database
  # keeps the early view, no longer matched the view that it is signed off with.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr { double([$die xMin]) / $dbu }] \
    [expr { double([$die yMin]) / $dbu }] [expr { double([$die xMax]) / $dbu }] \
    [expr { double([$die yMax]) / $dbu }]]
  set file [open $lef r]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set written {}
  set replaced 0
  foreach line $lines {
    if { [regexp {^  OBS\s*$} $line] } {
      set inside 1
    } elseif { $inside && [regexp {^  END\s*$} $line] } {
      set inside 0
    } elseif { $inside && [regexp {^\s*RECT\s} $line] } {
      # One outline for each layer, whatever the rectangles were
      if { [lindex $written end] eq "     $outline" } {
        continue
      }
      set line "     $outline"
      incr replaced
    }
    lappend written $line
  }
  if { $replaced == 0 } {
    utl::error FLW 541 "No obstruction found in $lef."
  }
  set file [open $lef w]
  puts -nonewline $file [join $written "\n"]
  close $file
  puts "Wrote $lef, $replaced layers obstructed over the outline"
}
