# Layout picture of a routed level: macros, standard cells and clock nets, power grid and signal nets hidden
# Run: PICTURE_DB=... PICTURE_RESOLUTION=um_per_pixel PICTURE_OUT=file.png openroad -gui -exit (QT_QPA_PLATFORM=offscreen)

read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set um [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($um)}] [expr {[$die yMin] / double($um)}] [expr {[$die xMax] / double($um)}] [expr {[$die yMax] / double($um)}]]

# grid, signal nets and fill hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# An offscreen window has no size until it is shown, so the die is given as the area.
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
