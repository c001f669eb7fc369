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

# A clock gate that heads a tree of its own (three sinks or more) takes the x4 size of its
# threshold voltage before the tree is built: in the x1 size the data path gate of the partition
# drove its branch at 51 to 110 ps of slew, and the tree builder counts that into every branch it
# balances against it.
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICGx1_(ASAP7_75t_[LRS]L?)$} [[$inst getMaster] getName] -> flavor]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] <= 3} continue
  set stronger [[ord::get_db] findMaster ICGx4_$flavor]
  if {$stronger eq "NULL"} {
    error "no ICGx4_$flavor for [$inst getName]"
  }
  $inst swapMaster $stronger
  incr sized
}
utl::report "Sized up $sized clock gates that head a tree to x4"
