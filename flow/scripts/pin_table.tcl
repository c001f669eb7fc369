# Pin table reader, shared by the pin placement and the floorplan check

# Bit names of a table port: NAME, NAME[i] or NAME[first:last], in that order along the edge
proc pin_table_bits {port} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[regexp {^\w+(\[\d+\])?$} $port]} {
    return [list $port]
  }
  error "bad port $port"
}

# Rows as {edge order bits layer pitch from to}, sorted by edge and order
proc pin_table_read {path} {
  set header {port edge order layer pitch from to}
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set rows {}
  set header_seen 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {!$header_seen} {
      if {$fields ne $header} {
        error "$path:$number: header must be the tab-separated columns $header"
      }
      set header_seen 1
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path:$number: [llength $fields] fields, not [llength $header]"
    }
    lassign $fields port edge order layer pitch from to
    if {$edge ni {west east south north}} {
      error "$path:$number: no edge $edge"
    }
    if {![string is integer -strict $order] || $order < 1} {
      error "$path:$number: order $order is no positive integer"
    }
    foreach value [list $pitch $from $to] {
      if {![string is double -strict $value] || $value < 0} {
        error "$path:$number: $value is no length in um"
      }
    }
    if {$pitch <= 0 || $from > $to} {
      error "$path:$number: pitch $pitch, span $from to $to"
    }
    lappend rows [list $edge $order [pin_table_bits $port] $layer $pitch $from $to]
  }
  if {!$header_seen} {
    error "$path: no header"
  }

  set rows [lsort -integer -index 1 $rows]
  set rows [lsort -index 0 $rows]
  set previous {}
  foreach row $rows {
    set key [lrange $row 0 1]
    if {$key eq $previous} {
      error "$path: two rows at order [lindex $key 1] on the [lindex $key 0] edge"
    }
    set previous $key
  }
  return $rows
}
