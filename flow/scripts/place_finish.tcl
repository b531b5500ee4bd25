# Supply pins of the cells that repair added
global_connect

# Logic that legalization pushed into an SRAM pin channel goes back above its SRAM, legalized there with
# the channels blocked, so that the channel keeps its room for pin buffers (channels.tcl)
source $::env(VBR_FLOW)/scripts/channels.tcl
vbr_channel_clear
