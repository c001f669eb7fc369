# Port budgets and clock latencies of a routed level at one corner, as sign-off reads its constraints,
# written out as plain numbers for the level above. Environment: HANDOFF_LIBS, HANDOFF_DB,
# HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_CORNER, HANDOFF_OUT.

foreach name {HANDOFF_LIBS HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    error "no file $file"
  }
}

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# port delays as the constraints set them
# Every set_input_delay and set_output_delay ends in one call per pin, which is kept here.
proc keep_delay {direction pin rise_fall clock clock_edge reference source network min_max add delay} {
  set clock_name [expr {$clock eq "NULL" ? "" : [sta::get_name $clock]}]
  set reference_name [expr {$reference eq "NULL" ? "" : [sta::get_full_name $reference]}]
  foreach side {min max} {
    if {$min_max in [list $side min_max all]} {
      dict set ::port_delays $direction [sta::get_full_name $pin] $side \
        [list $clock_name $clock_edge $reference_name [sta::time_sta_ui $delay]]
    }
  }
}
set port_delays {}
foreach {command direction} {set_input_delay_cmd input set_output_delay_cmd output} {
  rename ::sta::$command ::sta::kept_$command
  proc ::sta::$command {args} [string map [list DIRECTION $direction COMMAND $command] {
    ::keep_delay DIRECTION {*}$args
    ::sta::kept_COMMAND {*}$args
  }]
}

set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {![dict size $port_delays]} {
  error "$::env(HANDOFF_SDC) sets no port delay"
}

# output
set block [ord::get_db_block]
set level [$block getName]
set lines {}
lappend lines "# $level port budgets at the $::env(HANDOFF_CORNER) corner, with ideal clocks (ps)"
lappend lines "# Written by flow/scripts/handoff_constraints.tcl from $::env(HANDOFF_DB), $::env(HANDOFF_SPEF)"
lappend lines "# and $::env(HANDOFF_SDC). A budget that counts from the mean clock arrival at the level's registers"
lappend lines "# sees that mean here as the clock's latency; a budget that counts from the clock pin has"
lappend lines "# -network_latency_included."

# clocks and their mean arrival
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean == 0} {
    error "$name reaches no register of $level with a propagated clock"
  }
  set waveform [lmap edge [$clock waveform] { format %.2f [sta::time_sta_ui $edge] }]
  lappend lines ""
  lappend lines "create_clock -name $name -period [format %.2f [get_property $clock period]]\
    -waveform {$waveform} \[get_ports [get_full_name [get_property $clock sources]]\]"
  lappend lines "set_clock_latency [format %.1f $mean] \[get_clocks $name\]"
}

# Ports with the same delay are listed together, and a bus whose every bit shares it by its name.
proc port_list {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      dict set buses $name {}
    }
  }
  set listed {}
  dict for {bus bits} $buses {
    if {[llength $bits] && [llength $bits] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      lappend listed "$bus\[*\]"
    } else {
      lappend listed {*}[expr {[llength $bits] ? $bits : [list $bus]}]
    }
  }
  return $listed
}

set groups {}
dict for {direction pins} $port_delays {
  dict for {pin sides} $pins {
    dict for {side delay} $sides {
      dict lappend groups [list $direction {*}$delay $side] $pin
    }
  }
}
set references {}
foreach key [lsort [dict keys $groups]] {
  lassign $key direction clock clock_edge reference delay side
  set words [list set_${direction}_delay]
  if {$clock ne ""} {
    lappend words -clock $clock
  }
  if {$clock_edge eq "fall"} {
    lappend words -clock_fall
  }
  if {$reference eq ""} {
    lappend words -network_latency_included
  } else {
    dict set references $clock $reference
  }
  lappend words -$side [format %.2f $delay] "\[get_ports {[join [port_list [dict get $groups $key]]]}\]"
  lappend body [join $words]
}
lappend lines ""
dict for {clock reference} $references {
  lappend lines "# $clock budgets count from the register nearest its mean arrival, $reference"
}
lappend lines {*}$body

set channel [open $::env(HANDOFF_OUT) w]
puts $channel [join $lines "\n"]
close $channel
utl::report "Wrote [dict size $groups] port delay groups of $level to $::env(HANDOFF_OUT)"
