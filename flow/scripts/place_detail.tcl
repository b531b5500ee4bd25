# Before detailed placement (PRE_DETAIL_PLACE_TCL): the fitted wire RC and the clock-cell padding
source $::env(VBR_FLOW)/scripts/wire_rc.tcl
source $::env(VBR_FLOW)/scripts/clock_padding.tcl
