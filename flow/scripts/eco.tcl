# ECO on a level's routed database: the edits of ECO_SCRIPT, then routing of the touched nets alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

proc cell_place {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [cell_place $inst]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin]\
          [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $pins]
}

# A net's routing is its wire as stored, every opcode and operand, and its special boxes, so that
# two equal texts are the same shapes bit for bit.
proc net_wiring {net} {
  set text ""
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set count [$wire count]
    for {set i 0} {$i < $count} {incr i} {
      append text [$wire getOpcode $i] : [$wire getData $i] " "
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set shape [$layer getName]
      } elseif {[$box getTechVia] ne "NULL"} {
        set shape [[$box getTechVia] getName]
      } else {
        set shape [[$box getBlockVia] getName]
      }
      append text "$shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] "
    }
  }
  return $text
}

# net name: pins, routing, CRC-32 of the routing
proc snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    set wiring [net_wiring $net]
    dict set nets [$net getName] [list [net_pins $net] $wiring [zlib crc32 $wiring]]
  }
  if {[dict size $nets] == 0} {
    error "ECO: no net to record"
  }
  return $nets
}

proc write_wiring {nets file_name} {
  set out [open $file_name w]
  foreach name [lsort [dict keys $nets]] {
    lassign [dict get $nets $name] pins wiring digest
    puts $out "$name [format %08x $digest] $wiring"
  }
  close $out
}

# Nets that are new, whose pins changed or moved since the routed database, or that lost their
# wire, join the changed set and lose their wires.
proc mark_changed {block route_nets changed_name} {
  upvar $changed_name changed
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
      continue
    }
    if {![dict exists $route_nets $name]} {
      dict set changed $name new
    } elseif {[net_pins $net] ne [lindex [dict get $route_nets $name] 0]} {
      dict set changed $name pins
    } elseif {[$net getWire] eq "NULL" && [lindex [dict get $route_nets $name] 1] ne ""} {
      # Repair that undoes a trial edit leaves the net's pins as they were but drops its wire.
      dict set changed $name wire
    } else {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name [dict keys $route_nets] {
    if {![dict exists $changed $name] && [$block findNet $name] eq "NULL"} {
      dict set changed $name removed
    }
  }
}

# a wire's shapes: bounds, layer, then for a via the encoder's command, the via and its origin
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![$shape isVia]} {
        lappend shapes [list {*}$bounds [$shape getTechLayer]]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set via [$shape getTechVia]
        lappend shapes [list {*}$bounds [$via getBottomLayer] addTechVia $via {*}[$shape getViaXY]]
      } else {
        set via [$shape getVia]
        lappend shapes [list {*}$bounds [$via getBottomLayer] addVia $via {*}[$shape getViaXY]]
      }
    }
  }
  return $shapes
}

# The detailed router rips up and moves the wires of regular nets where it meets them, whatever
# their wire type, and it takes a FIXED wire as no obstacle either. Special wires it neither
# touches nor crosses, so while it runs every untouched net becomes special: its wire is detached
# and each of its shapes drawn again as a special box, a via as the same via at the same origin.
# Afterwards the boxes go, the net is made regular and its own wire is attached again.
proc hold_nets {block changed} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
      $wire detach
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        lassign $shape x_min y_min x_max y_max layer command via x y
        if {$command ne ""} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          # The router reads a box as a centre line and a width, so the direction must name the
          # long side for the box to come back as drawn.
          set direction [expr {$x_max - $x_min >= $y_max - $y_min ? $odb::dbSBox_HORIZONTAL
                                                                  : $odb::dbSBox_VERTICAL}]
          odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max STRIPE $direction
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax]\
        [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend held $net $wire $guides
  }
  return $held
}

# The router stops on a guide of a special net (DRT-0218), so a held net's guides are kept
# aside while it runs and put back with its wire.
proc release_nets {held} {
  set box [odb::Rect]
  foreach {net wire guides} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
      $box init $x_min $y_min $x_max $y_max
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

# The router writes back an access point for every pin that it finds in the catalogue of the
# flow's route. A pin of a held net has none from this run, and a resized or new cell none at all,
# so the write-back stops (DRT-0300) or crashes in dbITerm::setAccessPoint. The catalogue is cleared
# before each run, and the router finds the access of the changed nets' pins again.
proc clear_access_points {block} {
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# untouched nets with a shape over a box
proc nets_over {box block changed} {
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape x_min y_min x_max y_max
      if {$x_min < [$box xMax] && $x_max > [$box xMin]
          && $y_min < [$box yMax] && $y_max > [$box yMin]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Detailed routing on a routed block can stop with DRT-1231, a pin of a changed net without an
# access point, where held wires cover the pins of a new or moved cell. The untouched nets with
# wires over that cell lose their wires, are listed as rerouted for access, and the router runs
# again.
proc route_changed {block changed_name route_args drc_report} {
  upvar $changed_name changed
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    clear_access_points $block
    set held [expr {$::eco_hold_wires ? [hold_nets $block $changed] : {}}]
    utl::report "ECO: routing [dict size $changed] nets, [expr {[llength $held] / 3}] held\
      in [expr {[clock seconds] - $start}] s"
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args -output_drc $drc_report} message]
    set log [utl::teeStringEnd]
    release_nets $held
    add_time detailed_route $start
    utl::report "ECO: detailed route [expr {[clock seconds] - $start}] s"
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$pins eq "" || $attempt == 3} {
      error "ECO: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      foreach net [nets_over [$inst getBBox] $block $changed] {
        dict set changed [$net getName] access
        odb::dbWire_destroy [$net getWire]
        utl::report "ECO: $pin has no access point, [$net getName] is routed again"
      }
    }
  }
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
  if {$violations eq "" || $violations != 0} {
    set report [open $drc_report]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    error "ECO: detailed route left '$violations' violations, between [join $nets { }]"
  }
}

# Held wires on the lowest layers over a new or moved cell leave the router little room for its
# pins, and a marker between a held wire and a changed net stays, since the held wire cannot move.
# Such wires route again with the changed nets. Cells are bucketed on a grid of 2 um.
proc free_low_wires {block cells halo layers changed_name} {
  upvar $changed_name changed
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set buckets {}
  foreach name $cells {
    set box [[$block findInst $name] getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x_min y_min x_max y_max
    for {set x [expr {$x_min / $step}]} {$x <= $x_max / $step} {incr x} {
      for {set y [expr {$y_min / $step}]} {$y <= $y_max / $step} {incr y} {
        dict lappend buckets "$x $y" $area
      }
    }
  }
  set freed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    set hit 0
    foreach shape [wire_shapes $wire] {
      lassign $shape x_min y_min x_max y_max layer
      if {[$layer getName] ni $layers} {
        continue
      }
      for {set x [expr {$x_min / $step}]} {$x <= $x_max / $step && !$hit} {incr x} {
        for {set y [expr {$y_min / $step}]} {$y <= $y_max / $step && !$hit} {incr y} {
          if {![dict exists $buckets "$x $y"]} {
            continue
          }
          foreach area [dict get $buckets "$x $y"] {
            lassign $area a_x_min a_y_min a_x_max a_y_max
            if {$x_min < $a_x_max && $x_max > $a_x_min && $y_min < $a_y_max && $y_max > $a_y_min} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      dict set changed [$net getName] room
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  return $freed
}

# time of each step, for the stage's last line
set step_seconds [dict create snapshot 0 global_route 0 detailed_route 0 compare 0]
proc add_time {step start} {
  dict incr ::step_seconds $step [expr {[clock seconds] - $start}]
}

# ECO_HOLD_WIRES = 0, for a repair that is part of the level's own layout rather than a change to
# a finished one, lets the router move other nets' wires where it needs room. The router's own
# checks then cover every shape it draws, which it skips between a changed net and a held one.
set eco_hold_wires [expr {[info exists ::env(ECO_HOLD_WIRES)] ? $::env(ECO_HOLD_WIRES) : 1}]

# routed database
set start [clock seconds]
set route_nets [snapshot $block]
write_wiring $route_nets $eco_dir/wiring_route.txt
add_time snapshot $start
utl::report "ECO: [dict size $route_nets] nets recorded in [expr {[clock seconds] - $start}] s"

# edits
remove_fillers
set route_cells {}
foreach inst [$block getInsts] {
  dict set route_cells [$inst getName] [cell_place $inst]
}
# The ECO's commands run in a procedure of their own, so that their variables stay apart from the
# driver's.
proc apply_eco {} {
  source $::env(ECO_SCRIPT)
}
set start [clock seconds]
global_route -start_incremental
add_time global_route $start
apply_eco

# legalise the new and changed cells alone
set eco_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $route_cells $name] || [dict get $route_cells $name] ne [cell_place $inst]} {
    lappend eco_cells $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO: [llength $eco_cells] new or changed cells: [join $eco_cells { }]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# global route of the changed nets
set changed {}
mark_changed $block $route_nets changed
set start [clock seconds]
global_route -end_incremental
add_time global_route $start

# detailed route, then antennas as in the flow's own detailed route
set_thread_count $::env(NUM_CORES)
if {$eco_hold_wires} {
  set start [clock seconds]
  set freed [free_low_wires $block $eco_cells 0.5 {M1 M2} changed]
  utl::report "ECO: $freed held nets with wires on M1 or M2 beside the new cells route again,\
    found in [expr {[clock seconds] - $start}] s"
}
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
route_changed $block changed $route_args $drc_report
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  mark_changed $block $route_nets changed
  route_changed $block changed $route_args $drc_report
  incr iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: the design has unrouted nets: [llength $unrouted] without a wire, [lrange $unrouted 0 9]"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Every net outside the changed set must keep its routing. Each is compared by its whole text;
# the report gives the CRC-32 of each changed net's routing before and after.
set start [clock seconds]
set eco_nets [snapshot $block]
write_wiring $eco_nets $eco_dir/wiring_eco.txt
set rows {}
set outside {}
set same 0
dict for {name record} $eco_nets {
  lassign $record pins wiring digest
  set reason [expr {[dict exists $changed $name] ? [dict get $changed $name] : "-"}]
  if {![dict exists $route_nets $name]} {
    lappend rows [list $name $reason - [format %08x $digest] routed]
    if {$reason eq "-"} {
      lappend outside $name
    }
    continue
  }
  lassign [dict get $route_nets $name] route_pins route_wiring route_digest
  set before [format %08x $route_digest]
  if {$wiring eq $route_wiring} {
    incr same
    if {$reason ne "-"} {
      lappend rows [list $name $reason $before [format %08x $digest] unchanged]
    }
  } elseif {$reason eq "-"} {
    lappend outside $name
    lappend rows [list $name outside $before [format %08x $digest] CHANGED]
  } else {
    lappend rows [list $name $reason $before [format %08x $digest] routed]
  }
}
dict for {name reason} $changed {
  if {$reason eq "removed"} {
    lappend rows [list $name removed [format %08x [lindex [dict get $route_nets $name] 2]] - -]
  }
}

set out [open $eco_dir/eco_nets.txt w]
puts $out "ECO $::env(DESIGN_NAME): [file tail $::env(ECO_SCRIPT)] on 5_route.odb"
puts $out "cells new or changed: [llength $eco_cells]"
puts $out "nets: [dict size $route_nets] before, [dict size $eco_nets] after"
foreach reason {new pins wire room removed access} {
  puts $out "changed set, $reason: [llength [lsearch -all [dict values $changed] $reason]]"
}
puts $out "nets outside the changed set whose routing changed: [llength $outside]"
puts $out "nets whose routing is identical, opcode for opcode: $same"
puts $out ""
puts $out [format "%-48s %-8s %-8s %-8s %s" net reason before after routing]
foreach row [lsort -index 0 $rows] {
  puts $out [format "%-48s %-8s %-8s %-8s %s" {*}$row]
}
close $out

if {$outside ne "" && !$eco_hold_wires} {
  utl::report "ECO: [llength $outside] nets outside the changed set were moved by the router"
} elseif {$outside ne ""} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: [llength $outside] nets outside the changed set changed their routing:\
    [lrange $outside 0 9]"
}
add_time compare $start
set others [expr {$outside eq "" ? "none other" : "[llength $outside] other nets moved by the router"}]
utl::report "ECO: [dict size $changed] nets changed, $same identical, $others,\
  compared in [dict get $step_seconds compare] s"
utl::report "ECO: seconds in snapshot [dict get $step_seconds snapshot], global route\
  [dict get $step_seconds global_route], detailed route [dict get $step_seconds detailed_route],\
  compare [dict get $step_seconds compare]"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
