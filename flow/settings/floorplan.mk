# Floorplan
# L-shaped die: a 3:2 box with the north-east corner notched (0.4 of the width by 0.35 of the height).
# Cells and macros with scan flops come to about 9,790 um2, which fills this core (18,080 um2)
# to 54%.
export DIE_AREA  = 0 0  183.87 0  183.87 79.65  110.322 79.65  110.322 122.58  0 122.58
export CORE_AREA = 2.16 2.16  181.71 2.16  181.71 77.49  108.162 77.49  108.162 120.42  2.16 120.42

export FOOTPRINT_TCL       = $(VBR_FLOW)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(VBR_FLOW)/scripts/macros.tcl
export TAPCELL_TCL         = $(VBR_FLOW)/scripts/tapcell.tcl
export PDN_TCL             = $(VBR_FLOW)/scripts/pdn.tcl

# Macro pin channel and row halo, in um
export VBR_MACRO_CHANNEL   = 6.0
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5
export MACRO_PLACE_HALO    = 1 1
