# pimc_top placement fences

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set first [[$block findInst u_branch0] getBBox]
set width [um [$first getDX]]
set channel [um [expr {[[[$block findInst u_branch1] getBBox] xMin] - [$first xMax]}]]

# Fence limits
# The halo keeps fences off the rows that tapcell leaves out around the partitions.
set halo [expr {$::env(MACRO_ROWS_HALO_Y) + 0.27}]
set strip_low [um [$core yMin]]
set strip_high [expr {[um [$first yMin]] - $halo}]
set band_high [expr {$strip_low + 4.05}]
set north_low [expr {[um [$first yMax]] + $halo}]
set north_high [um [$core yMax]]
set centre [expr {[um [$die xMin]] + [um [$die dx]] / 2}]

proc branch_box {k} {
  set box [[[ord::get_db_block] findInst u_branch$k] getBBox]
  return [list [um [$box xMin]] [um [$box xMax]]]
}

# Create one fence on the site grid
# An edge off the grid lets the legalizer leave a cell across it.
proc make_fence {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x_low y_low x_high y_high
  set x_low [expr {ceil($x_low / 0.054 - 1e-6) * 0.054}]
  set x_high [expr {floor($x_high / 0.054 + 1e-6) * 0.054}]
  set y_low [expr {ceil($y_low / 0.27 - 1e-6) * 0.27}]
  set y_high [expr {floor($y_high / 0.27 + 1e-6) * 0.27}]
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Fence %-10s %8.3f %8.3f %8.3f %8.3f %6d registers" $name $x_low $y_low \
    $x_high $y_high [llength $members]]
}

# Fence boxes
# TX and RX stations of a branch pair share the lowest 15 rows of the strip under the pair,
# which leaves the rest of the strip to the register bus and the shared divider. The clock
# divider sits at the die centre, and the AXI slave and register file at the east end next
# to their pins. Cancel stations sit in the band above each partition, in the middle half of
# its width. Fenced across the whole band, they left no room for the unfenced inverters and
# buffers that serve them, and detailed placement failed there after hold repair.
set east_edge [expr {[lindex [branch_box 7] 0] + $width / 2}]
set fences {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x_low [expr {[lindex [branch_box [expr {2 * $pair}]] 0] - 2.0}]
  set x_high [expr {[lindex [branch_box [expr {2 * $pair + 1}]] 1] + 2.0}]
  if {$pair == 1} { set x_high [expr {min($x_high, $centre - $channel / 2)}] }
  if {$pair == 2} { set x_low [expr {max($x_low, $centre + $channel / 2)}] }
  if {$pair == 3} { set x_high $east_edge }
  dict set fences stations$pair [list $x_low $strip_low $x_high $band_high]
}
dict set fences clock [list [expr {$centre - $channel / 2}] $strip_low \
  [expr {$centre + $channel / 2}] $strip_high]
dict set fences axi [list $east_edge $strip_low [um [$core xMax]] $strip_high]
for {set k 0} {$k < 8} {incr k} {
  lassign [branch_box $k] x_low x_high
  dict set fences cancel$k [list [expr {$x_low + $width / 4}] $north_low \
    [expr {$x_high - $width / 4}] $north_high]
}

# Stream of a station register
# Walk up to three cells of logic from the register to a stream port or a partition's
# stream pin. Wide nets (clocks, resets, enables) are not followed.
proc stream_of {inst} {
  set seen [dict create $inst 1]
  set frontier [list $inst]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getITermCount] > 12} continue
        foreach bterm [$net getBTerms] {
          set name [$bterm getName]
          if {[regexp {^(tx|rx|cancel)_(i|q)\[(\d+)\]$} $name -> kind part bit]} {
            return [list $kind [expr {$bit / 16}]]
          }
          if {[regexp {^(tx|rx|cancel)_valid\[(\d+)\]$} $name -> kind bit]} {
            return [list $kind $bit]
          }
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          set cell_name [[$owner getMaster] getName]
          if {$cell_name eq "pimc_branch"} {
            set pin [[$other getMTerm] getName]
            if {[regexp {^u_branch(\d)$} [$owner getName] -> k]
                && [regexp {^(tx|rx|cancel)_} $pin -> kind]} {
              return [list $kind $k]
            }
            continue
          }
          if {[dict exists $seen $owner] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell_name]} continue
          dict set seen $owner 1
          lappend next $owner
        }
      }
    }
    set frontier $next
  }
  return {}
}

# Fill the fences
# Registers of the clock divider and the AXI side are found by their module's instance name,
# or by the name of the module output that they drive. The s_axi_aclk gate joins the AXI side,
# so that the forwarded clock leaves from beside the registers that drive the AXI outputs.
set clock_prefixes {u_clock_divider.}
set axi_prefixes {u_axi_lite_slave. u_register_file. s_axi_ access_ answer_ u_clock_divider.u_aclk_gate.}
set members [dict create]
foreach inst [$block getInsts] {
  set cell_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ICG)} $cell_name]} continue
  set name [$inst getName]
  set fence ""
  foreach prefix $clock_prefixes {
    if {[string first $prefix $name] == 0} { set fence clock }
  }
  foreach prefix $axi_prefixes {
    if {[string first $prefix $name] == 0} { set fence axi }
  }
  if {$fence eq "" && [regexp {^DFF|^SDF} $cell_name]} {
    set stream [stream_of $inst]
    if {[llength $stream]} {
      lassign $stream kind k
      set fence [expr {$kind eq "cancel" ? "cancel$k" : "stations[expr {$k / 2}]"}]
    }
  }
  if {$fence eq ""} continue
  dict lappend members $fence $inst
}

# Create the fences that have members
dict for {fence box} $fences {
  if {![dict exists $members $fence]} {
    utl::warn FLW 903 "fence $fence has no registers and is left out"
    continue
  }
  make_fence $fence $box [dict get $members $fence]
}
