# Clock pins far from their leaf, before global routing

# Detailed placement after the tree can leave a register far from the leaf buffer that the tree
# gave it (in r18, u_core_regs.cmd_wdata[4] ended 112 um from its leaf, at 92 ps of clock slew at
# TT against 60 ps). Every register clock pin more than 60 um from its leaf driver
# moves onto the nearest leaf of the same tree, whose arrival lies within that tree's skew. Clock
# gates stay, since the SRAM clock delay after the tree was balanced on their present leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 60.0

set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend leaves $tree [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}

set moves {}
dict for {tree entries} $leaves {
  foreach entry $entries {
    lassign $entry net x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isClocked]} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      set sink_x [expr {$sink_x / double($dbu)}]
      set sink_y [expr {$sink_y / double($dbu)}]
      set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
      if {$distance <= $reach} continue
      set best ""
      set best_distance $distance
      foreach other $entries {
        lassign $other other_net other_x other_y
        set other_distance [expr {hypot($sink_x - $other_x, $sink_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne ""} {
        lappend moves [list $iterm $net $best $distance $best_distance]
      }
    }
  }
}

foreach move $moves {
  lassign $move iterm from to distance best_distance
  $iterm disconnect
  $iterm connect $to
  utl::report [format "Clock reach: %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$from getName] $distance [$to getName] $best_distance]
}
utl::report "Clock reach: moved [llength $moves] clock pins onto a nearer leaf"
