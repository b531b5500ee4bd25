# Before global routing (PRE_GLOBAL_ROUTE_TCL)

# Clock wires on M5 for the estimates of the repair after routing, as in the tree's plan
set_wire_rc -clock -layer M5

# The first global route (run 7) left 27 overflows in single cells beside the notch corner and at the
# SRAM row's west corners, on M2 to M6, with M5 to M7 at 8 to 31% use. M4 to M7 keep less in reserve,
# so that those cells can take a few more wires on the upper layers.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
