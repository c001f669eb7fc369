# After global placement: the placement guides go, then the scan chains are stitched
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/scripts/scan_stitch.tcl
