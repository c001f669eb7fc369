# Top pins by edge: lanes west at their partition's height, the stream output with the core clock
# and reset east at mid height, AHB-Lite and the strobe north and scan south, both over the east
# column. Pins sit on M4 tracks on the side edges and on M5 tracks on the others.

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Spreads the pins evenly from low to high (um) along an edge, one track apart at least. Each pin
# is a stub along its track, inside the die and touching its edge.
proc place_edge {edge names low high} {
  global width height
  set length 0.2
  if {$edge in {west east}} {
    set layer M4
    set pitch 0.048
    set offset 0.012
  } else {
    set layer M5
    set pitch 0.048
    set offset 0.012
  }
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set track -1
  foreach name $names {
    set track [expr {max($track + 1, round(($low - $offset) / $pitch))}]
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      west { set location [list [expr {$length / 2}] $along]; set size [list $length 0.024] }
      east { set location [list [expr {$width - $length / 2}] $along]; set size [list $length 0.024] }
      south { set location [list $along [expr {$length / 2}]]; set size [list 0.024 $length] }
      north { set location [list $along [expr {$height - $length / 2}]]; set size [list 0.024 $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set low [expr {$low + $step}]
  }
}

# The flow sources this file inside a procedure, so the die size that place_edge reads is global.
global width height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# west: each lane over the middle of its partition, clock and reset in the middle of the word
set part_pitch [expr {$::env(PART_HEIGHT) + $::env(CHANNEL)}]
foreach lane {0 1 2 3} {
  set names [port_names "lane${lane}_rx_data\[*\]"]
  set names [linsert $names 32 {*}[port_names "lane${lane}_rx_sync\[*\] lane${lane}_clk lane${lane}_rst_n"]]
  set bottom [expr {$::env(EDGE_MARGIN) + $lane * $part_pitch}]
  place_edge west $names [expr {$bottom + 0.2 * $::env(PART_HEIGHT)}] [expr {$bottom + 0.8 * $::env(PART_HEIGHT)}]
}

# east: stream output with the core clock and reset in its middle
set names [port_names {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set names [linsert $names 36 {*}[port_names {core_clk core_rst_n}]]
place_edge east $names [expr {$height / 2 - 20}] [expr {$height / 2 + 20}]

# north and south over the east column
set column [expr {$::env(LANE_STRIP) + $::env(PART_WIDTH) + $::env(CHANNEL)}]
set names [port_names {hclk hresetn hsel hwrite hready htrans[*] hsize[*] hburst[*] hprot[*] haddr[*] hwdata[*] hrdata[*] hreadyout hresp align_strobe}]
place_edge north $names $column [expr {$width - 2}]

set names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
place_edge south $names $column [expr {$width - 2}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] top pins"
}
