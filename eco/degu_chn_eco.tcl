# Release 1.1 register port ECO on release 1.0's routed top
#
# Sourced by the ECO stage's driver, which then legalizes the new cells with every other cell
# locked, routes the changed nets alone and compares every other net with 1.0's. The changed cones
# come from eco/cones.py (ECO_CONES): cone_removed names the registers that the patch removes,
# cone_registers the new ones ({name master clock}), cone_gates the new gates ({number master
# output {pin source ...}}) and cone_targets the endpoints that take a new source ({instance pin
# source}, an output port with no pin). A source is {new number}, {pin instance pin} or
# {port name}.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The database keeps a netlist's brackets inside a name escaped.
proc find_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Leaf nets of the clock tree below a net: nets of the tree that reach a clock pin
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[$iterm isClocked]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[output_of $inst] getNet] ne "NULL"} {
        lappend pending [[output_of $inst] getNet]
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net of a cone source. An input port is read after its input buffer, as the layout reads it.
proc source_net {block source} {
  lassign $source kind name pin
  switch $kind {
    new {
      return [$block findNet eco_cone_net_$name]
    }
    pin {
      set inst [find_inst $block $name]
      if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "ECO: no net on $name/$pin"
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[output_of $buffer] getNet]
      }
      return $net
    }
  }
  error "ECO: cone source $source not handled"
}

# The pin that takes an endpoint's new source: the endpoint's own pin, or the input of the buffers
# (hold and port buffers) that stand between it and its logic and drive nothing else.
proc endpoint_pin {block name pin} {
  if {$pin ne ""} {
    set iterm [[find_inst $block $name] findITerm $pin]
  } else {
    set bterm [$block findBTerm $name]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      error "ECO: output port $name has no port buffer"
    }
    set iterm [input_of [$driver getInst]]
  }
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $iterm
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads_of $net]] != 1
        || [llength [$net getBTerms]] != 0} {
      return $iterm
    }
    set iterm [input_of [$driver getInst]]
  }
}

# Whether a pin leads only to scan inputs, through the buffers and inverters of the scan path
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[output_of $inst] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach load [loads_of $net] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Gates whose outputs drive nothing, from the given nets back through their cones. Registers,
# macros and cells without a signal output stay. Nets go by name, since one can be met twice.
proc sweep {block nets} {
  set removed {}
  set names [lmap net $nets {$net getName}]
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}

# 1.0's parasitics, for the timing of the align_strobe path
set corners $::env(CORNERS)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# align_strobe hold
# The port reaches its register through its input buffer and the register's synchronous reset
# gate alone, so it had the least hold of the top (+1.4 ps at FF in 1.0). A delay buffer before
# that register raises it, once setup has shown room for the delay.
set strobe_net [source_net $block {port align_strobe}]
while {1} {
  set loads [loads_of $strobe_net]
  if {[llength $loads] != 1} {
    error "ECO: align_strobe fans out to [llength $loads] pins before its register"
  }
  set strobe_inst [[lindex $loads 0] getInst]
  if {[[$strobe_inst getMaster] isSequential]} {
    break
  }
  set strobe_net [[output_of $strobe_inst] getNet]
}
set strobe_pin "[$strobe_inst getName]/[[[lindex $loads 0] getMTerm] getName]"
proc strobe_slack {pin min_max corner} {
  foreach path [find_timing_paths -from [get_ports align_strobe] -through [get_pins $pin] -path_delay $min_max \
                  -corner $corner] {
    return [get_property $path slack]
  }
  error "ECO: no timed path through $pin"
}
set setup_floor 50.0
foreach corner $corners {
  set hold_before($corner) [strobe_slack $strobe_pin min $corner]
  set setup_before($corner) [strobe_slack $strobe_pin max $corner]
  utl::report [format "ECO: align_strobe into %s at %s before: setup %+.1f ps, hold %+.1f ps" $strobe_pin \
    $corner $setup_before($corner) $hold_before($corner)]
  if {$setup_before($corner) < $setup_floor} {
    error "ECO: align_strobe has [format %.1f $setup_before($corner)] ps of setup at $corner, no room for a delay"
  }
}
set hold_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects [get_pins $strobe_pin]] \
  -load_pins [get_pins $strobe_pin] -buffer_name eco_hold_align_strobe
foreach corner $corners {
  set hold_after [strobe_slack $strobe_pin min $corner]
  set setup_after [strobe_slack $strobe_pin max $corner]
  utl::report [format "ECO: align_strobe into %s at %s after %s: setup %+.1f ps, hold %+.1f ps" $strobe_pin \
    $corner $hold_cell $setup_after $hold_after]
  if {$setup_after < $setup_floor} {
    error "ECO: the delay buffer leaves align_strobe [format %.1f $setup_after] ps of setup at $corner"
  }
}

# new registers, with their outputs on nets of their own
set new_cells {}
set new_registers {}
foreach register $cone_registers {
  lassign $register name master_name clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block "eco_register_net_[llength $new_registers]"]
    }
  }
  lappend new_cells $inst
  lappend new_registers $inst $clock
}

# new gates
foreach gate $cone_gates {
  lassign $gate number master_name output inputs
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_cone_$number]
  set net [odb::dbNet_create $block eco_cone_net_$number]
  [$inst findITerm $output] connect $net
  lappend new_cells $inst
}
foreach gate $cone_gates {
  lassign $gate number master_name output inputs
  set inst [$block findInst eco_cone_$number]
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect [source_net $block $source]
  }
}

# endpoints onto their new cones
set old_nets {}
foreach target $cone_targets {
  lassign $target name pin source
  set iterm [endpoint_pin $block $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [source_net $block $source]
}
utl::report "ECO: [llength $cone_targets] endpoints on new cones, [llength $cone_gates] new gates"

# dead gates of the old cones
set swept [sweep $block $old_nets]

# removed registers
# A removed register leaves its scan chain: the next stop takes the scan input that the register
# took, which inverts the rest of the chain once more.
set removed_registers {}
foreach name $cone_removed {
  set inst [find_inst $block $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $iterm disconnect
      lappend inputs $net
    }
  }
  lappend swept {*}[sweep $block $inputs]
  foreach iterm [loads_of $output] {
    if {![scan_only $iterm]} {
      error "ECO: $name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect $scan_in
    utl::report "ECO: scan input of [[$iterm getInst] getName] from [$scan_in getName], round $name"
  }
  odb::dbInst_destroy $inst
  lappend removed_registers $name
  lappend swept {*}[sweep $block [list $output]]
}
utl::report "ECO: removed [llength $removed_registers] registers and [llength $swept] gates:\
  [join [concat $removed_registers $swept] { }]"

# New gates start at the centre of the cells that they join, each pass taking the new gates placed
# in the last, and are then legalized by the driver.
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
set position {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new $other_inst]} {
          if {![dict exists $position [$other_inst getName]]} {
            continue
          }
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# A new register takes the nearest leaf of the tree below its clock source.
foreach {inst clock} $new_registers {
  lassign [dict get $position [$inst getName]] x y
  set best ""
  foreach leaf [clock_leaves [source_net $block $clock]] {
    lassign [centre [[driver_of $leaf] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf below [lindex $clock 1] for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  utl::report [format "ECO: new register %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    error "ECO: [$inst getName] joins no placed cell"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# drive of the new cones
# Synthesis leaves the copied cones unbuffered: in a first build the request launch (92 loads,
# 75.8 fF on one AND4x1) and the staging mask (64 loads) broke the slew and capacitance limits and
# missed setup by 141 ps at SS in sign-off. repair_design mends them here, on estimated parasitics
# from the cells' starting places. Every net that no new cell reads or drives is dont_touch, and so
# is every 1.0 cell that drives one of the free nets, so that it buffers the nets of the new cells
# and resizes new drivers only. Clock nets stay untouched too. repair_timing is left out, since it
# may resize any cell on a path, 1.0's loads included.
set_dont_use $::env(DONT_USE_CELLS)
set eco_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isClocked] && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
# A 1.0 cell that drives a free net is held against resizing. The loads stay free, since the
# resizer does not buffer in front of a dont_touch load (RSZ-3006), and repair_design resizes only
# drivers.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $eco_nets [[$iterm getNet] getName]]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
      break
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::report "ECO: [dict size $eco_nets] nets free for repair, [llength $held_cells] cells and\
  [llength $held_nets] nets held"
proc changed_setup {targets} {
  set worst ""
  foreach target $targets {
    lassign $target name pin source
    if {$pin eq ""} {
      continue
    }
    set pin_name "[[find_inst [ord::get_db_block] $name] getName]/$pin"
    set slack [worst_slack $pin_name max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set ::eco_worst_pin $pin_name
    }
  }
  return $worst
}
proc worst_slack {pin min_max} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $min_max -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
estimate_parasitics -placement
utl::report [format "ECO: worst setup into the changed registers before repair: %+.1f ps" [changed_setup $cone_targets]]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
utl::report [format "ECO: worst setup into the changed registers after repair: %+.1f ps,\
  %d cells added" [changed_setup $cone_targets] [expr {[llength [$block getInsts]] - $cells_before}]]
# A 1.0 register or gate whose output now also reaches new cells drives a longer net than the
# placement estimate shows: in build w28, nine pins on such nets (SDFHx1 outputs of the read data
# registers to new NAND2 gates) had 0.32 to 0.354 ns of slew at SS in sign-off against a 0.32 ns
# limit, where the estimate had kept them inside repair_design's 20 % margin. repair_design cannot
# buffer them while the 1.0 cells on them stay dont_touch (RSZ-3006), so where the estimated slew
# at a new load passes ECO_OLD_DRIVER_SLEW ps, the new loads take a buffer of their own and the
# 1.0 loads stay on the driver. insert_buffer places the buffer among its loads, which left the long
# wire on the 1.0 driver: build w30 read 0.336 to 0.354 ns at SS on four such nets (the buffer's
# input among them). Each buffer therefore stands on its driver's place, from where the legalizer
# moves it to the nearest free site, and drives the long wire itself; where the estimate then still
# shows more than ECO_OLD_DRIVER_SLEW ps at a new load, it takes ECO_OLD_DRIVER_STRONG.
proc worst_load_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slew_buffers 0
set slew_strong 0
foreach name [lsort [dict keys $eco_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && ![dict exists $::route_cells [$inst getName]]} {
      if {$new_loads eq ""} {
        set first_load $iterm
      }
      lappend new_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "" || ![dict exists $::route_cells [$driver getName]] || $new_loads eq ""} {
    continue
  }
  set worst [worst_load_slew $new_loads]
  if {$worst <= $::env(ECO_OLD_DRIVER_SLEW)} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_OLD_DRIVER_BUFFER) -load_pins [get_pins $new_loads] \
    -buffer_name eco_slew_[incr slew_buffers]
  # the buffer is the driver of the first new load's net now
  set buffer_net [$first_load getNet]
  set buffer ""
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $::env(ECO_OLD_DRIVER_BUFFER)} {
    error "ECO: no new buffer drives [lindex $new_loads 0] after insert_buffer on $name"
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  dict set is_new $buffer 1
  estimate_parasitics -placement
  set after [worst_load_slew $new_loads]
  set master_name $::env(ECO_OLD_DRIVER_BUFFER)
  if {$after > $::env(ECO_OLD_DRIVER_SLEW)} {
    set master_name $::env(ECO_OLD_DRIVER_STRONG)
    replace_cell [$buffer getName] $master_name
    incr slew_strong
    estimate_parasitics -placement
    set after [worst_load_slew $new_loads]
  }
  utl::report [format "ECO: %s (%s) beside 1.0 cell %s before the %d new loads of %s, slew %.1f ps at\
    the loads' places, %.1f ps beside the driver" [$buffer getName] $master_name [$driver getName] \
    [llength $new_loads] $name $worst $after]
}
utl::report [format "ECO: %d buffers for new loads of 1.0 drivers (%d of them %s), worst setup into the\
  changed registers %+.1f ps" $slew_buffers $slew_strong $::env(ECO_OLD_DRIVER_STRONG) [changed_setup $cone_targets]]
report_checks -path_delay max -to [get_pins $::eco_worst_pin] -fields {slew cap fanout} -digits 1

# Setup of the new cones: while a changed register input misses its setup margin, the slowest
# stage that the ECO may change on its worst path is made faster, at most 60 times. A new gate of
# one drive takes the same function at twice the drive. A 1.0 gate whose output now also drives new
# cells, and whose next stage on the path is a new cell, keeps its cell and its 1.0 loads: a copy
# of it (twice the drive where the kit has one) reads the same inputs and takes over the new loads.
# A second build missed setup by 15.5 ps in sign-off at a capture clock gate's enable, through two
# 1.0 gates of one drive (INVx1, NAND2x1) that the new cones had loaded further. A path whose
# stages are all strong or 1.0's own stops the loop.
proc stronger {master_name} {
  if {![regexp {^(.*)x1(_ASAP7_.*)$} $master_name -> function corner]} {
    return ""
  }
  set name ${function}x2$corner
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return $name
}
# a 1.0 cell: one that the routed database held before the edits
proc is_start_cell {inst} {
  return [dict exists $::route_cells [$inst getName]]
}
# the output of a 1.0 gate that may be split, or NULL: a gate of the logic, off the clock tree, whose
# output drives new cells
proc split_output {inst} {
  if {![is_start_cell $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    return NULL
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return NULL
  }
  set output [lindex $outputs 0]
  if {[[$output getNet] getSigType] ne "SIGNAL"} {
    return NULL
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isClocked]} {
      return NULL
    }
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![is_start_cell [$load getInst]]} {
      return $output
    }
  }
  return NULL
}
set upsized 0
set splits 0
while {$upsized + $splits < 60} {
  set slack [changed_setup $cone_targets]
  if {$slack >= $setup_floor / 2} {
    break
  }
  set path [lindex [find_timing_paths -to [get_pins $::eco_worst_pin] -path_delay max -sort_by_slack] 0]
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend stages [list [$block findInst [get_full_name [get_cells -of_objects $pin]]] \
      [get_property $pin direction] [get_property $point arrival]]
  }
  set best ""
  for {set i 1} {$i < [llength $stages]} {incr i} {
    lassign [lindex $stages $i] inst direction arrival
    if {$inst eq "NULL" || $direction ne "output"} {
      continue
    }
    set delay [expr {$arrival - [lindex $stages $i-1 2]}]
    if {$best ne "" && $delay <= $best_delay} {
      continue
    }
    if {[dict exists $is_new $inst] && [stronger [[$inst getMaster] getName]] ne ""} {
      set best $inst
      set best_kind upsize
      set best_delay $delay
    } elseif {[split_output $inst] ne "NULL" && $i + 1 < [llength $stages]
              && [lindex $stages $i+1 0] ne "NULL" && ![is_start_cell [lindex $stages $i+1 0]]} {
      set best $inst
      set best_kind split
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    utl::report [format "ECO: setup %+.1f ps into %s, and no new gate of one drive or loaded 1.0 gate\
      on its path" $slack $::eco_worst_pin]
    break
  }
  set master_name [stronger [[$best getMaster] getName]]
  if {$best_kind eq "upsize"} {
    replace_cell [$best getName] $master_name
    incr upsized
    utl::report [format "ECO: %s to %s, setup %+.1f ps into %s" [$best getName] $master_name $slack \
      $::eco_worst_pin]
    continue
  }
  if {$master_name eq ""} {
    set master_name [[$best getMaster] getName]
  }
  incr splits
  set output [split_output $best]
  set copy [odb::dbInst_create $block [$db findMaster $master_name] eco_split_$splits]
  # The copy's inputs join nets that may be held for repair_design; the database connects no pin
  # to a dont_touch net (ODB-0373), so they are freed here, as every held net is below.
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set old_net [$output getNet]
  set copy_net [odb::dbNet_create $block eco_split_net_$splits]
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  set moved 0
  foreach load [$old_net getITerms] {
    if {[$load isInputSignal] && ![is_start_cell [$load getInst]]} {
      $load disconnect
      $load connect $copy_net
      incr moved
    }
  }
  $copy setOrient [$best getOrient]
  $copy setLocation {*}[$best getLocation]
  $copy setPlacementStatus PLACED
  dict set is_new $copy 1
  estimate_parasitics -placement
  utl::report [format "ECO: eco_split_%d, a %s copy of 1.0 gate %s, takes its %d new loads, setup %+.1f ps\
    into %s" $splits $master_name [$best getName] $moved $slack $::eco_worst_pin]
}
utl::report [format "ECO: %d new gates upsized, %d 1.0 gates split, worst setup into the changed registers\
  %+.1f ps" $upsized $splits [changed_setup $cone_targets]]
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# The split copies were made in the database; after them the hold loop's first buffer stopped on
# an inconsistent parasitics state (EST-0104) until every net was estimated again before the SPEF.
estimate_parasitics -placement
# 1.0's nets read their extracted parasitics again; the driver legalizes repair's buffers with the
# other new cells.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
utl::report [format "ECO: worst setup into the changed registers on 1.0's parasitics: %+.1f ps into %s" \
  [changed_setup $cone_targets] $::eco_worst_pin]
report_checks -path_delay max -to [get_pins $::eco_worst_pin] -fields {slew cap fanout} -digits 1

# hold of the new cones
# 1.0's hold buffers stay on every endpoint whose logic changed, but a new register or a shorter
# new cone can still miss hold. Each changed register input under 10 ps of hold at a corner takes
# delay buffers before its pin, one at a time, while setup keeps room. The new nets have no
# parasitics here, which the 10 ps leave room for.
set hold_margin 10.0
set hold_buffers 0
foreach target $cone_targets {
  lassign $target name pin source
  if {$pin eq ""} {
    continue
  }
  set inst [find_inst $block $name]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set pin_name "[$inst getName]/$pin"
  for {set count 0} {$count < 4} {incr count} {
    set hold [worst_slack $pin_name min]
    set setup [worst_slack $pin_name max]
    if {$hold eq "" || $hold >= $hold_margin || $setup eq "" || $setup < $setup_floor} {
      break
    }
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold_[incr hold_buffers]
    utl::report [format "ECO: eco_hold_%d before %s, hold %+.1f ps, setup %+.1f ps" $hold_buffers $pin_name \
      $hold $setup]
  }
}
utl::report "ECO: $hold_buffers delay buffers for hold on the new cones"
