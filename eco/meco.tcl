# Metal-only change of a routed level: the edits of ECO_EDITS, with spare cells and wires alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
source $::env(ECO_EDITS)

# routing layers of the changed nets, for global and detailed routing: M2 to M5, so that M6 and
# above keep every shape
set layer_bottom M2
set layer_top M5

# start: every net's pins and wiring, every cell's master, place and orientation
set start [clock seconds]
set route_nets [snapshot $block]
write_wiring $route_nets $eco_dir/wiring_route.txt
set route_cells {}
foreach inst [$block getInsts] {
  dict set route_cells [$inst getName] "[cell_place $inst] [$inst getPlacementStatus]"
}
add_time snapshot $start

# shapes per layer of every net before the edit, to name the layers that the change touches
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape x_min y_min x_max y_max layer command via
    if {$command eq ""} {
      dict set layers [$layer getName] 1
    } else {
      foreach box [$via getBoxes] {
        set cut [$box getTechLayer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
          dict set layers [$cut getName] 1
        }
      }
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}
set route_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set route_layers [$net getName] [wire_layers $net]
  }
}

# edits
set_routing_layers -signal $layer_bottom-$layer_top
global_route -start_incremental
set spares_used {}
foreach {cell pin net_name} $edits {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "ECO: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $cell has no pin $pin"
  }
  if {[string match $::env(SPARE_PREFIX)* $cell]} {
    dict set spares_used $cell [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match meco_* $net_name]} {
      error "ECO: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
}
foreach {cell dont_touch} $spares_used {
  [$block findInst $cell] setDoNotTouch $dont_touch
}

# Every new net needs exactly one driver and a load. A used spare keeps its unused inputs on its
# tie. No cell was added, removed, moved or resized.
foreach net [$block getNets] {
  if {![string match meco_* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "ECO: [$net getName] has $drivers drivers and $loads loads"
  }
}
foreach cell [dict keys $spares_used] {
  foreach iterm [[$block findInst $cell] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: $cell/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $route_cells $name]
      || [dict get $route_cells $name] ne "[cell_place $inst] [$inst getPlacementStatus]"} {
    error "ECO: cell $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $route_cells]} {
  error "ECO: the cell count changed"
}
utl::report "ECO: [llength [dict keys $spares_used]] spare cells used: [join [lsort [dict keys $spares_used]] { }]"

# global route of the changed nets, then detailed route with every other wire held
set changed {}
mark_changed $block $route_nets changed
set start [clock seconds]
global_route -end_incremental
add_time global_route $start
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -verbose 1 -output_drc $drc_report]
route_changed $block changed $route_args

# The antenna repair inserts diodes, which a metal-only change cannot take, so a violation stops
# the stage.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
  error "ECO: antenna violations on the changed nets, see 5_4_eco_antennas.log"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: the design has unrouted nets"
}

# the router's checker in a fresh session, on the whole die
set markers [check_routed $block 1]
if {$markers ne ""} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: the checker found [llength $markers] markers: [lrange $markers 0 9]"
}

# Every net outside the changed set keeps its routing, opcode for opcode.
set start [clock seconds]
set eco_nets [snapshot $block]
write_wiring $eco_nets $eco_dir/wiring_eco.txt
set outside {}
set same 0
set layers {}
set rows {}
dict for {name record} $eco_nets {
  lassign $record pins wiring digest
  if {[dict exists $changed $name]} {
    set before [expr {[dict exists $route_nets $name] ? [format %08x [lindex [dict get $route_nets $name] 2]] : "-"}]
    set old_layers [expr {[dict exists $route_layers $name] ? [dict get $route_layers $name] : {}}]
    set new_layers [wire_layers [$block findNet $name]]
    foreach layer [concat $old_layers $new_layers] {
      dict set layers $layer 1
    }
    lappend rows [list $name [dict get $changed $name] $before [format %08x $digest] \
      [join [lsort $old_layers] ,] [join [lsort $new_layers] ,]]
  } elseif {![dict exists $route_nets $name] || $wiring ne [lindex [dict get $route_nets $name] 1]} {
    lappend outside $name
  } else {
    incr same
  }
}
if {$outside ne ""} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "ECO: [llength $outside] nets outside the changed set changed their routing: [lrange $outside 0 9]"
}
add_time compare $start

set tech_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend tech_layers [$layer getName]
  }
}
set touched [lsort [dict keys $layers]]
set untouched {}
foreach layer $tech_layers {
  if {$layer ni $touched} {
    lappend untouched $layer
  }
}
set out [open $eco_dir/eco_nets.txt w]
puts $out $eco_title
puts $out "spare cells used: [llength [dict keys $spares_used]], [join [lsort [dict keys $spares_used]] { }]"
puts $out "nets changed: [dict size $changed], identical: $same, other: 0"
puts $out "layers with changed shapes: [join $touched { }]"
puts $out "layers unchanged: [join $untouched { }]"
puts $out ""
puts $out [format "%-32s %-6s %-8s %-8s %-28s %s" net reason before after "layers before" "layers after"]
foreach row [lsort -index 0 $rows] {
  puts $out [format "%-32s %-6s %-8s %-8s %-28s %s" {*}$row]
}
close $out
utl::report "ECO: [dict size $changed] nets changed, $same identical, none other; layers changed:\
  [join $touched { }]"
utl::report "ECO: seconds in snapshot [dict get $step_seconds snapshot], global route\
  [dict get $step_seconds global_route], detailed route [dict get $step_seconds detailed_route],\
  check [dict get $step_seconds check], compare [dict get $step_seconds compare]"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
