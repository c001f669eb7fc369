# Hold repair on the routed level, sourced as the ECO stage's edits
#
# The estimate before routing leaves each endpoint's hold to within a few picoseconds of the
# margin, and routing moves it either way. Here every corner of the stage reads the extracted
# parasitics, and repair buffers the endpoints under HOLD_ROUTED_MARGIN while
# setup keeps its room. New nets are estimated until the final stage extracts them.

# extracted parasitics (flow/scripts/extract.tcl)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_DIR)/route.spef
}

proc hold_report {label} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "hold repair: no hold path at $corner"
    }
    set path [lindex $paths 0]
    utl::report [format "Hold %s, %s: %+.1f ps at %s" $label $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

hold_report before

# repair, with the delay cells that the post-tree repair also takes
set before [llength [get_cells -quiet hold*]]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_ROUTED_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
utl::report "Hold repair on the routed level: [expr {[llength [get_cells -quiet hold*]] - $before}] cells\
  at a margin of $::env(HOLD_ROUTED_MARGIN) ps"

hold_report after
