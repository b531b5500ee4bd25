# Before global routing (PRE_GLOBAL_ROUTE_TCL)

# Wire RC fitted to the extraction, for the estimates of the repair after routing
source $::env(VBR_FLOW)/scripts/wire_rc.tcl

# Flops that the tree stage's repair and legalization moved away from their leaf buffer
source $::env(VBR_FLOW)/scripts/clock_sinks.tcl

# The first global route (run 7) left 27 overflows in single cells beside the notch corner and at the
# SRAM row's west corners, on M2 to M6, with M5 to M7 at 8 to 31% use. M4 to M7 keep less in reserve,
# so that those cells can take a few more wires on the upper layers.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
