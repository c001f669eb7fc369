# Clock tree trim after the tree is built, for a level whose sinks are its own registers and macros.
#
# The tree builder stacks levels: a splitting buffer wherever a net feeds both clock gates and
# registers, and one or two buffers of fanout two at the top of each H-tree. Those levels are taken
# out first, where the driver then sees four loads at most. The builder also balances a gated branch
# against the free ones with chains of delay buffers (delaybuf_*), sized from its own estimate of
# each branch's latency. Measured with the SDC's derates and the clock wires on M5, those chains
# overshoot: in the first routed partition the free registers behind an 11-buffer chain arrived
# 47 ps after the bulk of the core_clk sinks. Each round takes one buffer out of the chain whose
# sinks arrive latest after the mean arrival of the clock's sinks that no chain feeds, as long as
# that brings them nearer the mean. Last, an SRAM clock pin that still arrives well before the
# registers (its gate drives it alone, so the builder never balanced it) takes buffers after its
# gate until it lies within 25 ps of the mean. Every sink keeps its clock and enable.
#
# Needs the constraints read and the parasitics estimated; sourced by post_cts.tcl.

namespace eval clock_trim {
  variable rounds 60
  variable collapse_fanout 2
  variable collapse_load 4
  variable macro_window 25e-12
  variable macro_buffers 8
}

# latest arrival of the rising edge at a clock pin: {seconds clock}, or {} when no propagated clock
# reaches it
proc clock_trim::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set latest {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
      set time [$path arrival]
      if {$latest eq {} || $time > [lindex $latest 0]} {
        set latest [list $time $clock]
      }
    }
    $paths finish
  }
  return $latest
}

proc clock_trim::is_buffer {inst} {
  regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]
}

proc clock_trim::is_delay {inst} {
  expr {[string match delaybuf_* [$inst getName]] && [is_buffer $inst]}
}

proc clock_trim::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_trim::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock pins of the registers and macros below a net, through buffers and clock gates
proc clock_trim::sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $inst] || [string match ICG* [$master getName]]} {
        set output [output_net $inst]
        if {$output ne "NULL" && ([is_buffer $inst] || [[$iterm getMTerm] getName] eq "CLK")} {
          lappend nets $output
        }
      } elseif {[$iterm isClocked] || [$master getType] eq "BLOCK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_trim::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# first buffer of each delay chain
proc clock_trim::chain_heads {block} {
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_delay $inst]} continue
    set input [[input_iterm $inst] getNet]
    set fed_by_chain 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [is_delay [$iterm getInst]]} {
        set fed_by_chain 1
      }
    }
    if {!$fed_by_chain} {
      lappend heads $inst
    }
  }
  return $heads
}

# the chain from its first buffer: {buffers end_net}
proc clock_trim::chain {head} {
  set buffers [list $head]
  set inst $head
  while {1} {
    set net [output_net $inst]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_delay [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [llength [$net getITerms]] != 2} {
      return [list $buffers $net]
    }
    lappend buffers $next
    set inst $next
  }
}

# takes out a chain's first buffer: the second buffer, or the chain's loads, move to its input net
proc clock_trim::remove_head {head} {
  set block [ord::get_db_block]
  set input [[input_iterm $head] getNet]
  set output [output_net $head]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $head} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $head
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

proc clock_trim::loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Takes out tree buffers (clkbuf_0_*, clkbuf_1_0__f_*, clkbuf_regs_*, not the leaves) that drive
# two loads at most, where the driver then drives four at most. The buffer on a level's clock pin
# stays, so that the level above still sees one buffer's input there.
proc clock_trim::collapse {} {
  variable collapse_fanout
  variable collapse_load
  set block [ord::get_db_block]
  set removed {}
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^clkbuf_(regs_|\d)} [$inst getName]] || ![is_buffer $inst]} continue
      set input [[input_iterm $inst] getNet]
      set output [output_net $inst]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
      set fanout [loads $output]
      if {$fanout > $collapse_fanout || [loads $input] - 1 + $fanout > $collapse_load} continue
      lappend removed [$inst getName]
      remove_head $inst
      set found 1
      break
    }
  }
  utl::report "Clock trim: took out [llength $removed] tree buffers of low fanout: $removed"
}

# Buffers after the gate of each SRAM clock pin that arrives more than macro_window before the
# mean arrival of its clock's register pins. A buffer placed at the pin first speeds up the edge
# that the gate alone drove slowly, so every such pin takes one buffer, is measured again, and then
# takes as many more as the gap holds at one buffer's delay (24 ps at the slow corner), with one
# more round to settle.
proc clock_trim::delay_macros {} {
  variable macro_window
  variable macro_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [lindex $::env(CTS_BUF_LIST) 0]
  sta::worst_slack_cmd max
  set registers [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$master getType] eq "BLOCK"} {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [arrival $iterm] ne {}} {
          lappend macros $iterm
        }
      } elseif {[$master isSequential] && [$iterm isClocked]} {
        set found [arrival $iterm]
        if {$found ne {}} {
          dict lappend registers [lindex $found 1] [lindex $found 0]
        }
      }
    }
  }
  set target [dict create]
  foreach iterm $macros {
    lassign [arrival $iterm] time clock
    dict set target $iterm [mean [dict get $registers $clock]]
    dict set start $iterm $time
    dict set count $iterm 0
  }
  set added 0
  set step 24e-12
  foreach round {first fill settle} {
    set gaps {}
    foreach iterm $macros {
      lappend gaps [expr {[dict get $target $iterm] - [lindex [arrival $iterm] 0]}]
    }
    foreach iterm $macros gap $gaps {
      if {$gap <= $macro_window} continue
      set more [expr {$round eq "fill" ? max(1, int(($gap - $macro_window) / $step)) : 1}]
      set more [expr {min($more, $macro_buffers - [dict get $count $iterm])}]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      for {set i 0} {$i < $more} {incr i} {
        set name clkdelay_$added
        insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_pins $pin_name]] \
          -load_pins [get_pins $pin_name] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name ${name}_net
        incr added
        dict incr count $iterm
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  foreach iterm $macros {
    if {![dict get $count $iterm]} continue
    utl::report [format "Clock trim: %s/%s %.1f ps before its clock's register mean, %d buffers, then %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {([dict get $target $iterm] - [dict get $start $iterm]) * 1e12}] [dict get $count $iterm] \
      [expr {([dict get $target $iterm] - [lindex [arrival $iterm] 0]) * 1e12}]]
  }
  utl::report "Clock trim: $added buffers after SRAM clock gates"
}

proc clock_trim::run {} {
  variable rounds
  set block [ord::get_db_block]
  set removed 0
  set step_guess 24e-12
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    # chains and their sinks
    set chained [dict create]
    set chains {}
    foreach head [chain_heads $block] {
      lassign [chain $head] buffers end
      set times {}
      set clock ""
      foreach sink [sinks_below $end] {
        dict set chained $sink 1
        set found [arrival $sink]
        if {$found ne {}} {
          lappend times [lindex $found 0]
          set clock [lindex $found 1]
        }
      }
      if {[llength $times]} {
        lappend chains [list $head [llength $buffers] [mean $times] $clock [llength $times]]
      }
    }
    # per clock, the mean arrival of the sinks that no chain feeds
    set free [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] && [$master getType] ne "BLOCK"} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [dict exists $chained $iterm]} continue
        if {![$iterm isClocked] && !([$master getType] eq "BLOCK" && [regexp {clk} [[$iterm getMTerm] getName]])} continue
        set found [arrival $iterm]
        if {$found ne {}} {
          dict lappend free [lindex $found 1] [lindex $found 0]
        }
      }
    }
    # the chain that lies latest after its clock's mean, if one buffer less brings it nearer
    set best ""
    set best_late 0.0
    foreach entry $chains {
      lassign $entry head length time clock count
      if {![dict exists $free $clock]} continue
      set late [expr {$time - [mean [dict get $free $clock]]}]
      if {$late > $step_guess / 2 && $late > $best_late} {
        set best $entry
        set best_late $late
      }
    }
    if {$best eq ""} break
    lassign $best head length time clock count
    utl::report [format "Clock trim: %s, chain of %d feeding %d sinks %.1f ps after the %s mean; one buffer out" \
      [$head getName] $length $count [expr {$best_late * 1e12}] $clock]
    remove_head $head
    incr removed
    estimate_parasitics -placement
  }
  utl::report "Clock trim: took out $removed delay buffers"
}

if {$::env(CLOCK_TRIM) ne "macros"} {
  clock_trim::collapse
  estimate_parasitics -placement
  clock_trim::run
}
clock_trim::delay_macros
