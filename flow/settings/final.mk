# Final report
# final_setup.tcl gives M8 and M9 the extraction rules' resistance, which the platform leaves out
# (PSM-0021), and keeps the die's notch obstruction when the report clears obstructions for the DEF.
export PRE_FINAL_REPORT_TCL = $(VBR_FLOW)/scripts/final_setup.tcl
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
