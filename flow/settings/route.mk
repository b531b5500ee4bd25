# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(VBR_FLOW)/scripts/route_plan.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
