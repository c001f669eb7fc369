# Worst slack of the paths that release 1.3 changes, and of every hclk path, for its run record
# Run from the repository root: sta -no_splash -exit eco/meco_paths.tcl (flat settings as in checks/flat.mk)

set flat_check meco_paths
source checks/flat_load.tcl

set side [expr {$::env(FLAT_CORNER) eq "slow" ? "max" : "min"}]
set groups [list \
  "write strobe (spare_06_flop0)" {spare_06_flop0/D} \
  "flag (spare_06_flop1)" {spare_06_flop1/D} \
  "response registers" {u_ahb_regs.hresp$_SDFF_PN0_/D u_ahb_regs.hreadyout$_SDFF_PN1_/D u_ahb_regs.error_first$_SDFF_PN0_/D} \
  "read data bit 1" {u_ahb_regs.hrdata[1]$_DFFE_PP_/D}]
foreach {label pins} $groups {
  set found [get_pins -quiet $pins]
  if {[llength $found] == 0} {
    puts [format "%-34s %s" $label "no such pin"]
    continue
  }
  set paths [find_timing_paths -path_delay $side -to $found -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-34s %s" $label "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-34s %8s ps from %s" $label [flat_ps [$path slack]] \
    [get_full_name [[[$path path] start_path] pin]]]
}
set paths [find_timing_paths -path_delay $side -to [get_clocks hclk] -group_path_count 1]
set path [lindex $paths 0]
puts [format "%-34s %8s ps at %s" "every hclk endpoint" [flat_ps [$path slack]] [get_full_name [$path pin]]]
