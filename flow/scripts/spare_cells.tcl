# Spare cells for metal-only changes, in clusters spread evenly over the standard-cell rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# cluster mix: the logic in the threshold voltage of most of the design's logic, the flops in
# that of its registers; AO22 with a spare inverter on the select serves as the 2:1 mux, since the
# library has no mux cell
set mix {
  inv  INVx1_ASAP7_75t_R    2
  buf  BUFx2_ASAP7_75t_R    2
  nand NAND2x1_ASAP7_75t_R  2
  nor  NOR2x1_ASAP7_75t_R   2
  aoi  AOI21x1_ASAP7_75t_R  1
  oai  OAI21x1_ASAP7_75t_R  1
  xor  XOR2x1_ASAP7_75t_R   1
  mux  AO22x1_ASAP7_75t_R   1
  flop DFFHQNx1_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# cells of one cluster, widest first, dealt into three rows
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set cells {}
foreach {kind master_name count} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $kind$index $master]
  }
}
lappend cells [list tie $tie_master]
set cells [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells]

set rows 3
set row_fill [lrepeat $rows 0]
set layout {}
set cluster_area 0.0
foreach cell $cells {
  lassign $cell name master
  set row 0
  for {set index 1} {$index < $rows} {incr index} {
    if {[lindex $row_fill $index] < [lindex $row_fill $row]} {
      set row $index
    }
  }
  lappend layout [list $name $master $row [lindex $row_fill $row]]
  lset row_fill $row [expr {[lindex $row_fill $row] + [$master getWidth]}]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_width [tcl::mathfunc::max {*}$row_fill]
set cluster_height [expr {$rows * $row_height}]
set clusters [expr {max(1, round($::env(SPARE_AREA) / $cluster_area))}]

# Free places: the lower left corner of a cluster whose box, with a margin, lies wholly on rows.
# Rows stop at the macro and partition halos, and a cluster keeps 3 um further off, out of the
# pin access and the first hold buffers in front of a macro's pin edge.
set margin [expr {round(1.0 * $dbu)}]
set keep_off [expr {round(3.0 * $dbu)}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $keep_off}] [expr {[$box yMin] - $keep_off}] \
      [expr {[$box xMax] + $keep_off}] [expr {[$box yMax] + $keep_off}]]
  }
}

proc on_rows {segments x_low x_high y_low y_high row_height} {
  for {set y $y_low} {$y < $y_high} {incr y $row_height} {
    if {![dict exists $segments $y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $segments $y] {
      if {[lindex $segment 0] <= $x_low && $x_high <= [lindex $segment 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set pitch [expr {round(2.0 * $dbu / $site_width) * $site_width}]
set candidates {}
for {set y [expr {[$core yMin] + $row_height}]} {$y + $cluster_height + $row_height <= [$core yMax]} {incr y [expr {4 * $row_height}]} {
  for {set x [expr {[$core xMin] + $pitch}]} {$x + $cluster_width + $margin <= [$core xMax]} {incr x $pitch} {
    set x_low [expr {$x - $margin}]
    set x_high [expr {$x + $cluster_width + $margin}]
    set y_low [expr {$y - $row_height}]
    set y_high [expr {$y + $cluster_height + $row_height}]
    if {![on_rows $segments $x_low $x_high $y_low $y_high $row_height]} continue
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle o_xmin o_ymin o_xmax o_ymax
      if {$x_low < $o_xmax && $o_xmin < $x_high && $y_low < $o_ymax && $o_ymin < $y_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $candidates] < $clusters} {
  error "room for [llength $candidates] spare clusters, not $clusters"
}

# Cluster sites by Lloyd's iteration over the free places, so that each cluster serves an equal
# share of the standard-cell area; the start is a farthest-point spread from the core's centre.
proc nearest {points x y} {
  set best 0
  set best_distance ""
  set index 0
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sites [list [lindex $candidates [nearest $candidates $centre_x $centre_y]]]
set gap {}
foreach candidate $candidates {
  lappend gap [expr {hypot([lindex $candidate 0] - [lindex $sites 0 0], [lindex $candidate 1] - [lindex $sites 0 1])}]
}
while {[llength $sites] < $clusters} {
  set far 0
  for {set index 1} {$index < [llength $gap]} {incr index} {
    if {[lindex $gap $index] > [lindex $gap $far]} {
      set far $index
    }
  }
  set site [lindex $candidates $far]
  lappend sites $site
  set index 0
  foreach candidate $candidates {
    set distance [expr {hypot([lindex $candidate 0] - [lindex $site 0], [lindex $candidate 1] - [lindex $site 1])}]
    if {$distance < [lindex $gap $index]} {
      lset gap $index $distance
    }
    incr index
  }
}

for {set round 0} {$round < 30} {incr round} {
  set sum_x [lrepeat $clusters 0.0]
  set sum_y [lrepeat $clusters 0.0]
  set members [lrepeat $clusters 0]
  foreach candidate $candidates {
    set owner [nearest $sites {*}$candidate]
    lset sum_x $owner [expr {[lindex $sum_x $owner] + [lindex $candidate 0]}]
    lset sum_y $owner [expr {[lindex $sum_y $owner] + [lindex $candidate 1]}]
    lset members $owner [expr {[lindex $members $owner] + 1}]
  }
  set moved {}
  for {set index 0} {$index < $clusters} {incr index} {
    set count [lindex $members $index]
    if {$count == 0} {
      lappend moved [lindex $sites $index]
      continue
    }
    set mean_x [expr {[lindex $sum_x $index] / $count}]
    set mean_y [expr {[lindex $sum_y $index] / $count}]
    lappend moved [lindex $candidates [nearest $candidates $mean_x $mean_y]]
  }
  if {$moved eq $sites} break
  set sites $moved
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
if {[llength [lsort -unique $sites]] < $clusters} {
  error "spare cluster sites merged: [llength $sites] of $clusters"
}

# spare cells, every input on the cluster's tie cell and every output open
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

set placed 0
set number 0
set spacing ""
foreach site $sites {
  lassign $site x y
  set name [format "%s%02d" $prefix $number]
  set low [odb::dbNet_create $block ${name}_low]
  foreach cell $layout {
    lassign $cell cell_name master row offset
    set inst [odb::dbInst_create $block $master ${name}_$cell_name]
    set cell_y [expr {$y + $row * $row_height}]
    $inst setOrient [row_orient $block $cell_y]
    $inst setLocation [expr {$x + $offset}] $cell_y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      } elseif {[$iterm isOutputSignal] && $master eq $tie_master} {
        $iterm connect $low
      }
    }
    incr placed
  }
  foreach other $sites {
    if {$other eq $site} continue
    set distance [expr {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) / $dbu}]
    if {$spacing eq "" || $distance < $spacing} {
      set spacing $distance
    }
  }
  incr number
}

# The logic and the ties are dont_touch so that repair neither removes nor resizes them, set once
# the supplies are on because global_connect skips dont_touch cells. The flops are left free,
# since the clock tree builder stops on a dont_touch register (ODB-0370), and a register with its
# clock pin tied is no sink of any tree.
global_connect
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

utl::report [format "Spare cells: %d in %d clusters of %d (%.2f um2, %.1f um2 in all), nearest clusters %.1f um apart, %d free places" \
  $placed $clusters [llength $layout] $cluster_area [expr {$clusters * $cluster_area}] \
  [expr {$spacing eq "" ? 0.0 : $spacing}] [llength $candidates]]
