# Partition macros along the south and north edges in data-flow order, pin edges facing the logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# The macros have every pin on the west edge of their own outline. Turned a quarter clockwise
# (R270) that edge faces north, for the south row; turned counterclockwise (R90) it faces south.
# Each row: master, its n-th instance by name, west end as a fraction of the core width.
set rows {
  south R270 {
    {fakeregfile_64x64 0 0.16}
    {fakeregfile_32x46 0 0.45}
    {fakeregfile_128x64 0 0.63}
  }
  north R90 {
    {fakeregfile_64x64 1 0.16}
    {fakeram7_128x64 0 0.70}
  }
}

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# x of the first signal pin's centre, in um
proc pin_x {inst dbu} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

set placed {}
foreach {edge orientation entries} $rows {
  foreach entry $entries {
    lassign $entry master index fraction
    set inst [lindex [instances_of $block $master] $index]
    if {$inst eq ""} {
      error "no instance $index of $master"
    }
    set master_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {round(($core_llx + $fraction * $core_width) * 1000) / 1000.0}]
    if {$edge eq "south"} {
      set y $core_lly
    } else {
      set y [expr {$core_ury - $master_width}]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

    # pins onto M5 tracks
    set pitch 0.048
    set offset 0.012
    set shift [expr {fmod([pin_x $inst $dbu] - $offset, $pitch)}]
    $inst setLocation [expr {round(($x - $shift) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $edge $inst
  }
}

# keep-outs, as margins on each side; the rows within them are cut with the tap cells
set margin [expr {round($halo * $dbu)}]
foreach {edge inst} $placed {
  odb::dbBox_create $inst $margin $margin $margin $margin
}
