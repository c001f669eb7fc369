# Placement guides for global placement only, taken away again before legalization because the
# detailed placer counts any blockage over a tap cell as a misplaced tap.
#
# A half-density strip in front of each macro's pin edge leaves room for the wires into the pins
# and for the hold buffers that the macro inputs need later. A gap between neighbouring macros too
# narrow for useful logic is blocked.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set depth [expr {round(6.0 * $dbu)}]
set narrow [expr {round(10.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]

# x of the first signal pin's centre
proc pin_x {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# strip on the pin side
foreach inst $macros {
  set box [$inst getBBox]
  set halo [[$inst getHalo] xMax]
  if {2 * [pin_x $inst] > [$box xMin] + [$box xMax]} {
    set low [expr {[$box xMax] + $halo}]
    set high [expr {$low + $depth}]
  } else {
    set high [expr {[$box xMin] - $halo}]
    set low [expr {$high - $depth}]
  }
  set blockage [odb::dbBlockage_create $block $low [$box yMin] $high [$box yMax]]
  $blockage setMaxDensity 50
}

# narrow gaps along each edge
foreach south {1 0} {
  set row {}
  foreach inst $macros {
    if {([[$inst getBBox] yMax] < $middle) == $south} {
      lappend row $inst
    }
  }
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap > 0 && $gap < $narrow} {
      odb::dbBlockage_create $block [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
        [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]
    }
  }
}
