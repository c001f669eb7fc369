# ECO on a level's routed database: the edits of ECO_SCRIPT, then routing of the touched nets alone
#
# A copy of flow/scripts/eco.tcl, whose held nets and comparison it keeps. On the top, the new cells
# of a functional ECO sit under held wires that the router cannot move, and it kept shorts against
# them through its stubborn passes. Here the held nets with low shapes over new cells are routed
# again from global routing on, and a pass that still ends with violations names the held nets in
# them, which are routed again as the stock driver does for a pin without access. The first pass
# is limited to ECO_FIRST_ITERATIONS iterations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]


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

# Held nets with M1 or M2 shapes over a new or changed cell join the changed set before global
# routing, so that they get new guides. Held there, their wires left the router shorts that its
# stubborn passes did not clear, and their own guides stopped it (DRT-0218) once they were routed
# again after a pass. A pin taken off and put back marks each such net for the incremental global
# route.
set cells {}
foreach name $eco_cells {
  set box [[$block findInst $name] getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach cell $cells {
  lassign $cell x_min y_min x_max y_max
  for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
    for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
      dict lappend bins $x,$y $cell
    }
  }
}
set near 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set low 0
  foreach shape [wire_shapes $wire] {
    lassign $shape x_min y_min x_max y_max layer
    if {[$layer getName] ni {M1 M2}} {
      continue
    }
    for {set x [expr {$x_min / $bin}]} {!$low && $x <= $x_max / $bin} {incr x} {
      for {set y [expr {$y_min / $bin}]} {!$low && $y <= $y_max / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach cell [dict get $bins $x,$y] {
          lassign $cell cell_x_min cell_y_min cell_x_max cell_y_max
          if {$x_min < $cell_x_max && $x_max > $cell_x_min && $y_min < $cell_y_max && $y_max > $cell_y_min} {
            set low 1
            break
          }
        }
      }
    }
    if {$low} {
      break
    }
  }
  if {!$low} {
    continue
  }
  dict set changed [$net getName] near
  odb::dbWire_destroy $wire
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr near
}
utl::report "ECO: $near held nets over the new and changed cells routed again"
set start [clock seconds]
global_route -end_incremental
add_time global_route $start

# detailed route, then antennas as in the flow's own detailed route
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
route_changed $block changed $route_args
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  mark_changed $block $route_nets changed
  route_changed $block changed $route_args
  incr iterations
}

# While it routes, the router sees the held nets as special wires and checks no corner spacing
# against them: a first build of the top ECO left 11 Corner Spacing markers between rerouted nets
# and held ones, which the router's checker finds on the released layout. The checker run in the
# routing session itself missed them (a second build's check there gave 73 markers, none with a
# held net, where sign-off then found 12 between changed and held nets), while the same checker
# on a fresh read of the written database shows them. So the routed block is written and checked
# by eco/check_routing.tcl in sessions of their own, one for each GCell grid of ECO_CHECK_GRIDS
# side by side, since the checker gives some markers or not as its grid falls.
# Markers between a changed and a held net are listed as warnings, and their nets written to
# marker_nets.txt, with the changed set in changed_nets.txt, for eco/eco_reroute.tcl. That stage
# routes them again in a session of its own: in this session, after its first detailed route, a
# second route of those nets stopped twice on DRT-0218 (pins of five held nets not covered by
# guides, whether their own or new ones from an incremental global route), while a fresh session
# routed the same 26 nets to no violation. Markers on one net alone, or on held nets alone, are
# listed only: the router's own count had none, and sign-off passed such markers in 1.0.
set markers [check_routed $block 1]
set marker_nets {}
set pairs 0
foreach marker $markers {
  lassign $marker rule names
  set touched [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
  set held [lmap name $names {expr {[dict exists $changed $name] ? [continue] : $name}}]
  if {$touched eq "" || $held eq ""} {
    utl::report "ECO: checker, listed: $rule on [join $names { }]"
    continue
  }
  incr pairs
  utl::warn FLW 1 "ECO: checker: $rule between changed [join $touched { }] and held [join $held { }]"
  foreach name $names {
    dict set marker_nets $name 1
  }
}
utl::report "ECO: checker: [llength $markers] markers, $pairs between changed and held nets"
# for eco/eco_reroute.tcl: the changed set, and the nets of the markers between changed and held nets
set out [open $eco_dir/changed_nets.txt w]
dict for {name reason} $changed {
  puts $out "$name $reason"
}
close $out
set out [open $eco_dir/marker_nets.txt w]
foreach name [lsort [dict keys $marker_nets]] {
  puts $out $name
}
close $out

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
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
foreach reason {new pins removed near access drc} {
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

if {$outside ne ""} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: [llength $outside] nets outside the changed set changed their routing:\
    [lrange $outside 0 9]"
}
add_time compare $start
utl::report "ECO: [dict size $changed] nets changed, $same identical, none other,\
  compared in [dict get $step_seconds compare] s"
utl::report "ECO: seconds in snapshot [dict get $step_seconds snapshot], global route\
  [dict get $step_seconds global_route], detailed route [dict get $step_seconds detailed_route],\
  check [dict get $step_seconds check], compare [dict get $step_seconds compare]"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
