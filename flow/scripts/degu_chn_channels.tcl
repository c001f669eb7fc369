# Placement guides for global placement only, taken away again before legalization because the
# detailed placer counts any blockage over a tap cell as a misplaced tap. The channels between
# the partitions carry the wires to their pins and the repeaters on them, so the top's logic is
# held to a fifth of their area.

set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions {}
foreach part {0 1 2 3} {
  lappend partitions [[$block findInst u_part$part] getBBox]
}
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  $blockage setMaxDensity 20
}
