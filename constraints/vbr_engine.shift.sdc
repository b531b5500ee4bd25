# vbr_engine, scan shift mode (times in ps, loads in fF). Read with vbr_engine.tester.sdc after it.

# Shift mode: the reset synchronizers are bypassed, so the tester drives the resets
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free here rather than held at 1. OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1, so case analysis on scan_en would leave every flop behind a gate
# unclocked, the scan inputs of most chains among them. Free, scan_en times the scan input and the
# data input of every flop (the data paths as in the capture mode); its own timing is in
# vbr_engine.tester.sdc.
