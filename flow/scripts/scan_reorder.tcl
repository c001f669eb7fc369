# Scan chains reordered by clock leaf after the tree is built
#
# Each chain of SCAN_CHAINS keeps its flops, its first and its last flop. Its other flops are put
# in runs by the net at their clock pin, the leaves in the order in which they first appear along
# the chain and the leaf of the last flop last, and within a leaf nearest flop next. Every flop
# passes the net that fed its old successor's scan input on to its new one, so a buffer that sits
# on a link stays with the flop that drives it and the chain keeps its length and inversions.

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passes {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# What drives a net, through buffers and inverters: {port NAME}, {pin INST/PIN}, {flop INST} or
# {cell INST}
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
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

proc sink_net {block sink} {
  if {[regexp {^(.*)/([^/]*)$} $sink -> inst_name pin]} {
    return [[[$block findInst $inst_name] findITerm $pin] getNet]
  }
  return [[$block findBTerm $sink] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc leaf_of {inst} {
  [$inst findITerm CLK] getNet
}

proc cross_links {members} {
  set count 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    if {[leaf_of $from] ne [leaf_of $to]} {
      incr count
    }
  }
  return $count
}

set total_before 0
set total_after 0
set total_links 0
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock bit sink source
  set start [expr {$source eq "" ? [list port "scan_in\[$bit\]"] : [list pin $source]}]

  # members, traced back from the sink
  set members {}
  set found [trace_net [sink_net $block $sink]]
  while {[lindex $found 0] eq "flop"} {
    set members [linsert $members 0 [lindex $found 1]]
    set found [trace_net [[[lindex $found 1] findITerm SI] getNet]]
  }
  if {$found ne $start} {
    error "scan chain $bit traces back from $sink to $found, not to [lindex $start 1]"
  }
  if {[llength $members] < 3} {
    utl::report "Scan chain $bit: [llength $members] flops, left as it is"
    continue
  }

  # runs by leaf
  set first [lindex $members 0]
  set last [lindex $members end]
  set runs {}
  foreach inst [lrange $members 0 end-1] {
    dict lappend runs [leaf_of $inst] $inst
  }
  set tail_leaf [leaf_of $last]
  if {[dict exists $runs $tail_leaf] && $tail_leaf ne [leaf_of $first]} {
    set tail_run [dict get $runs $tail_leaf]
    dict unset runs $tail_leaf
    dict set runs $tail_leaf $tail_run
  }
  set order [list $first]
  set here [centre $first]
  foreach run [dict values $runs] {
    set run [lsearch -all -inline -exact -not $run $first]
    while {[llength $run]} {
      set best ""
      set index 0
      foreach inst $run {
        set length [distance $here [centre $inst]]
        if {$best eq "" || $length < $best} {
          lassign [list $length $index] best best_index
        }
        incr index
      }
      set inst [lindex $run $best_index]
      set run [lreplace $run $best_index $best_index]
      lappend order $inst
      set here [centre $inst]
    }
  }
  lappend order $last

  # relink
  set feeds {}
  foreach inst [lrange $members 0 end-1] next [lrange $members 1 end] {
    dict set feeds $inst [[$next findITerm SI] getNet]
  }
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] disconnect
  }
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [dict get $feeds $previous]
  }

  set before [cross_links $members]
  set after [cross_links $order]
  incr total_before $before
  incr total_after $after
  incr total_links [expr {[llength $members] - 1}]
  set leaves [llength [lsort -unique [lmap inst $members {leaf_of $inst}]]]
  utl::report "Scan chain $bit on $clock: [llength $members] flops on $leaves leaves,\
    $before links across leaves before, $after after"
}
utl::report "Scan links across leaves: $total_before before, $total_after after, of $total_links"
estimate_parasitics -placement
