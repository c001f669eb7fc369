# Supply pins of the cells that placement added (port and scan buffers, repair cells)
global_connect

# Spare cells stay where they were legalized, through the clock tree, repair and the ECO.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::report "Spare cells fixed: $spares"
