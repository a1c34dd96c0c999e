# Clock tree preparation

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# flops. They are joined to leaves of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name $::env(SRAM_CLOCK_PINS) {
    set pin [$inst findITerm $pin_name]
    if { $pin == "NULL" || [$pin getNet] == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
