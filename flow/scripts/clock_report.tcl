# Clock tree report of a routed level for hand-off, one corner a session (settings in checks/flat.mk)
# sta -no_splash -exit flow/scripts/clock_report.tcl, with CLOCK_REPORT_OUT naming the report

set flat_check clock_report
source checks/flat_load.tcl
source checks/clock_sinks.tcl

if {![info exists ::env(CLOCK_REPORT_OUT)] || $::env(CLOCK_REPORT_OUT) eq ""} {
  flat_fail "CLOCK_REPORT_OUT is not set"
}
set report_case [flat_setting CLOCK_REPORT_CASE ""]
if {$report_case ne ""} {
  source $report_case
}

# sinks
lassign [clock_sinks arrival] sinks unclocked
if {[llength $unclocked]} {
  flat_fail "[llength $unclocked] register or macro clock pins without an arrival, such as\
    [join [lrange $unclocked 0 4] {, }]"
}
sink_groups arrival group $flat_level

# tree
proc scope_of {name} {
  set scope $::flat_level
  regexp {^(u_part\d+)/} $name -> scope
  return $scope
}

# late arrival of the clock's rising edge at a pin inside the tree, in ps
proc rise_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    flat_fail "no $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

# the pins among outputs that drive a wire
proc driving {outputs} {
  set found {}
  foreach output $outputs {
    set wires [[lindex [$output vertices] 0] out_edge_iterator]
    set loaded [$wires has_next]
    $wires finish
    if {$loaded} {
      lappend found $output
    }
  }
  return $found
}

proc keep_worst {key value name} {
  upvar #0 tree tree
  if {![info exists tree($key)] || $value > [lindex $tree($key) 0]} {
    set tree($key) [list $value $name]
  }
}

# Walks the clock's nets from its pin through buffers, inverters and gates to the register and
# macro clock pins, counting stages and cells per scope. The first gate on a branch is its root gate.
proc walk {clock source} {
  upvar #0 tree tree roots roots
  set stack [list [list $source 0 {}]]
  set seen {}
  while {[llength $stack]} {
    lassign [lindex $stack end] driver stage root
    set stack [lreplace $stack end end]
    set driver_scope [scope_of [get_full_name $driver]]
    set wires [[lindex [$driver vertices] 0] out_edge_iterator]
    while {[$wires has_next]} {
      set wire [$wires next]
      if {[$wire role] ne "wire"} continue
      set load [$wire to_pin]
      set name [get_full_name $load]
      set scope [scope_of $name]
      set vertex [lindex [$load vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      keep_worst $clock,$scope,slew $slew $name
      if {$scope ne $driver_scope && $scope ne $::flat_level} {
        lappend tree($clock,$scope,entry) [rise_arrival $load $clock]
      }

      set sink 0
      set checked 0
      set outputs {}
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          set sink 1
        } elseif {$role eq "combinational" && ![$edge is_disabled_constant]} {
          lappend outputs [$edge to_pin]
        } elseif {$role in {setup hold}} {
          set checked 1
        }
      }
      $edges finish

      if {$sink} {
        lappend tree($clock,$scope,stages) $stage
        lappend tree($clock,all,stages) $stage
        dict incr roots($clock) [expr {$root eq "" ? "-" : $root}]
      } elseif {[llength [driving $outputs]]} {
        set instance [$load instance]
        set cell [$instance liberty_cell]
        if {[$cell is_buffer]} {
          set kind buffers
        } elseif {[$cell is_inverter]} {
          set kind inverters
        } else {
          set kind gates
        }
        dict incr tree($clock,$scope,cells) $kind
        set gate_root $root
        if {$kind eq "gates" && $root eq ""} {
          set gate_root [get_full_name $instance]
          lappend tree($clock,root_gates) [list $gate_root [$cell name] [expr {$stage + 1}] [rise_arrival $load $clock]]
        }
        foreach output [driving $outputs] {
          if {[dict exists $seen $output]} continue
          dict set seen $output 1
          lappend stack [list $output [expr {$stage + 1}] $gate_root]
        }
      } elseif {[llength $outputs]} {
        dict incr tree($clock,$scope,cells) dummies
      } elseif {$checked} {
        lappend tree($clock,checked) [list [rise_arrival $load $clock] $stage $name]
        dict incr roots($clock) [expr {$root eq "" ? "-" : $root}]
      } else {
        dict incr tree($clock,$scope,cells) others
        lappend tree($clock,others) $name
      }
    }
    $wires finish
  }
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_property $clock sources]
  if {[llength $source] != 1} {
    flat_fail "$name has [llength $source] source pins, not one"
  }
  walk $name [lindex $source 0]
  set walked [expr {[info exists tree($name,all,stages)] ? [llength $tree($name,all,stages)] : 0}]
  set timed [expr {[info exists group($name,all)] ? [llength $group($name,all)] : 0}]
  if {$walked == 0 || $timed == 0} {
    flat_fail "no $name sinks: $walked reached through the tree, $timed with an arrival"
  }
  if {$walked != $timed} {
    flat_fail "$name reaches $walked sinks through the tree but $timed sinks have its arrival"
  }
  lappend clocks $name
}

# report
set scopes [list $flat_level]
if {$flat_level eq "degu_chn"} {
  lappend scopes {*}[lmap copy $flat_copies { string cat u_part $copy }] partitions all
}
set corner_name [dict get {slow SS fast FF} $flat_corner]

set lines {}
lappend lines "== $flat_level clock trees, $flat_corner corner ($corner_name), $flat_mode mode, with the constraints' derates"
lappend lines "netlists [join $netlists { }]"
lappend lines "SPEF [join [lsort -unique $flat_views] { }]"
if {[flat_setting CLOCK_REPORT_VIEWS ""] eq "dev"} {
  lappend lines "These views are placement estimates of earlier databases, not the routed level."
}
lappend lines ""
lappend lines "insertion from the clock pin, the late arrival of each sink's active edge (ps)"
lappend lines [format "%-10s %-11s %6s %8s %8s %8s %8s" clock scope sinks min mean max skew]
foreach clock $clocks {
  set reached [llength [lsearch -all -glob [array names group $clock,*] $clock,u_part*]]
  foreach scope $scopes {
    if {![info exists group($clock,$scope)]} continue
    if {$scope eq "partitions" && $reached < 2} continue
    if {$scope eq "all" && [llength $group($clock,all)] == [llength $group($clock,[expr {$reached ? "partitions" : $flat_level}])]} continue
    set times [lmap entry $group($clock,$scope) { lindex $entry 0 }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-10s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scope [llength $times] \
      $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}

lappend lines ""
lappend lines "tree: stages from the clock pin to a sink, cells in the scope (dummies are the tree's dummy loads),"
lappend lines "worst slew at a tree or sink pin (ps)"
lappend lines [format "%-10s %-11s %8s %8s %10s %6s %8s %8s  %s" clock scope stages buffers inverters gates dummies slew at]
foreach clock $clocks {
  foreach scope $scopes {
    if {$scope in {partitions all} || ![info exists tree($clock,$scope,stages)]} continue
    set stages $tree($clock,$scope,stages)
    set cells [expr {[info exists tree($clock,$scope,cells)] ? $tree($clock,$scope,cells) : {}}]
    set counts [lmap kind {buffers inverters gates dummies} {
      expr {[dict exists $cells $kind] ? [dict get $cells $kind] : 0}
    }]
    lassign $tree($clock,$scope,slew) slew pin
    lappend lines [format "%-10s %-11s %8s %8d %10d %6d %8d %8.1f  %s" $clock $scope \
      "[tcl::mathfunc::min {*}$stages] to [tcl::mathfunc::max {*}$stages]" {*}$counts $slew $pin]
  }
}

lappend lines ""
lappend lines "clock pins with timing checks alone (SRAM write clocks), which are no sinks above (ps)"
lappend lines [format "%-10s %6s %8s %8s %8s  %s" clock pins min max stages latest]
foreach clock $clocks {
  if {![info exists tree($clock,checked)]} continue
  set ranked [lsort -real -index 0 $tree($clock,checked)]
  set stages [lmap entry $ranked { lindex $entry 1 }]
  lappend lines [format "%-10s %6d %8.1f %8.1f %8s  %s" $clock [llength $ranked] [lindex $ranked 0 0] \
    [lindex $ranked end 0] "[tcl::mathfunc::min {*}$stages] to [tcl::mathfunc::max {*}$stages]" [lindex $ranked end 2]]
}
foreach clock $clocks {
  if {[info exists tree($clock,others)]} {
    lappend lines "$clock also reaches [llength $tree($clock,others)] pins that are neither tree cells nor clock pins,\
      such as [join [lrange $tree($clock,others) 0 4] {, }]"
  }
}

if {$flat_level eq "degu_chn"} {
  lappend lines ""
  lappend lines "arrival at each partition's first tree pins, the top's share of the insertion (ps)"
  lappend lines [format "%-10s %-11s %8s %8s" clock scope min max]
  foreach clock $clocks {
    foreach copy $flat_copies {
      if {![info exists tree($clock,u_part$copy,entry)]} continue
      set times $tree($clock,u_part$copy,entry)
      lappend lines [format "%-10s %-11s %8.1f %8.1f" $clock u_part$copy [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
    }
  }
}

lappend lines ""
lappend lines "root gates, the first clock gate on each branch from the pin, with the late arrival at its clock pin"
lappend lines "and the clock pins below it (ps)"
lappend lines [format "%-10s %-20s %6s %8s %6s  %s" clock cell stage arrival pins gate]
foreach clock $clocks {
  set gates [expr {[info exists tree($clock,root_gates)] ? $tree($clock,root_gates) : {}}]
  foreach gate [lsort -index 0 $gates] {
    lassign $gate name cell stage time
    set count [expr {[dict exists $roots($clock) $name] ? [dict get $roots($clock) $name] : 0}]
    lappend lines [format "%-10s %-20s %6d %8.1f %6d  %s" $clock $cell $stage $time $count $name]
  }
  set ungated [expr {[dict exists $roots($clock) -] ? [dict get $roots($clock) -] : 0}]
  lappend lines [format "%-10s %-20s %6s %8s %6d  %s" $clock - - - $ungated "(no gate)"]
}

set channel [open $::env(CLOCK_REPORT_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "PASS $flat_run: [llength $clocks] clocks, $sinks sinks, written to $::env(CLOCK_REPORT_OUT)"
