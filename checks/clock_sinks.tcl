# Clock sinks of a loaded design and the arrival of each one's active edge, shared by
# checks/clock_tree.tcl and flow/scripts/clock_report.tcl

# edge of a register or macro clock pin that launches its outputs, or "" for none
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# A spare flop is no sink while its clock pin is open or still on its cluster's tie net
# (SPARE_PREFIXNN_low, driven by the cluster's TIELO). A metal-only change that puts a spare flop
# on a clock net makes it a sink like any other register.
proc spare_tied {pin} {
  set prefix $::env(SPARE_PREFIX)
  if {![string match $prefix* [lindex [split [get_full_name $pin] /] end-1]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 1
  }
  if {![regexp {^(.*\D)\d+_low$} [lindex [split [get_full_name $net] /] end] -> head] || $head ne $prefix} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  set tie [get_cells -of_objects $drivers]
  expr {[string match $prefix* [lindex [split [get_full_name $tie] /] end]]
        && [string match TIELO* [get_property $tie ref_name]]}
}

# Fills the caller's array (CLOCK,PIN) with the late arrival in seconds of the active edge at every
# register and macro clock pin, less the clock's own edge time, and returns {count unclocked}: the
# pins that some propagated clock reaches and the names of those that none does. Tied spare flops
# are no sinks.
proc clock_sinks {arrival_name} {
  upvar $arrival_name arrival
  sta::worst_slack_cmd max
  set unclocked {}
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[spare_tied $pin]} continue
    set edge [active_edge $pin]
    set found 0
    if {$edge ne ""} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {![info exists arrival($clock,$name)] || $time > $arrival($clock,$name)} {
          set arrival($clock,$name) $time
        }
        set found 1
      }
      $paths finish
    }
    if {$found} {
      incr sinks
    } else {
      lappend unclocked $name
    }
  }
  return [list $sinks $unclocked]
}

# Sorts the sinks into the caller's array (CLOCK,SCOPE) of {ps pin} lists. The scope is the
# partition copy that holds the sink or the level itself, and "partitions" and "all" gather them.
proc sink_groups {arrival_name group_name level} {
  upvar $arrival_name arrival $group_name group
  foreach key [array names arrival] {
    lassign [split $key ,] clock name
    set entry [list [sta::time_sta_ui $arrival($key)] $name]
    set scope $level
    regexp {^(u_part\d+)/} $name -> scope
    lappend group($clock,$scope) $entry
    lappend group($clock,all) $entry
    if {$scope ne $level} {
      lappend group($clock,partitions) $entry
    }
  }
}
