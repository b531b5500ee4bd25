# After global placement (POST_GLOBAL_PLACE_TCL): scan chains by location, then the spare cells
source $::env(VBR_FLOW)/scripts/scan_stitch.tcl
source $::env(VBR_FLOW)/scripts/spare_cells.tcl
