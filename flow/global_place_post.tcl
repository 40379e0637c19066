source flow/scan_stitch.tcl

# The decoder room has steered global placement. The legalizer treats any blockage as closed
# rows, taps inside it included, so the room is released here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
