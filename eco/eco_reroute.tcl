# Second routing stage of the top ECO: the nets of the checker's markers between changed and held
# nets, routed again in a session of their own
#
# Reads the ECO stage's database (5_route.odb here) and its lists in ECO_DIR: changed_nets.txt (the
# changed set) and marker_nets.txt (the nets of the markers that eco/eco_route.tcl found between a
# changed and a held net). Those nets lose their wires and are routed again with every other net
# held, as in the ECO stage; the guides of a held net are those of its own route. In the ECO
# stage's session a second detailed route of these nets stopped on DRT-0218, while this session's
# router starts from the database. Every other net must keep its routing, which is compared as in
# the ECO stage, and the checker then reads the written database again in fresh sessions; markers
# between changed and held nets that remain are listed as warnings and left to sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

proc read_lines {file_name} {
  set in [open $file_name]
  set lines [split [string trim [read $in]] \n]
  close $in
  return [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
}

set changed {}
foreach line [read_lines $eco_dir/changed_nets.txt] {
  dict set changed {*}$line
}
set marker_nets [read_lines $eco_dir/marker_nets.txt]
if {[dict size $changed] == 0} {
  error "ECO reroute: $eco_dir/changed_nets.txt names no net"
}
utl::report "ECO reroute: [dict size $changed] nets in the ECO's changed set, [llength $marker_nets] in\
  its checker's markers"

set start [clock seconds]
set before [snapshot $block]
add_time snapshot $start

set round {}
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "ECO reroute: $name is no signal net of the database"
  }
  dict set round $name [expr {[dict exists $changed $name] ? [dict get $changed $name] : "drc"}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[dict size $round] > 0} {
  set_thread_count $::env(NUM_CORES)
  route_changed $block round [list -output_drc $::env(REPORTS_DIR)/5_5_eco_reroute_drc.rpt -verbose 1]
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_reroute_antennas.log]} {
  error "ECO reroute: antenna violations on the rerouted nets"
}
if {![design_is_routed]} {
  error "ECO reroute: the design has unrouted nets"
}

# Every net outside this stage's set keeps its pins and its routing, opcode for opcode.
set start [clock seconds]
set after [snapshot $block]
add_time compare $start
set outside {}
set rows {}
dict for {name record} $after {
  lassign $record pins wiring digest
  if {![dict exists $before $name]} {
    lappend outside $name
    continue
  }
  lassign [dict get $before $name] before_pins before_wiring before_digest
  if {$pins ne $before_pins || ($wiring ne $before_wiring && ![dict exists $round $name])} {
    lappend outside $name
  } elseif {[dict exists $round $name]} {
    set state [expr {$wiring eq $before_wiring ? "unchanged" : "routed"}]
    lappend rows [format "%-48s %-8s %08x %08x %s" $name [dict get $round $name] $before_digest $digest $state]
  }
}
if {[dict size $after] != [dict size $before]} {
  lappend outside "([dict size $before] nets before, [dict size $after] after)"
}
set out [open $eco_dir/reroute_nets.txt w]
puts $out "ECO reroute $::env(DESIGN_NAME): [llength $marker_nets] nets of the checker's markers routed again"
puts $out "nets outside them whose pins or routing changed: [llength $outside]"
puts $out ""
puts $out [format "%-48s %-8s %-8s %-8s %s" net reason before after routing]
foreach row [lsort $rows] {
  puts $out $row
}
close $out
if {$outside ne ""} {
  error "ECO reroute: [llength $outside] nets outside the rerouted set changed: [lrange $outside 0 9]"
}

# the checker again, on the database as this stage writes it
dict for {name reason} $round {
  dict set changed $name $reason
}
set pairs 0
foreach marker [check_routed $block reroute] {
  lassign $marker rule names
  set touched [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
  set held [lmap name $names {expr {[dict exists $changed $name] ? [continue] : $name}}]
  if {$touched eq "" || $held eq ""} {
    utl::report "ECO reroute: checker, listed: $rule on [join $names { }]"
    continue
  }
  incr pairs
  utl::warn FLW 2 "ECO reroute: checker: $rule between changed [join $touched { }] and held [join $held { }]"
}
utl::report "ECO reroute: [dict size $round] nets routed again, none other changed; checker: $pairs markers\
  between changed and held nets"
utl::report "ECO reroute: seconds in snapshot [dict get $step_seconds snapshot], detailed route\
  [dict get $step_seconds detailed_route], check [dict get $step_seconds check], compare\
  [dict get $step_seconds compare]"
write_db $::env(RESULTS_DIR)/5_5_eco_reroute.odb
