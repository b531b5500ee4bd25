# Supply pins of the cells that repair added
global_connect

# Release the macro pin channels, so that the tree and hold repair can put buffers next to the pins
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}
