# Clock insertion delay and skew of the flat layout, judged at the slow corner and reported at the fast
# Run from the repository root: sta -no_splash -exit checks/clock_tree.tcl (settings in checks/flat.mk)

set flat_check clock_tree
source checks/flat_load.tcl

# the specification's limits, ps
set insertion_limit(core) 595
set insertion_limit(lane) 595
set insertion_limit(hclk) 350
set skew_limit(core_all) 100
set skew_limit(core_one) 80
set skew_limit(lane) 80
set skew_limit(hclk) 80
set judged [expr {$flat_corner eq "slow"}]

puts "  insertion is the late arrival of the active clock edge at a sink, with the SDC's derates,\
  measured from the clock's pin; skew is the spread of that arrival (latest minus earliest) over a group of sinks"

# sinks
source checks/clock_sinks.tcl
lassign [clock_sinks arrival] sinks unclocked
puts "  $sinks register and macro clock pins reached by a propagated clock"

# groups
sink_groups arrival group $flat_level

proc spread {clock scope} {
  upvar #0 group group
  if {![info exists group($clock,$scope)]} {
    return {}
  }
  set ranked [lsort -real -index 0 $group($clock,$scope)]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "  %s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (latest %s, earliest %s)" \
    $clock $scope [llength $ranked] $earliest $latest $skew $latest_pin $earliest_pin]
  return [list $latest $skew]
}

set results {}
proc judge {label value limit} {
  upvar #0 results results
  lappend results [list [expr {$value <= $limit ? "PASS" : "FAIL"}] [format "%s %.1f ps, limit %d ps" $label $value $limit]]
}

# core clock
set scopes [expr {$flat_level eq "degu_chn" ? {degu_chn u_part0 u_part1 u_part2 u_part3} : {chn_part}}]
foreach scope $scopes {
  set figures [spread core_clk $scope]
  if {![llength $figures]} {
    flat_fail "no core_clk sinks in $scope"
  }
  judge "core_clk skew within $scope" [lindex $figures 1] $skew_limit(core_one)
  if {$flat_level eq "degu_chn"} {
    judge "core_clk insertion in $scope" [lindex $figures 0] $insertion_limit(core)
  }
}
if {$flat_level eq "degu_chn"} {
  spread core_clk partitions
  judge "core_clk skew across the partitions and the top's own sinks" [lindex [spread core_clk all] 1] $skew_limit(core_all)
}

# lane clocks
if {$flat_level eq "degu_chn"} {
  foreach copy $flat_copies {
    set figures [spread lane${copy}_clk all]
    if {![llength $figures]} {
      flat_fail "no lane${copy}_clk sinks"
    }
    spread lane${copy}_clk degu_chn
    spread lane${copy}_clk u_part$copy
    judge "lane${copy}_clk insertion" [lindex $figures 0] $insertion_limit(lane)
    judge "lane${copy}_clk skew" [lindex $figures 1] $skew_limit(lane)
  }
} else {
  set figures [spread lane_clk chn_part]
  if {![llength $figures]} {
    flat_fail "no lane_clk sinks"
  }
  judge "lane_clk skew within chn_part" [lindex $figures 1] $skew_limit(lane)
}

# bus clock
if {$flat_level eq "degu_chn"} {
  set figures [spread hclk all]
  if {![llength $figures]} {
    flat_fail "no hclk sinks"
  }
  judge "hclk insertion" [lindex $figures 0] $insertion_limit(hclk)
  judge "hclk skew" [lindex $figures 1] $skew_limit(hclk)
}

# verdict
set failed 0
foreach result $results {
  lassign $result verdict text
  if {$judged} {
    puts "$verdict $flat_run: $text"
    set failed [expr {$failed || $verdict eq "FAIL"}]
  } else {
    puts "  $text ([expr {$verdict eq "PASS" ? "within" : "over"}] the target, reported only at this corner)"
  }
}

# An unclocked sink would hide from every figure, so it fails at either corner.
if {[llength $unclocked]} {
  flat_fail "[llength $unclocked] register or macro clock pins without a propagated clock, such as\
    [join [lrange $unclocked 0 4] {, }]"
}
if {!$judged} {
  puts "PASS $flat_run: figures reported, the targets are judged at the slow corner"
}
exit $failed
