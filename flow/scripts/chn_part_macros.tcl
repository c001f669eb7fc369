# Partition macros along the south and north edges in data-flow order, pin edges facing the logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# The macros have every pin on the west edge of their own outline, as M4 shapes that run along the
# M4 tracks only while the macro stays unturned. Mirrored about the y axis (MY, or R180 on the north
# row, which mirrors the south row about the x axis as well) the pin edge faces east, towards the
# logic that follows in the data flow. Each row: master, its n-th instance by name, orientation and
# west end in um from the core's west edge. The equalizer coefficients face east to the equalizer
# and the coefficient load registers at the east edge.
set rows {
  south {
    {fakeregfile_64x64 0 MY 17.0}
    {fakeregfile_32x46 0 MY 55.0}
    {fakeregfile_128x64 0 MY 91.0}
  }
  north {
    {fakeregfile_64x64 1 R180 29.0}
    {fakeram7_128x64 0 R180 111.0}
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

# y of the first signal pin's centre, in um
proc pin_y {inst dbu} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

set placed {}
foreach {edge entries} $rows {
  foreach entry $entries {
    lassign $entry master index orientation offset
    set inst [lindex [instances_of $block $master] $index]
    if {$inst eq ""} {
      error "no instance $index of $master"
    }
    set master_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$core_llx + round($offset / 0.054) * 0.054}]
    if {$edge eq "south"} {
      set y $core_lly
    } else {
      set y [expr {$core_ury - $master_height}]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

    # pins onto M4 tracks, moving the macro away from the core edge
    set pitch 0.048
    set offset 0.012
    set shift [expr {fmod([pin_y $inst $dbu] - $offset + 10 * $pitch, $pitch)}]
    if {$edge eq "south"} {
      set y [expr {$y + ($shift > 0.0005 ? $pitch - $shift : 0.0)}]
    } else {
      set y [expr {$y - $shift}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
}

# keep-outs, as margins on each side; the rows within them are cut with the tap cells
set margin [expr {round($halo * $dbu)}]
foreach inst $placed {
  odb::dbBox_create $inst $margin $margin $margin $margin
}
