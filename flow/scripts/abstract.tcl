# Views of a level for the level above: a timing model for one corner and the abstract LEF. Environment:
# ABSTRACT_CORNER, ABSTRACT_LIBS, ABSTRACT_DB, ABSTRACT_SPEF (empty before routing), ABSTRACT_SDC,
# ABSTRACT_DIR.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The port drivers stay out of the model: write_timing_model would count the clock port's driving
# cell into every arc.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}

# routed: built tree and extracted wires
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
