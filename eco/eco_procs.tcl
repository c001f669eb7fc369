# Procedures of the top ECO's routing stages, sourced by eco/eco_route.tcl and eco/eco_reroute.tcl:
# the record of each net's pins and wiring, the held nets, routing of a set of nets with every other
# net held, and the router's checker on the written database in sessions of its own.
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

# Nets that are new, or whose pins changed or moved since the routed database, join the changed
# set and lose their wires.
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

# Held nets named in the router's violations, from its report. Clock nets stay held: their own
# guides, put back after a pass, stopped the router (DRT-0218) when a clock leaf net was routed
# again.
proc held_in_violations {block changed report} {
  set nets {}
  if {![file readable $report]} {
    return $nets
  }
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]
          || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet_* [$net getName]]
          || [$net getWire] eq "NULL"} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  close $in
  return [dict values $nets]
}

# Detailed routing on a routed block can stop with DRT-1231, a pin of a changed net without an
# access point, where held wires cover the pins of a new or moved cell. The untouched nets with
# wires over that cell lose their wires, are listed as rerouted for access, and the router runs
# again. A run that ends with violations against held wires does the same with the held nets that
# the violations name.
proc route_changed {block changed_name route_args} {
  upvar $changed_name changed
  set iterations [expr {min($::env(ECO_FIRST_ITERATIONS), $::env(DETAILED_ROUTE_END_ITERATION))}]
  for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    clear_access_points $block
    set held [hold_nets $block $changed]
    utl::report "ECO: routing [dict size $changed] nets, [expr {[llength $held] / 3}] held\
      in [expr {[clock seconds] - $start}] s, at most $iterations iterations"
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args -droute_end_iter $iterations} message]
    set log [utl::teeStringEnd]
    release_nets $held
    add_time detailed_route $start
    utl::report "ECO: detailed route [expr {[clock seconds] - $start}] s"
    set iterations $::env(DETAILED_ROUTE_END_ITERATION)
    if {!$failed} {
      set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $log] end]
      if {$violations eq ""} {
        error "ECO: detailed route reported no count of violations"
      }
      if {$violations == 0} {
        break
      }
      set nets [held_in_violations $block $changed [lindex $route_args [lsearch $route_args -output_drc]+1]]
      if {$nets eq "" || $attempt == 3} {
        error "ECO: detailed route left $violations violations"
      }
      foreach net $nets {
        dict set changed [$net getName] drc
        odb::dbWire_destroy [$net getWire]
        utl::report "ECO: [$net getName] is in a violation, routed again"
      }
      continue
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
}

# time of each step, for the stage's last line
set step_seconds [dict create snapshot 0 global_route 0 detailed_route 0 check 0 compare 0]
proc add_time {step start} {
  dict incr ::step_seconds $step [expr {[clock seconds] - $start}]
}

# The checker prints a net's name with or without the escapes that the database keeps before
# brackets.
proc db_net_name {block name} {
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return [$net getName]
    }
  }
  error "ECO: the checker names a net $name that the database does not hold"
}

proc read_markers {block report} {
  set markers {}
  set rule ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set rule $type
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {$rule eq ""} {
        error "ECO: $report gives sources before a violation type"
      }
      set names {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names [db_net_name $block $name]
        }
      }
      lappend markers [list $rule [lsort -unique $names]]
    }
  }
  close $in
  return $markers
}

proc check_routed {block round} {
  set start [clock seconds]
  set database $::env(RESULTS_DIR)/5_4_eco_check.odb
  write_db $database
  set die [$block getDieArea]
  set box "[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set commands {}
  set runs {}
  foreach grid $::env(ECO_CHECK_GRIDS) {
    set report $::env(REPORTS_DIR)/5_4_eco_check_${round}_$grid.rpt
    set log $::env(LOG_DIR)/5_4_eco_check_${round}_$grid.log
    file delete $report $log
    lappend commands "CHECK_DB='$database' CHECK_GRID=$grid CHECK_BOX='$box' CHECK_REPORT='$report'\
      openroad -no_splash -exit -threads $::env(NUM_CORES) '$::env(ECO_CHECK_SCRIPT)' >'$log' 2>&1 &"
    lappend runs $grid $report $log
  }
  if {[catch {exec bash -c "[join $commands \n]\nstatus=0; for job in \$(jobs -p); do wait \$job || status=1; done; exit \$status"} message]} {
    error "ECO: a checker session failed ($message), see $::env(LOG_DIR)/5_4_eco_check_${round}_*.log"
  }
  set markers {}
  foreach {grid report log} $runs {
    set text [read [set in [open $log]]][close $in]
    if {![string match "*ECO CHECK FINISHED*" $text]} {
      error "ECO: the checker on a $grid um grid did not finish, see $log"
    }
    set found {}
    if {[file exists $report]} {
      set found [read_markers $block $report]
    }
    utl::report "ECO: checker round $round, $grid um grid: [llength $found] markers"
    lappend markers {*}$found
  }
  add_time check $start
  file delete $database
  return [lsort -unique $markers]
}
