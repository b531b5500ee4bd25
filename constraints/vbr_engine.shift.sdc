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
# scan_en has an arrival for each clock. Its core_clk arrival applies to no configuration flop
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
# and its cfg_clk arrival to no core flop: each SE pin is timed against its own clock.
set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
