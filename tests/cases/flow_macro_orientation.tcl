# Bad input: the south-west macro turned so that its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
set macro [lindex [lsort -integer -index 1 [lsort -integer -index 0 $macros]] 0 2]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "R270" ? "R90" : "R270"}]
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
