# Clock trees and the repair after them
# The tree is built from cts_plan.tcl; timing repair waits for cts_finish.tcl, which sources the SDC
# again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(VBR_FLOW)/scripts/cts_plan.tcl
export POST_CTS_TCL           = $(VBR_FLOW)/scripts/cts_finish.tcl
export VBR_FLOW_SDC           = $(VBR_ROOT)/constraints/vbr_engine.flow.sdc

# Tree buffers: the large LVT buffers, which keep the insertion delay and clock slew low
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Leaf clusters of at most 12 sinks within 25 um. The builder's own choice in run 10 was 10 sinks
# within 50 um, and a flop 46 um from its leaf had a 67.4 ps clock edge at TT against the 60 ps limit.
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 25

# clock_sinks.tcl moves a sink more than 20 um from its leaf onto a nearer leaf of the same branch and
# depth with fewer than 16 sinks, or onto a new copy of its leaf placed beside it, after the tree's
# repair and again before global routing.
export VBR_CLOCK_SINK_REACH   = 20
export VBR_CLOCK_LEAF_SINKS   = 16

# SRAM clocks lead the register mean (cts_finish.tcl), in ps, by the placement estimate. Runs 12 to 15
# aimed at 100. With global-route parasitics the SRAM clocks come about 40 ps later (run 15's tree:
# 306.6 against 265.7 ps at g_table[0] at FF), and the SRAM inputs, which ask 50 ps of hold, took most of
# run 15's 1,632 hold buffers. Trials on run 15's settings: 150 left 542 buffers but a hold miss that the
# repair could not mend and taps up to 129 um from their SRAM; 125 left 935 (508 after the tree, 427
# after global routing) with hold met at +12 ps and setup at +28.7 ps after global routing.
export VBR_SRAM_CLOCK_LEAD    = 125

# Margins of the repair after the tree and after global routing, in ps, at both corners. In run 10 the
# flow's last repair read +0.7 ps setup and -26.8 ps at sign-off, so we keep 25 ps of setup in reserve.
# Hold: run 14's endpoints as the flow's last repair saw them (flow/scripts/report_endpoints.tcl on the
# global-route database) against sign-off's (scripts/hold_gap), over endpoints within 40 ps in the flow,
# at FF: a scan hop between flops of one leaf buffer reads at most 6.0 ps better in the flow than at
# sign-off, a data input at most 7.6 ps, and a scan hop between leaves up to 21.1 ps (99% within 12.3 ps),
# since the clock arrivals of two leaves are estimated apart. SS gaps are smaller. With the chains in tree
# order (scan_restitch.tcl) nine hops in ten share a leaf, so 12 ps covers every class but the widest
# 1% of the hops between leaves. Runs 7 to 14 kept 20 ps, sized from run 10 before the wire fit.
export SETUP_SLACK_MARGIN     = 25
export HOLD_SLACK_MARGIN      = 12

# scan_en gates the clock ahead of the port budgets' reference pins, where the stock metrics
# report does not end.
export SKIP_REPORT_METRICS    = 1
