# Pin placement from the level's pin table (PIN_TABLE)
#
# Rows that follow one another on an edge with the same layer, pitch and span form one group, and
# the group's pins are spread evenly over the span. Each pin goes on the nearest track of its
# layer, at least one pitch after the pin before it. A pin is a 0.2 um stub along its track,
# inside the die and touching its edge.

source flow/scripts/pin_table.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set length 0.2

set rows [pin_table_read $::env(PIN_TABLE)]

# every signal port exactly once
set listed {}
foreach row $rows {
  foreach name [lindex $row 2] {
    if {[dict exists $listed $name]} {
      error "$name is listed twice in $::env(PIN_TABLE)"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "$::env(PIN_TABLE) lists $name, which is no port of [$block getName]"
    }
    dict set listed $name 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "[$bterm getName] is missing from $::env(PIN_TABLE)"
  }
}

# groups
set groups {}
set group_key {}
foreach row $rows {
  lassign $row edge order bits layer pitch from to
  set key [list $edge $layer $pitch $from $to]
  if {$key ne $group_key} {
    lappend groups [list $key {}]
    set group_key $key
  }
  lset groups end 1 [concat [lindex $groups end 1] $bits]
}

set edge_end {}
foreach group $groups {
  lassign $group key names
  lassign $key edge layer pitch from to
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "no layer $layer"
  }
  set edge_length [expr {$edge in {west east} ? $height : $width}]
  if {$to > $edge_length} {
    error "$edge group [lindex $names 0] to [lindex $names end] reaches $to um, past the $edge_length um edge"
  }

  # tracks across the edge
  set grid [$block findTrackGrid $tech_layer]
  if {$grid eq "NULL"} {
    error "no tracks on $layer"
  }
  if {$edge in {west east}} {
    set patterns [$grid getNumGridPatternsY]
    lassign [$grid getGridPatternY 0] origin count spacing
  } else {
    set patterns [$grid getNumGridPatternsX]
    lassign [$grid getGridPatternX 0] origin count spacing
  }
  if {$patterns != 1} {
    error "$layer has $patterns track patterns across the $edge edge"
  }
  set offset [expr {$origin / double($dbu)}]
  set track_pitch [expr {$spacing / double($dbu)}]
  set stride [expr {round($pitch / $track_pitch)}]
  if {$stride < 1 || abs($stride * $track_pitch - $pitch) > 1e-6} {
    error "pitch $pitch on $layer is no whole number of its $track_pitch um tracks"
  }

  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set low $from
  set track [expr {-$stride}]
  foreach name $names {
    set track [expr {max($track + $stride, round(($low - $offset) / $track_pitch))}]
    set along [expr {$offset + $track * $track_pitch}]
    if {$name eq [lindex $names 0] && [dict exists $edge_end $edge] && $along < [dict get $edge_end $edge] + $pitch} {
      error "$edge group from $name at $along um overlaps the group before it"
    }
    switch $edge {
      west { set location [list [expr {$length / 2}] $along]; set size [list $length 0.024] }
      east { set location [list [expr {$width - $length / 2}] $along]; set size [list $length 0.024] }
      south { set location [list $along [expr {$length / 2}]]; set size [list 0.024 $length] }
      north { set location [list $along [expr {$height - $length / 2}]]; set size [list 0.024 $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set low [expr {$low + $step}]
  }
  dict set edge_end $edge $along
}
