# vbr_engine, scan shift mode (times in ps, loads in fF)

# Shift mode: the reset synchronizers are bypassed, so the tester drives the resets
set_case_analysis 1 [get_ports scan_mode]

# Clocks, derates, port budgets, resets and crossings of both tester modes
source [file join [file dirname [info script]] vbr_engine.tester.sdc]

# scan_en is left free here rather than held at 1. OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1, so case analysis on scan_en would leave every flop behind a gate
# unclocked, the scan inputs of most chains among them. Free, scan_en times the scan input and the
# data input of every flop (the data paths as in the capture mode), and scan_en itself is timed into
# each flop's and each clock gate's SE pin from the tester, with the scan ports' budget, since it
# changes between shift and capture while the clocks run.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
# scan_en has an arrival for each clock, and each SE pin is timed against its own clock. The other
# clock's arrival (core_clk's at a configuration flop, cfg_clk's at a core flop) is a crossing between
# unrelated clocks: bounded to one tester period without clock latency, with no hold relation. The
# SE pins of each domain are found by query; only scan_en reaches them.
proc scan_enable_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend pins $pin }
  }
  return $pins
}
set cfg_scan_enables [scan_enable_pins cfg_clk]
set core_scan_enables [scan_enable_pins core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_scan_enables
# The configuration SE pins hold against cfg_clk's own arrival above, not against core_clk's
set_false_path -hold -from [get_clocks core_clk] -to $cfg_scan_enables
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_scan_enables
# The core SE pins hold against core_clk's own arrival above, not against cfg_clk's
set_false_path -hold -from [get_clocks cfg_clk] -to $core_scan_enables
