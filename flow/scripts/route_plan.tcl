# Before global routing (PRE_GLOBAL_ROUTE_TCL)

# Wire RC fitted to the extraction, for the estimates of the repair after routing
source $::env(VBR_FLOW)/scripts/wire_rc.tcl

# Padding of the clock gates and tree buffers, for the legalizations after the repair
source $::env(VBR_FLOW)/scripts/clock_padding.tcl

# Flops that the tree stage's repair and legalization moved away from their leaf buffer
source $::env(VBR_FLOW)/scripts/clock_sinks.tcl

# Cells that its legalization moved into an SRAM pin channel
source $::env(VBR_FLOW)/scripts/channels.tcl
vbr_channel_clear

# Layer reserves for global routing. Run 7's first global route left 27 overflows beside the notch
# corner and the SRAM row's corners at a flat 0.5, so runs 7 to 14 kept 0.25 on M2 and M3 and 0.15 on M4
# to M7. Global routing then filled M2 to 50% and M3 to 41% of their tracks and left M7 at 4% (run 14),
# and detailed routing spent 2 to 3 hours on markers all over the block (run 14: 12,717 after its second
# pass; a trial's marker report after that pass had 84% of its 13,552 on M2 to M4, mostly end-of-line
# keep-outs, spacing and shorts). More reserve on M2 and
# M3 and less above moves wire up: on a trial tree database with chains in tree order, M2's demand fell
# by 22% and M3's by 13%, M5 to M7 took the difference, wire grew 4.8%, and no gcell overflowed (a flat
# 0.5 did not converge, and 0.55/0.45/0.3/0.05 left 22 overflows).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.1
