# Second routing stage of the top ECO: the nets of the checker's markers between changed and held
# nets, routed again in a session of their own
#
# Reads the ECO stage's database (5_route.odb here) and its lists in ECO_DIR: changed_nets.txt (the
# changed set) and marker_nets.txt (the nets of the markers that eco/eco_route.tcl found between a
# changed and a held net). Those nets lose their wires and are routed again with every other net
# held, as in the ECO stage; the guides of a held net are those of its own route. In the ECO
# stage's session a second detailed route of these nets stopped on DRT-0218, while this session's
# router starts from the database. Every other net must keep its routing, which is compared as in
# the ECO stage, and the checker then reads the written database again in fresh sessions.
#
# The stage runs in rounds, ECO_REROUTE_ROUND 1, 2, ..., each in a session of its own on the
# database of the round before: in build w31, the first round's 22 nets came out clean, but two of
# them then met held nets (3 markers). Round N > 1 reads changed_nets_reroute(N-1).txt and
# marker_nets_reroute(N-1).txt, and each round writes its own pair, with its report in
# reroute_nets_N.txt; the make rule stops when a round leaves no marker between changed and held
# nets, or after its last round, whose markers are listed as warnings and left to sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set round_no $::env(ECO_REROUTE_ROUND)
if {![string is integer -strict $round_no] || $round_no < 1} {
  error "ECO reroute: ECO_REROUTE_ROUND is no round number: $round_no"
}
set suffix [expr {$round_no == 1 ? "" : "_reroute[expr {$round_no - 1}]"}]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

proc read_lines {file_name} {
  set in [open $file_name]
  set lines [split [string trim [read $in]] \n]
  close $in
  return [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
}

set changed {}
foreach line [read_lines $eco_dir/changed_nets$suffix.txt] {
  dict set changed {*}$line
}
set marker_nets [read_lines $eco_dir/marker_nets$suffix.txt]
if {[dict size $changed] == 0} {
  error "ECO reroute: $eco_dir/changed_nets$suffix.txt names no net"
}
utl::report "ECO reroute: round $round_no, [dict size $changed] nets in the ECO's changed set,\
  [llength $marker_nets] in the checker's markers"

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
  route_changed $block round [list -output_drc $::env(REPORTS_DIR)/5_5_eco_reroute_${round_no}_drc.rpt \
    -verbose 1]
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_reroute_${round_no}_antennas.log]} {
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
set out [open $eco_dir/reroute_nets_$round_no.txt w]
puts $out "ECO reroute $::env(DESIGN_NAME), round $round_no: [llength $marker_nets] nets of the checker's\
  markers routed again"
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
set next_markers {}
foreach marker [check_routed $block reroute$round_no] {
  lassign $marker rule names
  set touched [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
  set held [lmap name $names {expr {[dict exists $changed $name] ? [continue] : $name}}]
  if {$touched eq "" || $held eq ""} {
    utl::report "ECO reroute: checker, listed: $rule on [join $names { }]"
    continue
  }
  incr pairs
  utl::warn FLW 2 "ECO reroute: round $round_no, checker: $rule between changed [join $touched { }] and held\
    [join $held { }]"
  foreach name $names {
    dict set next_markers $name 1
  }
}
# for the next round: the changed set with this round's nets, and the nets of the markers left
set out [open $eco_dir/changed_nets_reroute$round_no.txt w]
dict for {name reason} $changed {
  puts $out "$name $reason"
}
close $out
set out [open $eco_dir/marker_nets_reroute$round_no.txt w]
foreach name [lsort [dict keys $next_markers]] {
  puts $out $name
}
close $out
utl::report "ECO reroute: round $round_no, [dict size $round] nets routed again, none other changed; checker:\
  $pairs markers between changed and held nets"
utl::report "ECO reroute: seconds in snapshot [dict get $step_seconds snapshot], detailed route\
  [dict get $step_seconds detailed_route], check [dict get $step_seconds check], compare\
  [dict get $step_seconds compare]"
write_db $::env(RESULTS_DIR)/5_5_eco_reroute.odb
