# Release the macro pin channels, so that legalization can put the pin buffers of repair there
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Setup repair ahead of legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -verbose
