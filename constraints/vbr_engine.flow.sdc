# Flow constraints: functional mode with scan_en released
source $::env(VBR_ROOT)/constraints/vbr_engine.func.sdc

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so scan_en
# stays free here and the shift paths behind the gates are timed and get hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside 0 -add_delay [get_ports scan_en]

# The core_clk arrival of scan_en applies to no configuration flop
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
# The cfg_clk arrival of scan_en applies to no core flop
set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Repair target of the flow only, for the operand crossbar's one-hot decode, where every select term
# drives 32 AND-OR bits. In run 10 one such OR3x1 drove 19 fF and missed setup by 26.8 ps at sign-off.
set_max_fanout 16 [current_design]
