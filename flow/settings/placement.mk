# Placement
export PLACE_DENSITY          = 0.62

# Wire RC fitted to the extraction, in every placement step that estimates parasitics
export PRE_GLOBAL_PLACE_TCL   = $(VBR_FLOW)/scripts/wire_rc.tcl
export PRE_RESIZE_TCL         = $(VBR_FLOW)/scripts/wire_rc.tcl
export PRE_DETAIL_PLACE_TCL   = $(VBR_FLOW)/scripts/wire_rc.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(VBR_FLOW)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL        = $(VBR_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(VBR_FLOW)/scripts/place_finish.tcl

# Repair of slew and capacitance keeps 20% below the limits, in every repair_design of the flow.
# In run 10 the flow's estimates saw every net within the 320 ps slew limit, and sign-off's extraction
# found 139 pins over it at SS, the worst at 424.5 ps. With wire_rc.tcl the global-route estimate
# still reads up to 1.22 times low on slew and net capacitance, which 20% covers.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
