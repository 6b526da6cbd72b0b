# ------------------------------------------------------------------------------
# gplace.tcl : laypnr soft blockages taken off after global placement
# ------------------------------------------------------------------------------

# After a routability-driven global placement, laypnr's legalizer moves cells
# far out of a soft blockage with a density limit (66 um on average at the top,
# against 3 um without it). The blockages bind global placement alone, so they
# go before the first legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
