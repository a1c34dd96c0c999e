# Flat design of pimc_top and its partitions

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set work $::env(FLAT_WORK)
file mkdir $work
set failures {}
puts "Loading pimc_top flat, mode $mode, corner $corner"

suppress_msg 1212

# Read the cells of this corner
# The clock gate's falling arc carries a condition that removes its only arc when ENA or SE is
# held at 1, so every register behind a gate would go untimed in shift. Read a copy without it.
file mkdir $work/liberty
foreach library $::env(FLAT_LIBS) {
  if { [file extension $library] eq ".lib" } {
    set channel [open $library r]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $mended } {
      set library $work/liberty/[file tail $library]
      set channel [open $library w]
      puts -nonewline $channel $text
      close $channel
      puts "Read $library without the held-open condition on $mended arcs"
    }
  }
  read_liberty $library
}

# Link both levels
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BRANCH_NETLIST)
link_design pimc_top
set partitions [lmap cell [get_cells -filter "ref_name == pimc_branch" *] { get_full_name $cell }]
if { ![llength $partitions] } {
  error "the top netlist places no pimc_branch"
}
puts "Partitions: $partitions"

# Read the top's parasitics and the partition's once for each copy
proc read_parasitics {} {
  global partitions
  foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_BRANCH_SPEF)] {
    if { ![file readable $spef] } {
      error "no parasitics at '$spef'"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_BRANCH_SPEF)
  }
}
read_parasitics

# Read the top's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Apply the partition's SRAM derates
# Only the partitions hold SRAMs, so the top's SDC has none of these lines. Take them from the
# partition's SDC of the same mode, so that both levels time the typical-only view alike.
set channel [open $::env(FLAT_BRANCH_SDC) r]
set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*set_timing_derate\s.*fakeregfile_64x64}]
close $channel
if { ![llength $derates] } {
  error "$::env(FLAT_BRANCH_SDC) sets no SRAM derate"
}
foreach line $derates {
  puts "From the partition: [string trim $line]"
  eval $line
}

# Read the parasitics again
# Once the SDC has asked for clock arrivals, the timer keeps each net's reduced model, which
# misses the loads set after it.
read_parasitics

# Check that every net is annotated
# The timer lists unloaded ports and pins among the unannotated drivers. They need no
# parasitics, so they are left out of the count.
proc has_loads { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $work/annotation_${mode}_$corner.txt w]
puts $channel $annotation
close $channel
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ unannotated} $line] } {
    set section unannotated
  } elseif { [regexp {^Found \d+ partially unannotated} $line] } {
    set section partial
  } elseif { [regexp {^ (\S.*)$} $line -> driver] } {
    if { $section eq "unannotated" && [has_loads $driver] } {
      lappend unannotated $driver
    } elseif { $section eq "partial" } {
      lappend partial $driver
    }
  }
}
puts "Unannotated nets: [llength $unannotated], partially annotated: [llength $partial], listed in $work/annotation_${mode}_$corner.txt"
if { [llength $unannotated] } {
  lappend failures "[llength $unannotated] nets without parasitics, first at [lindex $unannotated 0]"
}
if { [llength $partial] } {
  lappend failures "[llength $partial] nets with some loads unannotated, first at [lindex $partial 0]"
}
