# Pin channels before legalization

# Open the pin channels to the legalizer. Their blockages hold global placement to half density
# there, but the legalizer treats any blockage that is not soft as full.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
