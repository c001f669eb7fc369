# Bad input: a quarter of the core more cell area than the placed partition holds
set core [$block getCoreArea]
set filler [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set area [expr {[$filler getWidth] * [$filler getHeight]}]
set count [expr {int(0.25 * [$core dx] * [$core dy] / $area)}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $filler "bad_filler_$i"
}
