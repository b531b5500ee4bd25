# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(VBR_FLOW)/scripts/route_plan.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routing as the flow's default (64 passes at most), with a marker report after every pass
# from the second on (5_route_drc.rpt-N.rpt), so that where the markers sit can be read pass by pass.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
