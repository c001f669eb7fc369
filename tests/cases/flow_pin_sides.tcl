# Bad input: a west-edge pin moved to the east edge
foreach bterm [$block getBTerms] {
  if {[string match lane* [$bterm getName]] || [string match *_rx_* [$bterm getName]]} {
    set moved $bterm
    break
  }
}
set bpin [lindex [$moved getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 200}] $y [$die xMax] [expr {$y + 24}]
