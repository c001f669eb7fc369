# Before the clock tree: clock wires estimated on M5, and the SRAM clock pins that share a net with
# registers taken off it. The tree builder would otherwise give those macros a tree of their own,
# clocked well ahead of the registers around them, and the hold repair on their inputs would grow
# with that skew. The pins join the register tree again in the POST_CTS_TCL hook. A macro behind
# its own access gate stays connected, since the gate is already a sink of the register tree.
set_wire_rc -clock -layer M5

set ::macro_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set shared 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "BLOCK"} {
        set shared 1
      }
    }
    if {!$shared} {
      incr gated
      continue
    }
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
utl::report "Took [expr {[llength $::macro_clock_pins] / 2}] macro clock pins off the clock nets, left $gated behind their own gates"
