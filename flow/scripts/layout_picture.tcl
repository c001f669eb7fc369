# Layout picture of a routed level: macros, standard cells and clock nets, power grid and signal nets hidden
# Run: PICTURE_DB=... PICTURE_RESOLUTION=um_per_pixel PICTURE_OUT=file.png [PICTURE_HIGHLIGHT=glob]
#   [PICTURE_NETS="glob ..."] [PICTURE_AREA="x0 y0 x1 y1" in um, the die by default]
#   openroad -gui -exit (QT_QPA_PLATFORM=offscreen)

read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set um [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($um)}] [expr {[$die yMin] / double($um)}] [expr {[$die xMax] / double($um)}] [expr {[$die yMax] / double($um)}]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
}

# grid, signal nets and fill hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# optional: cells whose names match PICTURE_HIGHLIGHT (a glob) drawn in the first highlight colour
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  set count [select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0]
  if {$count == 0} {
    error "no cell matches $::env(PICTURE_HIGHLIGHT)"
  }
  puts "highlighted $count cells matching $::env(PICTURE_HIGHLIGHT)"
}

# optional: nets whose names match one of PICTURE_NETS drawn in the second highlight colour
if {[info exists ::env(PICTURE_NETS)]} {
  foreach pattern $::env(PICTURE_NETS) {
    set count [select -type Net -name $pattern -highlight 1]
    if {$count == 0} {
      error "no net matches $pattern"
    }
    puts "highlighted $count nets matching $pattern"
  }
}

# An offscreen window has no size until it is shown, so the die is given as the area.
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
