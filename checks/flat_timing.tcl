# Flat setup and hold of one mode at one corner, across the partition edges
# Run from the repository root: sta -no_splash -exit checks/flat_timing.tcl (settings in checks/flat.mk)

set flat_check flat_timing
source checks/flat_load.tcl

proc worst_path {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc path_summary {ends} {
  set worst [worst_path $ends]
  if {$worst eq ""} {
    return "no path"
  }
  set path [$worst path]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [$path pin]]
  return "[flat_ps [$worst slack]] ps, $start to $finish"
}

# whole design
sta::worst_slack_cmd max
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  flat_fail "no timing endpoints"
}
set failed {}
foreach {check side} {setup max hold min} {
  set worst($check) [flat_ps [sta::worst_slack_cmd $side]]
  set total [flat_ps [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  puts "  $check: worst slack $worst($check) ps, TNS $total ps, $violations of $endpoints endpoints failing"
  set worst_path [path_summary [find_timing_paths -path_delay $side -group_path_count 1]]
  puts "  worst $check path: $worst_path"
  if {$worst($check) < 0} {
    lappend failed "$check worst slack $worst($check) ps, TNS $total ps, $violations endpoints, worst path $worst_path"
  }
}

# partition edges
# One search through every partition pin gives the worst crossing path of each path group, for
# setup and hold at once.
if {$flat_level eq "degu_chn"} {
  set edge_pins [get_pins u_part*/*]
  foreach end [find_timing_paths -path_delay min_max -through $edge_pins -group_path_count 1] {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set clock [$end target_clk]
    set capture [expr {$clock eq "NULL" ? "no clock" : [sta::get_name $clock]}]
    if {[$end is_path_delay]} {
      set capture "$capture, set_max_delay"
    }
    set line "partition edge, $check at $capture: [path_summary [list $end]]"
    puts "  $line"
    if {[$end slack] < 0} {
      lappend failed $line
    }
  }
}

# hold inside each copy
# We compare each copy's register-to-register hold with the partition alone, from the log of the
# partition's own run at the same mode and corner, where one exists. The search from and to the
# copy's cells is slow, so it runs only where the copy's worst hold path comes from outside.
set alone_hold ""
set alone_log [flat_setting FLAT_ALONE_LOG ""]
if {$alone_log ne "" && [file readable $alone_log]} {
  set handle [open $alone_log]
  regexp -line {^  internal hold: (-?[\d.]+) ps} [read $handle] -> alone_hold
  close $handle
}
set scopes [expr {$flat_level eq "degu_chn" ? [lmap copy $flat_copies { string cat u_part $copy / }] : [list ""]}]
foreach scope $scopes {
  set cells [get_cells $scope*]
  set worst_end [worst_path [find_timing_paths -path_delay min -to $cells -group_path_count 1]]
  set inside 0
  if {$worst_end ne ""} {
    set start [[[$worst_end path] start_path] pin]
    set inside [expr {![$start is_top_level_port] && [string match $scope* [get_full_name $start]]}]
  }
  if {!$inside} {
    set worst_end [worst_path [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]]
  }
  set line "  [string trim "[string trimright $scope /] internal"] hold: [path_summary $worst_end]"
  if {$scope ne "" && $alone_hold ne "" && $worst_end ne ""} {
    set flat_hold [flat_ps [$worst_end slack]]
    append line [format ", %.1f ps alone, %.1f ps worse flat" $alone_hold [expr {$alone_hold - $flat_hold}]]
  }
  puts $line
}

# verdict
if {[llength $failed]} {
  foreach failure $failed {
    puts "FAIL $flat_run: $failure"
  }
  exit 1
}
puts "PASS $flat_run: no negative slack, setup $worst(setup) ps and hold $worst(hold) ps worst, $endpoints endpoints,\
  [expr {([clock milliseconds] - $flat_start) / 1000}] s"
