# After the clock tree: the SRAM clock pins hung on the register tree, the constraints read afresh
# so that the port budgets count from the mean arrival of the built tree, then the timing repair
# that the stock step skips, and legalization
set block [ord::get_db_block]

# Each macro clock pin joins the tree net of the nearest register or clock gate under the net it
# was taken from, so that it sees the registers' insertion delay.
proc is_buffer {inst} {
  regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]
}

proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set sinks_of {}
foreach {iterm net_name} $::macro_clock_pins {
  if {![dict exists $sinks_of $net_name]} {
    dict set sinks_of $net_name [tree_sinks [$block findNet $net_name]]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach sink [dict get $sinks_of $net_name] {
    lassign [$sink getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register under $net_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [$best getNet]
  utl::report [format "%s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$best getNet] getName] [expr {$best_distance / 1000.0}] [[$best getInst] getName]]
}

# A clock gate that drives a macro clock pin alone (about 26 fF) reaches 0.39 ns of slew at the
# slow corner in its x1 size, over the macros' 0.32 ns, and the tree builder leaves a single-sink
# net alone, so such gates take the x2 size of the same threshold voltage.
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_(ASAP7_75t_[LRS]L?)$} $master -> flavor]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getType] eq "BLOCK"} {
      set stronger [[ord::get_db] findMaster ICGx2_$flavor]
      if {$stronger eq "NULL"} {
        error "no ICGx2_$flavor for [$inst getName]"
      }
      $inst swapMaster $stronger
      incr sized
      break
    }
  }
}
utl::report "Sized up $sized macro clock gates to x2"

set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# A level whose clock sinks are all its own (the partition, CLOCK_TRIM = all) takes out the levels
# and delay buffers that the tree builder stacked; a level with partitions among its sinks
# (CLOCK_TRIM = macros) only brings its SRAM clock pins up to its registers. See clock_trim.tcl.
if {[info exists ::env(CLOCK_TRIM)] && $::env(CLOCK_TRIM) in {all macros}} {
  source flow/scripts/clock_trim.tcl
  estimate_parasitics -placement
}
source flow/scripts/scan_reorder.tcl

# Hold repair may also take the RVT delay cells, which the platform bars from every other step.
repair_timing_helper -setup
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
check_placement -verbose
global_connect
