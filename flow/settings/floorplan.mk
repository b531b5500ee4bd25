# Floorplan
# L-shaped die: a 3:2 box with the north-east corner notched (0.4 of the width by 0.35 of the height).
# Cells and macros with scan flops come to about 10,850 um2, which fills this core (20,120 um2)
# to 54%.
export DIE_AREA  = 0 0  193.59 0  193.59 83.97  116.154 83.97  116.154 129.06  0 129.06
export CORE_AREA = 2.16 2.16  191.43 2.16  191.43 81.81  113.994 81.81  113.994 126.9  2.16 126.9

export FOOTPRINT_TCL       = $(VBR_FLOW)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(VBR_FLOW)/scripts/macros.tcl
export TAPCELL_TCL         = $(VBR_FLOW)/scripts/tapcell.tcl
export PDN_TCL             = $(VBR_FLOW)/scripts/pdn.tcl

# Macro pin channel and row halo, in um
export VBR_MACRO_CHANNEL   = 6.0
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5
export MACRO_PLACE_HALO    = 1 1
