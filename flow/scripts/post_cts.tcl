# After the clock tree: the constraints read afresh, so that the port budgets count from the mean
# arrival of the built tree, then the timing repair that the stock step skips, and legalization
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
