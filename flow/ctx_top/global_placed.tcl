# the soft blockages over the strips serve global placement alone
# The detailed placer moves cells out of soft blockages, which took the spare clusters out of the gaps between the
# lanes and left the gaps' rows beyond their 40 um reach, so the blockages go before the spares are inserted.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
