# Clock-tree plan, sourced before clock_tree_synthesis (PRE_CTS_TCL).
#
# - Wire RC from wire_rc.tcl, fitted to the extraction. Clock wires are estimated at about M5's
#   values (21 ohm/um), not at the platform's 51 ohm/um clock default, so the builder does not
#   over-buffer a tree that routes on the upper layers.
# - The SRAM clock pins are taken off core_clk before the tree is built. The builder would otherwise
#   give them a macro tree of their own, balanced apart from the registers. cts_finish.tcl hangs each
#   pin on the nearest leaf of the core_clk register tree once the tree is built.
# - Clock gates and tree buffers are padded in every legalization from here on (clock_padding.tcl).
# - The SRAM pin channels are blocked for the tree's legalization (channels.tcl); cts_finish.tcl lifts
#   the blockages ahead of its repair.

source $::env(VBR_FLOW)/scripts/wire_rc.tcl
source $::env(VBR_FLOW)/scripts/clock_padding.tcl

set block [ord::get_db_block]
set ::vbr_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 960 "SRAM [$inst getName] has no connected clk pin"
  }
  set net [$iterm getNet]
  if {[$net getName] ne "core_clk"} {
    utl::error FLW 961 "SRAM [$inst getName] is clocked by [$net getName], not core_clk"
  }
  lappend ::vbr_sram_clock_pins [$inst getName]
  $iterm disconnect
}
if {[llength $::vbr_sram_clock_pins] != 6} {
  utl::error FLW 962 "Expected 6 SRAM clock pins, found [llength $::vbr_sram_clock_pins]"
}
utl::info FLW 963 "Took [llength $::vbr_sram_clock_pins] SRAM clock pins off core_clk for the tree"

source $::env(VBR_FLOW)/scripts/channels.tcl
vbr_channel_hold
