# Partition pins on M4 tracks in a fixed order, lane pins west and every top-facing pin east

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Spreads the pins evenly between two heights (um), one pin per M4 track at most. Each pin is an
# M4 stub along its track, inside the die and touching its edge at x.
proc place_edge {x names low high} {
  set length 0.2
  set x [expr {$x > 0 ? $x - $length / 2 : $length / 2}]
  set pitch 0.048
  set offset 0.012
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set track -1
  foreach name $names {
    set wanted [expr {round(($low - $offset) / $pitch)}]
    set track [expr {max($track + 1, $wanted)}]
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$offset + $track * $pitch}]] -pin_size [list $length 0.024]
    set low [expr {$low + $step}]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# west edge: lane, clock and reset in the middle of the word
set west [port_names {lane_data[*]}]
set west [linsert $west 32 {*}[port_names {lane_sync[*] lane_clk lane_rst_n}]]
place_edge 0 $west [expr {0.2 * $height}] [expr {0.8 * $height}]

# east edge, south to north: scan, buffer tap, status, alignment, channel output, clock and
# reset, broadcast, equalizer load
set east [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
lappend east {*}[port_names {tap_valid tap_word[*]}]
lappend east {*}[port_names {link_up lane_fault realign_ack arrival_valid arrival[*] aligned release_seen}]
lappend east {*}[port_names {align_count[*] align_release[*] realign_req}]
lappend east {*}[port_names {out_valid out_last out_channel[*] out_data[*]}]
lappend east {*}[port_names {core_clk core_rst_n}]
lappend east {*}[port_names {dp_run coef_valid coef_first coef_keep coef_word[*]}]
lappend east {*}[port_names {eq_bank eq_bank_active eq_wr_en eq_wr_addr[*] eq_wr_data[*]}]
place_edge $width $east 2.0 [expr {$height - 2.0}]

set placed [llength [concat $west $east]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "placed $placed of $ports partition pins"
}
