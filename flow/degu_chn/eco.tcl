# Hold repair on the routed top
source flow/scripts/hold_repair.tcl

# Input slew on the routed top, on the same extracted parasitics. The top's edge nets run up to
# 110 um from one driver to the partitions' pins, and the placement estimate read them short: the
# first routed build had two buffer inputs on one such net at 320.5 and 320.3 ps at SS, over the
# cells' max_transition of 320 ps (sign-off electrical, slew/func/SS), and eight more pins within
# 10% of it. Each input over the limit less ROUTED_SLEW_MARGIN has its driver raised to the next
# drive of the same function and threshold voltage, up to three rounds, so that the cell stays in
# place and only its nets route again. A driver that cannot be raised (a partition's output, the
# largest size) is reported, and stops the stage only where its input is over the limit itself.
set routed_slew_margin 10
set slew_limit 320.0
set slew_bound [expr {$slew_limit * (1.0 - $routed_slew_margin / 100.0)}]

proc slew_drive {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_([A-Z]+)$} $name -> base whole frac f vt]} {
    return {}
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($frac eq "" ? 0 : double("0.$frac"))}]
  return [list $base $drive $vt]
}

proc slew_allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# the next drive up of a master, or "" when there is none
proc slew_next_master {name} {
  lassign [slew_drive $name] base drive vt
  if {$base eq ""} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_${vt}] {
    set cell_name [get_name $cell]
    lassign [slew_drive $cell_name] cell_base cell_drive cell_vt
    if {$cell_base ne $base || $cell_vt ne $vt || ![slew_allowed $cell_name]} {
      continue
    }
    if {$cell_drive > $drive && $cell_drive < $best_drive} {
      set best $cell_name
      set best_drive $cell_drive
    }
  }
  return $best
}

proc slew_over {bound} {
  set over {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew > $bound} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

set slew_sized {}
for {set round 1} {$round <= 3} {incr round} {
  set over [slew_over $slew_bound]
  utl::report [format "Slew round %d: %d inputs over %.0f ps" $round [llength $over] $slew_bound]
  if {[llength $over] == 0} {
    break
  }
  # each driver with the count of its inputs over the bound and the worst of them
  set drivers {}
  foreach item $over {
    lassign $item pin_name slew
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "slew repair: $pin_name ([format %.1f $slew] ps) has no single driving cell pin"
    }
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    set inputs 1
    if {[dict exists $drivers $inst_name]} {
      lassign [dict get $drivers $inst_name] inputs worst_pin worst_slew
      incr inputs
      if {$slew <= $worst_slew} {
        set pin_name $worst_pin
        set slew $worst_slew
      }
    }
    dict set drivers $inst_name [list $inputs $pin_name $slew]
  }
  set raised 0
  dict for {inst_name worst} $drivers {
    lassign $worst inputs pin_name slew
    set why "$pin_name [format %.1f $slew] ps"
    if {$inputs > 1} {
      append why [format ", the worst of %d inputs over %.0f ps" $inputs $slew_bound]
    }
    set master [get_property [get_cells $inst_name] ref_name]
    set next [slew_next_master $master]
    if {$next eq ""} {
      if {[format %.1f $slew] > $slew_limit} {
        error "slew repair: $inst_name ($master) has no larger drive, for $why"
      }
      utl::report "Slew: $inst_name ($master) cannot be raised, for $why (under the limit)"
      continue
    }
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$next] 0]
    utl::report "Slew: $inst_name $master -> $next for $why"
    lappend slew_sized $inst_name
    incr raised
  }
  if {$raised == 0} {
    break
  }
}
if {[llength [slew_over $slew_limit]] > 0} {
  error "slew repair: inputs still over the limit of [format %.0f $slew_limit] ps"
}
utl::report "Slew repair on the routed level: [llength [lsort -unique $slew_sized]] drivers raised"

hold_report "after slew repair"
