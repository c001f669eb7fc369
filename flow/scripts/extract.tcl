# Extracted parasitics of the routed database for the ECO stage, in a session of its own, since
# extraction encodes every wire afresh and the ECO compares the wires of the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/route.spef
