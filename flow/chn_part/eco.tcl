# Hold repair on the routed partition
source flow/scripts/hold_repair.tcl
