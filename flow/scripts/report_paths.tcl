# Worst setup paths of a placed level at the slow corner: slack, start and end point and the
# number of cells on each path. Environment: PATHS_LIBS, PATHS_DB, PATHS_SDC, PATHS_COUNT.

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max

puts [format "%9s %5s  %-60s %s" slack cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set count [llength [lsort -unique $cells]]
  puts [format "%9.1f %5d  %-60s %s" [get_property $path_end slack] $count \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
