# CHANNELS OPEN FOR FILL
# The placement blockages over the pin channels end here, so that their rows are filled.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
