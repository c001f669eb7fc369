# Partition outline from a synthesized netlist: the cells with every flop at the area of its
# scan flop (SDFHx1, 0.3645 um2) plus the macros, over 0.54, at the aspect of the planned 139 x 62
# um core. Prints the figures and the core size on the row and site grid.
# Environment: OUTLINE_DB (database from synthesis).

read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_flop_area 0.3645
set utilization 0.54
set aspect [expr {62.0 / 139.0}]
set site_width 0.054
set row_height 0.27

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
    set area $scan_flop_area
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area * $aspect)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]

puts [format "cells %d (flops %d, SLVT %.1f%%)" $cells $flops [expr {100.0 * $slvt / $cells}]]
puts [format "cell area at scan flop size %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%.0f um2) at %.2f" $width $height [expr {$width * $height}] $utilization]
