# Delay and bit-to-bit spread of every Gray write pointer into the core side's synchronizer
# Run from the repository root: sta -no_splash -exit checks/gray_spread.tcl (settings in checks/flat.mk)

set flat_check gray_spread
source checks/flat_load.tcl

# the specification's limits, ps
set delay_limit 800
set spread_limit 150
set bits {0 1 2 3}
set buses_expected [expr {$flat_level eq "degu_chn" ? 4 : 1}]

puts "  delay counts from the launching register's clock pin (clock latency ignored) to the D pin of\
  stage1, plus its setup time; arrival counts from the lane clock's pin, so the spread of the four\
  arrivals includes the launch clocks' skew; both are late arrivals with the SDC's derates"

# buses
# Flat synthesis keeps the dotted register names, such as
# u_part0/u_elastic_buf.u_write_ptr_sync.stage1[2]$_DFF_P_, so the bus and bit come from the name.
set capture_pattern {^(.*)u_write_ptr_sync\.stage1\[(\d+)\]}
set launch_pattern {^(.*)write_gray\[(\d+)\]}
set buses {}
foreach cell [get_cells -hierarchical *u_write_ptr_sync.stage1*] {
  if {[regexp $capture_pattern [get_full_name $cell] -> bus bit]} {
    dict set buses $bus $bit $cell
  }
}
set complete {}
dict for {bus found} $buses {
  set found [lsort -integer [dict keys $found]]
  if {$found eq $bits} {
    lappend complete $bus
  } else {
    puts "  ${bus}u_write_ptr_sync.stage1 holds bits $found, not $bits"
  }
}
puts "  [llength $complete] write pointer buses of [llength $bits] bits: [join [lmap bus $complete { string trimright $bus . }] {, }]"
if {[llength $complete] < $buses_expected} {
  flat_fail "[llength $complete] Gray write pointer buses of [llength $bits] bits found, $buses_expected expected"
}

# delay and spread
sta::worst_slack_cmd max
set failed 0
foreach bus $complete {
  set arrivals {}
  set delays {}
  set bus_ok 1
  foreach bit $bits {
    set capture [get_full_name [dict get $buses $bus $bit]]
    set end [lindex [find_timing_paths -to [get_pins $capture/D] -path_delay max] 0]
    if {$end eq ""} {
      puts "FAIL $flat_run: no path into $capture/D"
      set failed 1
      set bus_ok 0
      continue
    }
    set path [$end path]
    set launch [get_full_name [[[$path start_path] pin] instance]]
    if {![regexp $launch_pattern $launch -> launch_bus launch_bit] || $launch_bus ne $bus || $launch_bit != $bit} {
      puts "FAIL $flat_run: $capture/D is reached from $launch, not from ${bus}write_gray\[$bit\]"
      set failed 1
      set bus_ok 0
      continue
    }

    # launching register's clock pin
    set clock_pin [get_pins $launch/CLK]
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
    set edge_time [[sta::find_clock [lindex [regexp -inline {^\S+ \S+ \S+ (\S+)} [$clock_path tag]] 1]] time rise]
    set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    set delay [sta::time_sta_ui [expr {[$path arrival] - [$clock_path arrival]}]]
    set setup [sta::time_sta_ui [$end margin]]
    set bounded [expr {[$end is_path_delay] ? "set_max_delay" : "no set_max_delay"}]
    puts [format "  %s bit %d: %s to %s/D, delay %.1f ps + setup %.1f ps, arrival %.1f ps (%s)" \
      [string trimright $bus .] $bit $launch $capture $delay $setup $arrival $bounded]
    lappend arrivals $arrival
    lappend delays [expr {$delay + $setup}]
  }
  if {!$bus_ok} continue

  set label [string trimright $bus .]
  set worst [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set verdict [expr {$worst <= $delay_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s: %s delay %.1f ps worst with setup, limit %d ps" $verdict $flat_run $label $worst $delay_limit]
  set failed [expr {$failed || $verdict eq "FAIL"}]
  set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s: %s arrival spread %.1f ps, limit %d ps" $verdict $flat_run $label $spread $spread_limit]
  set failed [expr {$failed || $verdict eq "FAIL"}]
}
exit $failed
