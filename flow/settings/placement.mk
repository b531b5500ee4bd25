# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(VBR_FLOW)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL        = $(VBR_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(VBR_FLOW)/scripts/place_finish.tcl
