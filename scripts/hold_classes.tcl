# Hold buffers of one level at one stage, traced to the endpoints they delay, with each endpoint's
# fast-corner hold path. Environment: HOLD_LEVEL, HOLD_STAGE, HOLD_LIBS, HOLD_DB, HOLD_SDC, HOLD_OUT,
# HOLD_PARTITION_MASTERS, and either HOLD_SPEF or HOLD_ESTIMATE (placement or global_routing);
# HOLD_ECO_INPUT, the ECO stage's input database, where HOLD_DB is the ECO's result.
# Writes HOLD_OUT/STAGE_buffers.tsv, STAGE_endpoints.tsv and STAGE_meta.tsv; any missing input exits 1.

proc fail {message} {
  puts "FAIL hold_classes $::env(HOLD_LEVEL) $::env(HOLD_STAGE): $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

set level [setting HOLD_LEVEL]
set stage [setting HOLD_STAGE]
set out_dir [setting HOLD_OUT]
set partition_masters [setting HOLD_PARTITION_MASTERS]
set started [clock seconds]

# inputs
set libraries [setting HOLD_LIBS]
if {![llength $libraries]} {
  fail "HOLD_LIBS names no library"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
set database [setting HOLD_DB]
if {![file readable $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$database holds no block $level"
}

set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set estimate [expr {[info exists ::env(HOLD_ESTIMATE)] ? $::env(HOLD_ESTIMATE) : ""}]
if {($spef eq "") == ($estimate eq "")} {
  fail "set exactly one of HOLD_SPEF and HOLD_ESTIMATE"
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "no SPEF $spef"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
}

# The constraints count their port budgets from the built tree's mean arrival, as in the flow.
set sdc [setting HOLD_SDC]
if {![file readable $sdc]} {
  fail "no constraints $sdc"
}
# The hold uncertainty of each clock is kept as the constraints set it, since the timer gives it
# back with no path.
set hold_uncertainty [dict create]
rename sta::set_clock_uncertainty_clk sta::kept_uncertainty_clk
proc sta::set_clock_uncertainty_clk {clock side value} {
  if {$side in {min min_max}} {
    dict set ::hold_uncertainty [sta::get_name $clock] $value
  }
  sta::kept_uncertainty_clk $clock $side $value
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}

# The estimate repeats the flow's own: the clock nets on M5 after the tree, then the global
# route's wires at the global route stage.
if {$estimate ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  switch -- $estimate {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      if {[catch {estimate_parasitics -global_routing} message]} {
        fail "no global route in $database: $message"
      }
    }
    default {
      fail "unknown estimate $estimate"
    }
  }
  set parasitics "estimated ($estimate)"
}
sta::worst_slack_cmd min

# hold buffers
# The resizer names its hold buffers holdN, also in the routed repair of the ECO stage, and release
# 1.0's routed-database ECO named its own eco_hold_*.
set buffer_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(hold\d+|eco_hold_\S+)$} $name]} {
    lappend buffer_names $name
    set is_buffer($name) 1
  }
}
if {![llength $buffer_names]} {
  fail "no hold buffer (hold* or eco_hold*) in $database"
}

# forward trace
# Each buffer is followed through buffers and logic to the timing endpoints it feeds: inputs of
# registers, clock gates and macros, and output ports. A cone wider than 64 endpoints is cut.
# Endpoints are keyed by their timing name, which drops the database's escapes.
proc endpoint_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc classify {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[$master getName] in $::partition_masters ? "partition input" : "macro input"}]
  }
  if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
    return scan
  }
  if {$pin eq "D"} {
    return register
  }
  return other
}

proc trace {start} {
  set found {}
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] && [llength $found] < 64} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          dict set found [string map {\\ ""} [$bterm getName]] "output port"
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master getType] eq "BLOCK" || [$master isSequential]} {
          dict set found [endpoint_name $load] [classify $load]
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set endpoints [dict create]
set fed_by [dict create]
set buffer_rows {}
foreach name $buffer_names {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set found [trace $inst]
  if {![dict size $found]} {
    fail "hold buffer $name feeds no endpoint"
  }
  dict for {endpoint class} $found {
    dict set endpoints $endpoint $class
    dict lappend fed_by $endpoint $name
  }
  lappend buffer_rows [list $name [$master getName] [format %.4f $area] [dict keys $found]]
}

# Every scan input of the level is timed too, with or without a hold buffer, for the scan links.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    dict set endpoints [endpoint_name $si] scan
  }
}

# clock leaves
# The leaf is the cell that drives a register's clock pin. The launch arrival is the earliest
# arrival of the active edge at that pin, as the hold check takes it.
set clock_pin_of {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

proc leaf_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return "-"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return [get_full_name $port]
  }
  return "-"
}

proc early_arrival {pin} {
  set early ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*clock*" [$path tag]]} continue
      set time [$path arrival]
      if {$early eq "" || $time < $early} {
        set early $time
      }
    }
    $paths finish
  }
  return $early
}

# endpoint paths
set targets {}
dict for {endpoint class} $endpoints {
  if {$class eq "output port"} {
    lappend targets [get_ports $endpoint]
  } else {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      fail "endpoint $endpoint not in the timing graph"
    }
    lappend targets $pin
  }
}
set path_ends [find_timing_paths -path_delay min -to $targets -group_path_count [expr {[llength $targets] + 10}] \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9]
set worst_end [dict create]
foreach end $path_ends {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $worst_end $name] || [$end slack] < [[dict get $worst_end $name] slack]} {
    dict set worst_end $name $end
  }
}

set handle [open $out_dir/${stage}_endpoints.tsv w]
puts $handle [join {endpoint class pin_class fed_by slack_ps buffers_on_path buffer_delay_ps unbuffered_ps startpoint
  launch_leaf launch_ps capture_pin capture_leaf capture_ps skew_ps clock_ps uncertainty_ps data_ps hold_time_ps same_leaf} "\t"]
set unconstrained 0
dict for {endpoint class} $endpoints {
  set buffers [expr {[dict exists $fed_by $endpoint] ? [llength [dict get $fed_by $endpoint]] : 0}]
  if {![dict exists $worst_end $endpoint]} {
    incr unconstrained
    puts $handle [join [list $endpoint $class $class $buffers - 0 0 - - - - - - - - - - - - -] "\t"]
    continue
  }
  set end [dict get $worst_end $endpoint]
  set path [$end path]

  # hold buffers on the path and their cell delay
  set on_path 0
  set delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![sta::Pin_is_top_level_port $pin]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[info exists is_buffer($cell)] && [get_property $pin direction] eq "output" && $previous ne ""
          && [lindex $previous 0] eq $cell} {
        incr on_path
        set delay [expr {$delay + $arrival - [lindex $previous 1]}]
      }
      set previous [list $cell $arrival]
    } else {
      set previous ""
    }
  }

  # launch
  set start [[$path start_path] pin]
  if {[sta::Pin_is_top_level_port $start]} {
    set startpoint [get_full_name $start]
    set launch_leaf port
    set launch [ps [[$path start_path] arrival]]
  } else {
    set start_cell [get_full_name [$start instance]]
    set startpoint [get_full_name $start]
    if {[dict exists $clock_pin_of $start_cell]} {
      set clock_pin [dict get $clock_pin_of $start_cell]
      set launch_leaf [leaf_of $clock_pin]
      set early [early_arrival $clock_pin]
      set launch [expr {$early eq "" ? "-" : [ps $early]}]
    } else {
      set launch_leaf -
      set launch -
    }
  }

  # capture
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture_pin [get_full_name [$target pin]]
    set capture_leaf [expr {[sta::Pin_is_top_level_port [$target pin]] ? "port" : [leaf_of [$target pin]]}]
    set early [early_arrival [$target pin]]
    set capture [expr {$early eq "" ? "-" : [ps $early]}]
  } else {
    set capture_pin -
    set capture_leaf -
    set capture -
  }

  # The skew compares both clock pins at their early arrival. The check takes the capture clock
  # late and gives back the common path (clock_ps), then adds the uncertainty.
  set skew [expr {$launch ne "-" && $capture ne "-" ? [format %.2f [expr {$capture - $launch}]] : "-"}]
  set clock_term -
  set data -
  set uncertainty 0.0
  if {$target ne "NULL" && $target ne "" && [dict exists $hold_uncertainty [sta::get_name [$end target_clk]]]} {
    set uncertainty [sta::time_sta_ui [dict get $hold_uncertainty [sta::get_name [$end target_clk]]]]
  }
  if {$launch ne "-"} {
    set clock_term [format %.2f [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end margin]]
      - $uncertainty - $launch}]]
    set data [format %.2f [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch - $delay}]]
  }
  set slack [get_property $end slack]
  set same [expr {$launch_leaf ni {- port} && $launch_leaf eq $capture_leaf}]
  set path_class [expr {$launch_leaf eq "port" ? "input port" : $class}]
  puts $handle [join [list $endpoint $path_class $class $buffers [format %.2f $slack] $on_path [format %.2f $delay] \
    [format %.2f [expr {$slack - $delay}]] $startpoint $launch_leaf $launch $capture_pin $capture_leaf $capture \
    $skew $clock_term [format %.2f $uncertainty] $data [ps [$end margin]] $same] "\t"]
}
close $handle

set handle [open $out_dir/${stage}_buffers.tsv w]
puts $handle [join {buffer master area_um2 endpoints} "\t"]
foreach row $buffer_rows {
  lassign $row name master area found
  puts $handle [join [list $name $master $area [join $found ,]] "\t"]
}
close $handle

# Hold buffers that the ECO stage added are those that its input, the routed database, lacks. The
# names tell nothing here, since release 1.0's ECO named its buffers eco_hold_* and the routed
# repair of 1.2 takes the resizer's holdN, as the repair before routing does.
set eco_added -
if {[info exists ::env(HOLD_ECO_INPUT)]} {
  set eco_input $::env(HOLD_ECO_INPUT)
  if {![file readable $eco_input]} {
    fail "no ECO input database $eco_input"
  }
  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db $eco_input
  set input_block [[$input_db getChip] getBlock]
  if {$input_block eq "NULL" || [$input_block getName] ne $level} {
    fail "$eco_input holds no block $level"
  }
  set eco_added 0
  foreach name $buffer_names {
    if {[$input_block findInst $name] eq "NULL"} {
      incr eco_added
    }
  }
  odb::dbDatabase_destroy $input_db
}

# summary of the reading
set handle [open $out_dir/${stage}_meta.tsv w]
foreach {key value} [list level $level stage $stage database $database parasitics $parasitics constraints $sdc \
    hold_buffers [llength $buffer_names] eco_added_buffers $eco_added endpoints [dict size $endpoints] \
    unconstrained_endpoints $unconstrained worst_hold_ps [ps [sta::worst_slack_cmd min]] \
    seconds [expr {[clock seconds] - $started}]] {
  puts $handle "$key\t$value"
}
close $handle
puts "hold_classes $level $stage: [llength $buffer_names] hold buffers, [dict size $endpoints] endpoints,\
  worst hold [ps [sta::worst_slack_cmd min]] ps, $parasitics, [expr {[clock seconds] - $started}] s"
