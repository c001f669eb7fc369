# After global placement: the placement guides go, the scan chains are stitched and the spare
# cells added
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/scripts/scan_stitch.tcl
source flow/scripts/spare_cells.tcl
