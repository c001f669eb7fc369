# Top floorplan: the four partitions in one column along the west side, partition 0 southmost,
# and the three SRAMs at the east edge of the east column, pins facing west to the logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Copies go on a 0.192 um grid, a multiple of the M4, M5 and M7 pitches, so that their pins sit on
# the top's tracks. All four stay in R0 and so have identical pins.
set grid [expr {round(0.192 * $dbu)}]
proc on_grid {value grid} {
  expr {int(round(double($value) / $grid)) * $grid}
}

set part_pitch [expr {$::env(PART_HEIGHT) + $::env(CHANNEL)}]
foreach part {0 1 2 3} {
  set inst [$block findInst u_part$part]
  if {$inst eq "NULL"} {
    error "no partition u_part$part"
  }
  set x [on_grid [expr {$::env(LANE_STRIP) * $dbu}] $grid]
  set y [on_grid [expr {($::env(EDGE_MARGIN) + $part * $part_pitch) * $dbu}] $grid]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# SRAMs flush with the east edge of the core, at a quarter, half and three quarters of the height:
# capture buffer 0, the coefficient store, capture buffer 1
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![string match u_part* [$inst getName]]} {
    lappend rams [list [[$inst getMaster] getName] [$inst getName] $inst]
  }
}
set rams [lsort -index 1 $rams]
set order {
  {fakeram_256x64 0 0.25}
  {fakeram7_128x64 0 0.50}
  {fakeram_256x64 1 0.75}
}
foreach entry $order {
  lassign $entry master index height
  set matching {}
  foreach ram $rams {
    if {[lindex $ram 0] eq $master} {
      lappend matching [lindex $ram 2]
    }
  }
  set inst [lindex $matching $index]
  if {$inst eq ""} {
    error "no instance $index of $master"
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMax] - $width}]
  set y [on_grid [expr {[$core yMin] + $height * [$core dy] - [[$inst getMaster] getHeight] / 2}] $grid]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
