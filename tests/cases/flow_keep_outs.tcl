# Bad input: a cell moved into the halo beside the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L" && [$inst isPlaced]} {
    set cell $inst
    break
  }
}
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + 500}] [[$macro getBBox] yMin]
