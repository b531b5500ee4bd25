# Final report
# The platform gives M8 and M9 no resistance, which stops the supply drop analysis (PSM-0021):
# final_rc.tcl sets them to the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(VBR_FLOW)/scripts/final_rc.tcl
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
