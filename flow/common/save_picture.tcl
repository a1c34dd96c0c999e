# Layout picture

read_db $::env(CHECK_ODB)

# Drop the grid from this session only, so the cells and macros show
# Display controls need the GUI, which does not run here.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Keep the image near 1,000 pixels tall
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 1000.0 }] $::env(PICTURE)
