# Hold repair on the routed top
source flow/scripts/hold_repair.tcl
