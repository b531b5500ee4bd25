# OpenROAD-flow-scripts configuration of the vbr_engine hard macro
export DESIGN_NAME     = vbr_engine
export DESIGN_NICKNAME = vbr_engine
export PLATFORM        = asap7

export VBR_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VBR_FLOW   = $(VBR_ROOT)/flow

# Kit macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signals route on M1 to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(VBR_FLOW)/settings/synthesis.mk
include $(VBR_FLOW)/settings/floorplan.mk
include $(VBR_FLOW)/settings/placement.mk
include $(VBR_FLOW)/settings/cts.mk
include $(VBR_FLOW)/settings/route.mk
include $(VBR_FLOW)/settings/final.mk
