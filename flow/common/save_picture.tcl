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

# Keep the image near PICTURE_HEIGHT pixels tall
# Cells are drawn only at 0.25 um per pixel or finer, so a short height shows macros and pins alone.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr { [info exists ::env(PICTURE_HEIGHT)] ? $::env(PICTURE_HEIGHT) : 1000 }]
save_image -resolution [expr { $height / double($pixels) }] $::env(PICTURE)
