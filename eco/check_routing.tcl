# The router's checker on a routed database in a session of its own, for the ECO stage
#
# Reads CHECK_DB, drops the global route guides, lays a GCell grid of CHECK_GRID um and checks the
# box CHECK_BOX (database units) into CHECK_REPORT. Run by eco/eco_route.tcl once routing ends: in
# the routing session itself the checker missed Corner Spacing markers that a fresh read of the
# same database shows.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set step [expr {int($::env(CHECK_GRID) * [$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name eco_check
puts "ECO CHECK FINISHED"
