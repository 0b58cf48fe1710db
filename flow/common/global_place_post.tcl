# PIN FACE BANDS
# The partial blockages in front of the macro pin faces only steer global
# placement. The detailed placer would treat them as hard, so they go now and
# leave the space to repair and hold buffers.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(SCAN_STITCH_TCL)
