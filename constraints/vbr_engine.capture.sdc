# vbr_engine, stuck-at scan capture mode (times in ps, loads in fF). Read with vbr_engine.tester.sdc
# after it: clocks at the tester's 100 MHz, derates, port budgets, resets and crossings. A capture
# cycle pulses core_clk or cfg_clk, never both (integration notes, section Scan). Capture at speed
# (launch on capture at 900 MHz) is not timed.

# Capture mode: scan flops take D, and every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]
# Capture mode: the reset synchronizers are bypassed, so the tester drives the resets
set_case_analysis 1 [get_ports scan_mode]
