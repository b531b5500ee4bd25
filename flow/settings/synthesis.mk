# Synthesis
export VBR_RTL            ?= $(sort $(wildcard $(VBR_ROOT)/rtl/*.sv))
export VERILOG_FILES       = $(VBR_RTL)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(VBR_ROOT)/constraints/vbr_engine.flow.sdc
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# The stock full-adder map and ABC's area script give adder chains that miss the core period.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The refactor unit's seed table is a 256 x 17 ROM (4,352 bits), which synthesis maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
