# Layout picture

read_db $::env(CHECK_ODB)

# Show cells and macros without routing or the grid
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.1 $::env(PICTURE)
