# Clock trees and the repair after them
# The tree is built from cts_plan.tcl; timing repair waits for cts_finish.tcl, which sources the SDC
# again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(VBR_FLOW)/scripts/cts_plan.tcl
export POST_CTS_TCL           = $(VBR_FLOW)/scripts/cts_finish.tcl
export VBR_FLOW_SDC           = $(VBR_ROOT)/constraints/vbr_engine.flow.sdc

# Tree buffers: the large LVT buffers, which keep the insertion delay and clock slew low
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold is repaired to a 10 ps margin at both corners (the SDC's times are in ps)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# scan_en gates the clock ahead of the port budgets' reference pins, where the stock metrics
# report does not end.
export SKIP_REPORT_METRICS    = 1
