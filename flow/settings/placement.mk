# Placement
export PLACE_DENSITY          = 0.62

# Wire RC fitted to the extraction, in every placement step that estimates parasitics
export PRE_GLOBAL_PLACE_TCL   = $(VBR_FLOW)/scripts/wire_rc.tcl
export PRE_RESIZE_TCL         = $(VBR_FLOW)/scripts/wire_rc.tcl
export PRE_DETAIL_PLACE_TCL   = $(VBR_FLOW)/scripts/place_detail.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(VBR_FLOW)/scripts/place_global.tcl

# Spare-cell clusters (spare_cells.tcl): one on a grid of this pitch over the L, and rings of this many
# at this radius around the register port, the configuration bridge, the sequencer and the saturation
# unit, in um. On the global placement of release 1.0.1's flow, a 13 um grid and rings of 8 at 10 um
# gave 84 clusters of 7 cells (19 ring places clear of the SRAMs), 588 cells, about 1.1% of the cells.
export VBR_SPARE_PITCH        = 13
export VBR_SPARE_RING         = 8
export VBR_SPARE_RADIUS       = 10
export POST_RESIZE_TCL        = $(VBR_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(VBR_FLOW)/scripts/place_finish.tcl

# Repair of slew and capacitance keeps 20% below the limits, in every repair_design of the flow.
# In run 10 the flow's estimates saw every net within the 320 ps slew limit, and sign-off's extraction
# found 139 pins over it at SS, the worst at 424.5 ps. With wire_rc.tcl the global-route estimate
# still reads up to 1.22 times low on slew and net capacitance, which 20% covers.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
# Padding in sites on each side of the clock gates and the tree's buffers, from detailed placement on
# (flow/scripts/clock_padding.tcl)
export VBR_CLOCK_GATE_PAD     = 18
export VBR_CLOCK_BUFFER_PAD   = 4
export VBR_CLOCK_PAD_BUFFERS  = $(CTS_BUF_LIST)
