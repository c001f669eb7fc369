# Placed signal pins of a database (PINS_DB) with their edge, layer and centre in um, into PINS_OUT

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "[$bterm getName] has no pin"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge inside
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend lines [list $edge $along [format "%-24s %-6s %-5s %10.4f %10.4f" \
        [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]]
    }
  }
}

set channel [open $::env(PINS_OUT) w]
puts $channel "# [$block getName] pins from $::env(PINS_DB), centres in um"
puts $channel [format "%-24s %-6s %-5s %10s %10s" port edge layer x y]
foreach edge {west south east north inside} {
  foreach line [lsort -real -index 1 [lsearch -all -inline -index 0 $lines $edge]] {
    puts $channel [lindex $line 2]
  }
}
close $channel
utl::report "Wrote [llength $lines] pins of [$block getName] to $::env(PINS_OUT)"
