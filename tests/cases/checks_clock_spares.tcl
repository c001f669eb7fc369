# Runs the clock sink rule of checks/clock_sinks.tcl, which the clock checks and the hand-off clock
# report share, on a small netlist, and gives its verdict as they do: FAIL on any register clock pin
# that no propagated clock reaches, and here also FAIL unless the count of sinks is CASE_SINKS.
# Environment: CASE_NETLIST, CASE_SINKS, CASE_LIBRARIES, SPARE_PREFIX.
# Run from the repository root: sta -no_splash -exit tests/cases/checks_clock_spares.tcl

foreach lib $::env(CASE_LIBRARIES) {
  read_liberty $lib
}
read_verilog $::env(CASE_NETLIST)
link_design clock_spares
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

source checks/clock_sinks.tcl
lassign [clock_sinks arrival] sinks unclocked
puts "  $sinks register and macro clock pins reached by a propagated clock"
foreach key [lsort [array names arrival]] {
  puts "  sink $key"
}
set failed 0
if {[llength $unclocked]} {
  puts "FAIL clock_sinks: [llength $unclocked] register or macro clock pins without a propagated clock: [join [lsort $unclocked] {, }]"
  set failed 1
}
if {$sinks != $::env(CASE_SINKS)} {
  puts "FAIL clock_sinks: $sinks sinks, $::env(CASE_SINKS) expected"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock_sinks: $sinks sinks, no unclocked clock pin"
