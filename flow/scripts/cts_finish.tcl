# After the clock tree (POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1):
# 0. lift the pin-channel blockages of the tree's legalization (channels.tcl);
# 1. clock each SRAM from the core_clk register tree through a buffer of its own;
# 2. source the flow SDC again with ::clock_tree_built set, so that the port budgets count from the
#    registers' mean clock arrival;
# 3. order the scan chains by clock gate and leaf buffer (scan_restitch.tcl);
# 4. repair setup and hold at both corners, then legalize, and take any cell other than a buffer out
#    of the SRAM pin channels.

vbr_channel_release

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The instance that drives a net, or "" for a port or an undriven net
proc vbr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# 1 when the net is reached from the core_clk port through buffers and inverters only
proc vbr_on_free_core_tree {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[$net getName] eq "core_clk"} {
      return 1
    }
    set driver [vbr_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Inner nets of the free core_clk tree: driven by a tree buffer and loading tree buffers
set inner {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [vbr_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers == 0 || ![vbr_on_free_core_tree $net]} {
    continue
  }
  lappend inner [list $net $driver]
}
if {![llength $inner]} {
  utl::error FLW 964 "No inner net of the core_clk register tree found"
}

# Mean register clock arrival at the slow corner
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]

# Each SRAM clock pin gets a buffer of its own, placed at the nearest cell of an inner tree net and
# driving the long wire down to the macro, so that the tree nets carry no extra load. The net is the
# one whose arrival, with the buffer and the wire, comes closest to the target before the register
# mean, with each micron of new wire counted as a picosecond off, since wire delay does not scale with
# the corner as the cells do.
# The SRAM then launches its read data early, which the read paths into the saturation and sine logic
# need. Run 10 aimed at 30 ps early and the extracted SRAM clocks came 5 to 30 ps late, with the read
# path of table 1 at +10.5 ps and every path into an SRAM at +230 ps or more at SS. The lead is
# VBR_SRAM_CLOCK_LEAD (flow/settings/cts.mk), 125 ps.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 35.0
set wire_delay 0.6
set target [expr {$register_mean - $::env(VBR_SRAM_CLOCK_LEAD)}]
set index 0
foreach name $::vbr_sram_clock_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set best ""
  set best_score 0
  foreach candidate $inner {
    lassign $candidate net driver
    set distance ""
    foreach tap [$net getITerms] {
      set box [[$tap getInst] getBBox]
      set reach [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
        set near $box
      }
    }
    set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
    set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    set score [expr {abs($estimate - $target) + $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_estimate $estimate
      set best_distance $distance
      set best_place [list [$near xMin] [$near yMin]]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation {*}$best_place
  $buffer setPlacementStatus PLACED
  utl::info FLW 965 "SRAM $name clk from [$best getName], [format %.1f $best_distance] um,\
 about [format %.0f $best_estimate] ps"
  incr index
}
utl::info FLW 966 "Register mean clock arrival [format %.0f $register_mean] ps at the slow corner"

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(VBR_FLOW_SDC)
estimate_parasitics -placement

# Scan chains in the tree's order, ahead of the hold repair
source $::env(VBR_FLOW)/scripts/scan_restitch.tcl
estimate_parasitics -placement

puts "Clock skew after the tree, before repair:"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(VBR_FLOW)/scripts/clock_sinks.tcl
vbr_channel_clear
global_connect
estimate_parasitics -placement

puts "After repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
