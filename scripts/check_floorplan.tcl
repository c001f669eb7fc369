# Floorplan, scan and constraint check of a placed level, run by openroad. The flow-check make
# targets set its CHECK_* environment, CHECK_CASE naming a bad input. Any FAIL exits 1.

set level $::env(CHECK_LEVEL)

# targets
set top_north {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp align_strobe}
set top_east {m_axis_* core_clk core_rst_n}
set top_south {scan_en test_mode}
array set targets {
  chn_part,utilization {0.50 0.72}
  chn_part,max_layer M6
  chn_part,supply_pin_layer M6
  chn_part,raw_resets {core_rst_n lane_rst_n}
  chn_part,chains {
    {0 lane_clk scan_out[0]} {1 core_clk scan_out[1]} {2 core_clk scan_out[2]} {3 core_clk scan_out[3]}
  }
  chn_part,passes {}
  chn_part,pin_channel 8.0
  degu_chn,pin_channel 8.0
  degu_chn,utilization {0.50 0.80}
  degu_chn,max_layer M7
  degu_chn,supply_pin_layer M9
  degu_chn,raw_resets {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}
  degu_chn,chains {
    {0 lane0_clk scan_out[0] u_part0/scan_out[0]} {4 lane1_clk scan_out[4] u_part1/scan_out[0]}
    {8 lane2_clk scan_out[8] u_part2/scan_out[0]} {12 lane3_clk scan_out[12] u_part3/scan_out[0]}
    {16 core_clk scan_out[16]} {17 core_clk scan_out[17]} {18 hclk scan_out[18]}
  }
}
set targets(chn_part,sides) {west {lane_clk lane_rst_n lane_data* lane_sync*} east *}

# Partition p's scan ports face its scan pins, south for partition 0 and east for the others. Each
# lane chain ends west in its lane port registers, which trail the partition's lane chain, so
# every partition scan input is wired as in the RTL.
set targets(degu_chn,sides) {}
set targets(degu_chn,passes) {}
foreach part {0 1 2 3} {
  set side [expr {$part == 0 ? "south" : "east"}]
  lappend targets(degu_chn,sides) west "scan_out\[[expr {4 * $part}]\]"
  foreach bit {0 1 2 3} {
    set chain [expr {4 * $part + $bit}]
    lappend targets(degu_chn,sides) $side "scan_in\[$chain\]"
    lappend targets(degu_chn,passes) [list "scan_in\[$chain\]" "u_part$part/scan_in\[$bit\]"]
    if {$bit} {
      lappend targets(degu_chn,sides) $side "scan_out\[$chain\]"
      lappend targets(degu_chn,passes) [list "u_part$part/scan_out\[$bit\]" "scan_out\[$chain\]"]
    }
  }
}
lappend targets(degu_chn,sides) south {scan_in[16]} east {scan_out[16] scan_in[17]} \
  north {scan_out[17] scan_in[18] scan_out[18]}
lappend targets(degu_chn,sides) west {lane[0-3]_*} north $top_north east $top_east south $top_south

set failures 0
proc verdict {name problems detail} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr failures
  puts "FAIL $name: [llength $problems] problem(s)"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# flow settings
array set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value]} {
      set settings($name) [string trim $value]
    }
  }
  close $channel
}

# design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "bad input: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]])-([um [$box xMax]] [um [$box yMax]])"
}

proc overlaps {a_xmin a_ymin a_xmax a_ymax b} {
  expr {$a_xmin < [$b xMax] && [$b xMin] < $a_xmax && $a_ymin < [$b yMax] && [$b yMin] < $a_ymax}
}

set blocks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells and macros over the core
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set block_area 0.0
foreach inst $blocks {
  set master [$inst getMaster]
  set block_area [expr {$block_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $block_area) / $core_area}]
lassign $targets($level,utilization) low high
set problems {}
if {$utilization < $low || $utilization > $high} {
  lappend problems [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}
verdict utilization $problems [format "%.3f of a %s x %s um core (%.0f um2 cells, %.0f um2 macros)" \
  $utilization [um [$core dx]] [um [$core dy]] [expr {$cell_area / $dbu / $dbu}] [expr {$block_area / $dbu / $dbu}]]

# macro keep-outs: a halo on every macro, with no cell inside it
set problems {}
set halo_um [lindex [split $settings(MACRO_PLACE_HALO)] 0]
set wanted [expr {round($halo_um * $dbu)}]
foreach inst $blocks {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $wanted} {
    lappend problems "[$inst getName] halo under $halo_um um"
  }
  set box [$inst getBBox]
  set xmin [expr {[$box xMin] - [$halo xMin]}]
  set ymin [expr {[$box yMin] - [$halo yMin]}]
  set xmax [expr {[$box xMax] + [$halo xMax]}]
  set ymax [expr {[$box yMax] + [$halo yMax]}]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps $xmin $ymin $xmax $ymax [$cell getBBox]]} {
      lappend problems "[$cell getName] inside the keep-out of [$inst getName]"
    }
  }
}
verdict keep_outs $problems "[llength $blocks] macros with halos of $halo_um um and none intruded"

# pin sides
proc side_of {box} {
  global die
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {side patterns} $targets($level,sides) {
    foreach pattern $patterns {
      if {$expected eq "" && ($pattern eq $name || [string match $pattern $name])} {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {$expected ni [side_of $box]} {
        lappend problems "$name at [box_text $box], not on the $expected edge"
      }
    }
  }
}
verdict pin_sides $problems "[llength [$block getBTerms]] ports on their edges"

# pin table: each signal port on the edge and layer of its row, within a pitch of its span, and
# after the same neighbour along the edge as in the table
source flow/scripts/pin_table.tcl
set problems {}
if {[catch {pin_table_read $::env(CHECK_PINS)} rows]} {
  lappend problems $rows
  set rows {}
}
set wanted {}
set sequence {}
foreach row $rows {
  lassign $row edge order bits layer pitch from to
  foreach name $bits {
    dict set wanted $name [list $edge $layer $pitch $from $to]
    dict lappend sequence $edge $name
  }
}
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $wanted $name]} {
    lappend problems "$name is not in the pin table"
    continue
  }
  lassign [dict get $wanted $name] edge layer pitch from to
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend problems "$name has [llength $boxes] pin shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  if {[side_of $box] ne [list $edge]} {
    lappend problems "$name at [box_text $box] is not on the $edge edge alone"
    continue
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    lappend problems "$name on [[$box getTechLayer] getName], not $layer"
  }
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {$along < $from - $pitch || $along > $to + $pitch} {
    lappend problems "$name at $along um along the $edge edge, outside its span of $from to $to um"
  }
  dict lappend placed $edge [list $along $name]
}
foreach name [dict keys $wanted] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend problems "the pin table lists $name, which is no port"
  }
}
dict for {edge names} $sequence {
  set before {}
  set previous ""
  foreach name $names {
    dict set before $name $previous
    set previous $name
  }
  set found {}
  if {[dict exists $placed $edge]} {
    set found [lmap entry [lsort -real -index 0 [dict get $placed $edge]] {lindex $entry 1}]
  }
  set previous ""
  foreach name $found {
    if {[dict get $before $name] ne $previous} {
      set expected [expr {[dict get $before $name] eq "" ? "first" : "after [dict get $before $name]"}]
      set actual [expr {$previous eq "" ? "first" : "after $previous"}]
      lappend problems "$name comes $actual on the $edge edge, the table has it $expected"
    }
    set previous $name
  }
}
verdict pins $problems "[dict size $wanted] ports on the edges and layers and in the order of [file tail $::env(CHECK_PINS)]"

# macro orientation: unturned, because the macros' M4 pins lie across the M4 tracks once turned, and
# for an SRAM the pin edge facing the logic on its nets, with a channel in front of it for the
# wires and the hold buffers of its inputs
set problems {}
set orientations {}
foreach inst $blocks {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lappend orientations [$master getName] $orient
  if {$orient ni {R0 MX MY R180}} {
    lappend problems "[$inst getName] turned $orient"
  }
  if {[string match chn_part* [$master getName]]} continue
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set logic_x 0.0
  set logic_y 0.0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      set logic_x [expr {$logic_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
      set logic_y [expr {$logic_y + ([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$pins == 0 || $loads == 0} {
    lappend problems "[$inst getName] has no connected signal pins"
    continue
  }
  set pin_x [expr {$pin_x / $pins - $centre_x}]
  set pin_y [expr {$pin_y / $pins - $centre_y}]
  set logic_x [expr {$logic_x / $loads - $centre_x}]
  set logic_y [expr {$logic_y / $loads - $centre_y}]

  # the pin edge is the side the pins lean to
  if {abs($pin_x) * [$box getDY] > abs($pin_y) * [$box getDX]} {
    set facing [expr {$pin_x * $logic_x > 0}]
    set edge [expr {$pin_x > 0 ? "east" : "west"}]
  } else {
    set facing [expr {$pin_y * $logic_y > 0}]
    set edge [expr {$pin_y > 0 ? "north" : "south"}]
  }
  if {!$facing} {
    lappend problems "[$inst getName] ($orient) has its $edge pin edge away from its logic"
  }

  # channel to the core edge or the next macro across the pin edge
  switch $edge {
    east {set room [expr {[$core xMax] - [$box xMax]}]}
    west {set room [expr {[$box xMin] - [$core xMin]}]}
    north {set room [expr {[$core yMax] - [$box yMax]}]}
    south {set room [expr {[$box yMin] - [$core yMin]}]}
  }
  foreach other $blocks {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {$edge in {east west}} {
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
      set gap [expr {$edge eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    } else {
      if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
      set gap [expr {$edge eq "north" ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
    }
    if {$gap >= 0} {
      set room [expr {min($room, $gap)}]
    }
  }
  if {$room < $targets($level,pin_channel) * $dbu} {
    lappend problems "[$inst getName] has [um $room] um in front of its pin edge, under $targets($level,pin_channel) um"
  }
}
set copies [lsort -unique [dict values [dict filter $orientations key chn_part*]]]
if {[llength $copies] > 1} {
  lappend problems "partition copies in different orientations: $copies"
}
verdict macro_orientation $problems "[llength $blocks] macros unturned, pin edges facing their logic"

# routing layers
set problems {}
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$max_layer ne $targets($level,max_layer)} {
  lappend problems "routing up to $max_layer, not $targets($level,max_layer)"
}
if {$settings(MAX_ROUTING_LAYER) ne $targets($level,max_layer)} {
  lappend problems "MAX_ROUTING_LAYER is $settings(MAX_ROUTING_LAYER), not $targets($level,max_layer)"
}
set top_number [[$tech findLayer $targets($level,max_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $targets($level,supply_pin_layer)} {
          lappend problems "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set supply_number [[$tech findLayer $targets($level,supply_pin_layer)] getRoutingLevel]
if {$supply_top != $supply_number} {
  lappend problems "power grid tops out on level $supply_top, not $targets($level,supply_pin_layer)"
}
verdict routing_layers $problems "signals up to $max_layer, supply grid up to $targets($level,supply_pin_layer)"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc passes {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc clock_port {iterm} {
  while {1} {
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[passes $inst]} {
      set iterm [input_pin $inst]
    } else {
      return ""
    }
  }
}

# What drives a net, through buffers and inverters: {port NAME}, {pin INST/PIN}, {flop INST} or
# {cell INST} for any other logic.
proc trace_net {net} {
  while {1} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {[[$inst getMaster] isSequential]} {
      return [list flop $inst]
    }
    if {![passes $inst]} {
      return [list cell [$inst getName]]
    }
    set net [[input_pin $inst] getNet]
  }
}

proc source_of {iterm} {
  trace_net [$iterm getNet]
}

# The net that feeds a sink: a scan output port or an instance pin.
proc sink_net {block sink} {
  if {[regexp {^(.*)/([^/]*)$} $sink -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      return "NULL"
    }
    return [[$inst findITerm $pin] getNet]
  }
  set bterm [$block findBTerm $sink]
  if {$bterm eq "NULL"} {
    return "NULL"
  }
  return [$bterm getNet]
}

# spare cells go by their name prefix, and no chain takes them
set spare_prefix [expr {[info exists settings(SPARE_PREFIX)] ? $settings(SPARE_PREFIX) : ""}]
proc is_spare {inst} {
  global spare_prefix
  expr {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]}
}

set scan_flops {}
foreach inst $cells {
  if {[is_spare $inst]} continue
  if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
    dict set scan_flops $inst [clock_port [$inst findITerm CLK]]
  }
}

set first_stages {}
dict for {inst port} $scan_flops {
  lassign [source_of [$inst findITerm D]] kind source
  if {$kind eq "flop" && [dict exists $scan_flops $source]} {
    set source_port [dict get $scan_flops $source]
  } elseif {$kind eq "flop"} {
    set source_port [clock_port [$source findITerm CLK]]
  } else {
    continue
  }
  if {$source_port ne "" && $source_port ne $port} {
    dict set first_stages $inst 1
  }
}

set problems {}
set stitched {}
foreach chain $targets($level,chains) {
  lassign $chain bit clock sink source
  set start [expr {$source eq "" ? [list port "scan_in\[$bit\]"] : [list pin $source]}]
  set found [trace_net [sink_net $block $sink]]
  set members {}
  while {[lindex $found 0] eq "flop"} {
    set inst [lindex $found 1]
    if {[dict exists $stitched $inst]} {
      lappend problems "chain $bit: [$inst getName] already in chain [dict get $stitched $inst]"
      break
    }
    dict set stitched $inst $bit
    lappend members $inst
    if {[is_spare $inst]} {
      lappend problems "chain $bit: spare cell [$inst getName] in the chain"
      break
    }
    if {[$inst findITerm SI] eq "NULL"} {
      lappend problems "chain $bit: [$inst getName] is no scan flop"
      break
    }
    set found [source_of [$inst findITerm SI]]
  }
  if {$found ne $start} {
    lappend problems "chain $bit: traced back from $sink to $found, not to [lindex $start 1]"
  }
  if {[llength $members] == 0} {
    lappend problems "chain $bit: no flops"
    continue
  }
  set domains [lsort -unique [lmap inst $members {dict get $scan_flops $inst}]]
  if {$domains ne [list $clock]} {
    lappend problems "chain $bit: clocks $domains, not $clock alone"
  }
  set last [lindex $members 0]
  if {[dict exists $first_stages $last]} {
    lappend problems "chain $bit ends on the synchronizer first stage [$last getName]"
  }
  puts "  chain $bit on $clock: [llength $members] flops, ending on [$last getName]"
}
dict for {inst port} $scan_flops {
  if {![dict exists $stitched $inst]} {
    lappend problems "[$inst getName] on $port is in no chain"
  }
}
foreach pass $targets($level,passes) {
  lassign $pass from to
  set found [trace_net [sink_net $block $to]]
  if {[lindex $found 1] ne $from} {
    lappend problems "$to is driven from $found, not from $from"
  }
}
set configured [llength $settings(SCAN_CHAINS)]
if {$configured != [llength $targets($level,chains)]} {
  lappend problems "SCAN_CHAINS lists $configured chains, not [llength $targets($level,chains)]"
}
verdict scan_chains $problems "[llength $targets($level,chains)] chains over [dict size $scan_flops] scan flops, [dict size $first_stages] synchronizer first stages"

# Spare cells: fixed, the logic and ties dont_touch and the flops not, since a dont_touch
# register stops the clock tree builder. Every input is on a spare tie cell that feeds spares
# alone, every other output is open, and the area is within 20% of the setting.
set problems {}
set spares {}
foreach inst $cells {
  if {[is_spare $inst]} {
    lappend spares $inst
  }
}
set spare_area 0.0
set spare_ties 0
if {$spare_prefix eq "" || ![info exists settings(SPARE_AREA)]} {
  lappend problems "SPARE_PREFIX or SPARE_AREA missing from the flow settings"
} elseif {[llength $spares] == 0} {
  lappend problems "no cell named $spare_prefix*"
}
foreach inst $spares {
  set name [$inst getName]
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set tie [string match TIELO* [$master getName]]
  incr spare_ties $tie
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$inst getPlacementStatus], not FIRM"
  }
  if {[$master isSequential] && [$inst isDoNotTouch]} {
    lappend problems "$name is a dont_touch register"
  } elseif {![$master isSequential] && ![$inst isDoNotTouch]} {
    lappend problems "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$tie} {
      foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {![is_spare [$load getInst]]} {
          lappend problems "$pin drives [[$load getInst] getName], no spare cell"
        }
      }
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        lappend problems "$pin drives a port"
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || ![is_spare [$driver getInst]] || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        lappend problems "$pin is not on a spare tie cell"
      }
    } elseif {$net ne "NULL"} {
      lappend problems "$pin drives [$net getName]"
    }
  }
}
if {[info exists settings(SPARE_AREA)] && abs($spare_area - $settings(SPARE_AREA)) > 0.2 * $settings(SPARE_AREA)} {
  lappend problems [format "%.1f um2 of spare cells, not within 20%% of %s" $spare_area $settings(SPARE_AREA)]
}
verdict spare_cells $problems [format "%d spare cells in %d clusters, %.1f um2, fixed and tied off" \
  [llength $spares] $spare_ties $spare_area]

# macro placement
set problems {}
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] at [box_text $box] leaves the core"
  }
  foreach other $blocks {
    if {$other ne $inst && [$inst getName] < [$other getName] && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$other getBBox]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  lassign [$inst getLocation] x y
  set grid [$tech getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "cells: $message"
}
verdict macro_placement $problems "[llength $blocks] macros fixed inside the core, no overlaps, cells legal"

# supplies
set problems {}
foreach inst [concat $blocks $cells] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net grid: $message"
  }
}
verdict supplies $problems "every supply pin on its net, VDD and VSS grids connected"

# constraints, one mode at a time
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    global unmatched
    set result [uplevel 1 [list checked_QUERY {*}$args]]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend unmatched "[sta::sdc_filename]: QUERY $args"
    }
    return $result
  }]
}

# Loads of the test_mode port past its buffers, as {pin is_clock_gate} pairs.
proc test_mode_loads {} {
  global block
  set loads {}
  set nets [checked_get_nets [list [[[$block findBTerm test_mode] getNet] getName]]]
  while {[llength $nets]} {
    set next {}
    foreach pin [checked_get_pins -of_objects $nets] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [checked_get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $reference]} {
        foreach output [checked_get_pins -of_objects $cell] {
          if {[get_property $output direction] eq "output"} {
            lappend next [checked_get_nets -of_objects $output]
          }
        }
      } else {
        lappend loads [list $pin [string match ICG* $reference]]
      }
    }
    set nets $next
  }
  return $loads
}

foreach sdc $::env(CHECK_SDC) {
  sta::clear_sta
  source $::env(PLATFORM_DIR)/setRC.tcl
  set unmatched {}
  set problems {}
  if {[catch {read_sdc $sdc} message]} {
    lappend problems "reading $sdc: $message"
  }
  foreach entry $unmatched {
    lappend problems "matches nothing: $entry"
  }
  verdict "constraints_match [file tail $sdc]" $problems "every object named in $sdc exists"

  # With test_mode held at 1 every clock gate is open through its SE pin, and OpenSTA then passes
  # no clock edge through the gate at all. Such a mode is timed with the gates passing the clock,
  # as in silicon: test_mode is released at the gates and held at 1 on its other loads.
  set loads [test_mode_loads]
  set held_open 0
  set released {}
  foreach load $loads {
    lassign $load pin gate
    if {$gate && [sta::pin_sim_logic_value $pin] eq "1"} {
      incr held_open
      lappend released [get_full_name $pin]
    }
  }
  if {$held_open} {
    unset_case_analysis [checked_get_ports test_mode]
    foreach load $loads {
      lassign $load pin gate
      if {!$gate} {
        set_case_analysis 1 $pin
      }
    }
    puts "  $held_open clock gates held open by test_mode are timed as passing the clock, their SE pins not judged"
  }

  set problems {}
  estimate_parasitics -placement
  # The report file carries the process id, since the bad cases run side by side on one database.
  set report [file join [file dirname $::env(CHECK_DB)] check_setup_[pid].txt]
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $report
  # OpenSTA counts an endpoint that only a maximum delay bounds, such as a partition's raw reset
  # pin with its arrival unclocked, as unconstrained. Such a pin passes once a path to it is seen
  # with a required time. A spare flop's tied clock pin counts as unclocked too, and is left to the
  # spare cell check.
  set channel [open $report]
  set kind ""
  set bounded 0
  set spare_clocks 0
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
    if {$line eq "" || $line in $released} continue
    if {$kind eq "unclocked register/latch pins" && $spare_prefix ne "" && [string match $spare_prefix*/CLK $line]} {
      incr spare_clocks
      continue
    }
    if {$kind eq "unconstrained endpoints" && [string match */* $line]} {
      set paths [find_timing_paths -path_delay max -to [checked_get_pins [list $line]]]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
        incr bounded
        continue
      }
    }
    lappend problems "$kind: $line"
  }
  close $channel
  if {$bounded} {
    puts "  $bounded endpoints bounded by a maximum delay alone"
  }
  if {$spare_clocks} {
    puts "  $spare_clocks spare flop clock pins tied off, not judged"
  }

  # check_setup passes an output whose delay was taken away, so every output needs a path with a
  # required time, unless a tie cell drives it.
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set paths [find_timing_paths -path_delay max -to $port]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} continue
    lassign [trace_net [[$block findBTerm $name] getNet]] kind driver
    if {$kind eq "cell" && [string match TIE* [[[$block findInst $driver] getMaster] getName]]} continue
    lappend problems "unconstrained output: $name"
  }

  # Only the raw resets and the test inputs held by case analysis may go without an input delay.
  check_setup -verbose -no_input_delay > $report
  set channel [open $report]
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && $name ni $targets($level,raw_resets) && $name ni {scan_en test_mode}} {
      lappend problems "$name (input without a delay)"
    }
  }
  close $channel
  file delete $report
  verdict "constrained [file tail $sdc]" $problems "no unconstrained endpoint, unclocked register or loop"
}

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
