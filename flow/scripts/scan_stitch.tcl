# Scan chain stitching by clock leaf after global placement
#
# SCAN_CHAINS lists each chain as {clock_port scan_in_bit sink ?source?}. The chain runs from the
# port scan_in[scan_in_bit], or from the source, a partition's scan output pin, to the sink, a scan
# output port or a partition's scan input pin. A chain takes scan flops of its own clock domain
# only, and chains of one domain share its flops. No chain ends on the first stage of a
# synchronizer, because that stage must feed its second stage and nothing else outside the chain.
#
# A scan link between two flops on one leaf of the clock tree needs little or no hold repair, while
# a link across leaves sees their skew. The flops of a domain are therefore taken clock net by clock net
# (a gate's output or the root net), and each net's flops in the order in which the tree builder
# clusters them, so that its leaves become runs of the chain. flow/scripts/scan_reorder.tcl puts
# the flops of each chain in order of the real leaves after the tree is built.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set buffer_in A
set buffer_out Y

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

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through clock gates and buffers.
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
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set iterm [input_pin $inst]
    } else {
      return ""
    }
  }
}

# The register that drives a data pin directly or through buffers and inverters, if any.
proc source_register {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return [expr {[$inst findITerm CLK] eq "NULL" ? "" : $inst}]
    }
    if {!([is_buffer $inst] || [is_inverter $inst])} {
      return ""
    }
    set iterm [input_pin $inst]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Position of a point of the unit square along the curve by which the tree builder sorts the sinks
# of a net before it cuts them into clusters (computeTheta of TritonCTS's sink clustering). Its
# clusters are runs of this order, whatever size it settles on.
proc curve_position {x y} {
  # The builder recurses until the point sits on the corner (1, 1) within one double epsilon. Thirty
  # levels already fix the position to double precision.
  set epsilon 2.220446049250313e-16
  set quads {}
  while {[llength $quads] < 30 && (1.0 - $x >= $epsilon || 1.0 - $y >= $epsilon)} {
    set east [expr {2.0 * $x >= 1.0}]
    set north [expr {2.0 * $y >= 1.0}]
    lappend quads [expr {$east ? ($north ? 2 : 3) : ($north ? 1 : 0)}]
    set x [expr {2.0 * abs($x - 0.5)}]
    set y [expr {2.0 * abs($y - 0.5)}]
  }
  set position 0.5
  foreach quad [lreverse $quads] {
    if {$quad % 2} {
      set position [expr {1.0 - $position}]
    }
    set position [expr {fmod(($quad + $position) / 4.0 + 0.875, 1.0)}]
  }
  return $position
}

# Flops of one clock net along the curve, from their clock pins scaled to the net's bounding box
proc curve_order {flops} {
  set points {}
  foreach inst $flops {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend points [list $inst $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set x [expr {$x_span ? double($x - $x_min) / $x_span : 0.0}]
    set y [expr {$y_span ? double($y - $y_min) / $y_span : 0.0}]
    lappend keyed [list [curve_position $x $y] $inst]
  }
  lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}
}

# scan flops by clock domain, spare cells aside
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  dict lappend domains $port $inst
  dict set domain_of $inst $port
}

# first stages of synchronizers: fed straight from a register of another domain
set first_stages {}
dict for {inst port} $domain_of {
  set source [source_register [$inst findITerm D]]
  if {$source eq ""} continue
  set source_port [clock_port [$source findITerm CLK]]
  if {$source_port ne "" && $source_port ne $port} {
    dict set first_stages $inst 1
  }
}

# scan input net, after the port buffer if there is one
proc scan_source {block bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[output_pin [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# Centre of a port or of an instance pin, INST/PIN
proc terminal_centre {block name} {
  if {[regexp {^(.*)/([^/]*)$} $name -> inst_name pin]} {
    set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  } else {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net driven by a partition's scan output pin
proc pin_source {block source} {
  regexp {^(.*)/([^/]*)$} $source -> inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$source drives no net"
  }
  return $net
}

# Takes the sink off its present driver and returns what the chain must drive: {buffer pin} for
# the input of a port buffer in front of an output port, which stays as the chain's last cell,
# else {pin} or {port}.
proc detach_sink {block sink} {
  if {[regexp {^(.*)/([^/]*)$} $sink -> inst_name pin]} {
    set kind pin
    set point [[$block findInst $inst_name] findITerm $pin]
  } else {
    set kind port
    set point [$block findBTerm $sink]
    set driver [driver_of [$point getNet]]
    if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [[$point getNet] getITerms]] == 1} {
      set kind buffer
      set point [input_pin [$driver getInst]]
    }
  }
  set old_net [$point getNet]
  $point disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_of $old_net]
    set loads [expr {[llength [$old_net getITerms]] - ($driver ne "" ? 1 : 0)}]
    if {$loads == 0 && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  return [list $kind $point]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

dict for {port flops} $domains {
  set chains {}
  foreach chain $::env(SCAN_CHAINS) {
    if {[lindex $chain 0] eq $port} {
      lappend chains $chain
    }
  }
  if {[llength $chains] == 0} {
    error "no scan chain for the [llength $flops] scan flops on $port"
  }

  # clock nets in turn, each along the curve and the nearest end first, from the south-west
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set paths [lmap members [dict values $groups] {curve_order $members}]
  set ordered {}
  set here {0 0}
  while {[llength $paths]} {
    set best ""
    set index 0
    foreach path $paths {
      foreach end {0 end} {
        set length [distance $here [centre [lindex $path $end]]]
        if {$best eq "" || $length < $best} {
          lassign [list $length $index $end] best best_index best_end
        }
      }
      incr index
    }
    set path [lindex $paths $best_index]
    set paths [lreplace $paths $best_index $best_index]
    if {$best_end eq "end"} {
      set path [lreverse $path]
    }
    lappend ordered {*}$path
    set here [centre [lindex $path end]]
  }
  utl::report "Scan flops on $port: [llength $ordered] on [dict size $groups] clock nets"

  set count [llength $chains]
  set total [llength $ordered]
  set index 0
  foreach chain $chains {
    lassign $chain clock bit sink source
    if {$source eq ""} {
      set source "scan_in\[$bit\]"
    }
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    incr index

    # run from the end nearer the source to the end nearer the sink
    set start [terminal_centre $block $source]
    set finish [terminal_centre $block $sink]
    set forward [expr {[distance $start [centre [lindex $members 0]]] + [distance [centre [lindex $members end]] $finish]}]
    set backward [expr {[distance $start [centre [lindex $members end]]] + [distance [centre [lindex $members 0]] $finish]}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }

    # no synchronizer first stage at the end
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $members $end]]} {
      incr end -1
    }
    if {[dict exists $first_stages [lindex $members $end]]} {
      error "scan chain $bit holds first stages only"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    if {[string match */* $source]} {
      set net [pin_source $block $source]
    } else {
      set net [scan_source $block $bit]
    }
    lassign [detach_sink $block $sink] kind sink_point
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    if {$kind eq "buffer"} {
      $sink_point connect $net
    } else {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
      lassign [centre [lindex $members end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $buffer_in] connect $net
      set out_net [odb::dbNet_create $block "scan_chain_${bit}_out"]
      [$buffer findITerm $buffer_out] connect $out_net
      $sink_point connect $out_net
    }
    utl::report "Scan chain $bit on $clock from $source to $sink: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
