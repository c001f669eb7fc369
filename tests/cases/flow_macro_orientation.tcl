# Bad input: the south-west macro mirrored in place, so that its pins face away from its logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
set macro [lindex [lsort -integer -index 1 [lsort -integer -index 0 $macros]] 0 2]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$macro getOrient]]
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
