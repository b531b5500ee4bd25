# vbr_engine, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Functional mode: scan flops capture D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

# core_clk, 900 MHz
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, 200 MHz, asynchronous to core_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation. The SRAM views are typical only and get twice the derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports shaft_*]

# Network streams
set core_outside [at_mean_arrival core_clk]
set net_inputs [get_ports {net_in_valid net_in_data[*] net_out_ready}]
set net_outputs [get_ports {net_in_ready net_out_valid net_out_data[*]}]
set_input_delay {*}$core_outside -max 500 $net_inputs
set_input_delay {*}$core_outside -min 0 $net_inputs
set_output_delay {*}$core_outside -max 500 $net_outputs
set_output_delay {*}$core_outside -min 0 $net_outputs

# Shaft model
set shaft_inputs [get_ports {shaft_in_valid shaft_in_data[*] shaft_out_ready}]
set shaft_outputs [get_ports {shaft_in_ready shaft_out_valid shaft_out_data[*]}]
set_input_delay {*}$core_outside -max 390 $shaft_inputs
set_input_delay {*}$core_outside -min 0 $shaft_inputs
set_output_delay {*}$core_outside -max 390 $shaft_outputs
set_output_delay {*}$core_outside -min 0 $shaft_outputs

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Scan ports: chains 0 to 6 shift on core_clk, chain 7 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Resets
# Each reset pin is synchronized in both domains, so its arrival counts from its own clock only
# as a reference for the crossing bound below.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# Crossings between core_clk and cfg_clk
# The toggle handshake, its held request bundle, the returned read data and the reset pins cross
# between unrelated clocks. Each path is bounded to one core_clk period without clock latency, so
# a bundle settles well before the two-flop synchronizer can pass its toggle.
set crossing_bound 1111
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set sync_first_stages [get_pins {u_*_reset_*.meta*/D u_reg_port.u_request_sync.meta*/D
  u_cfg_bridge.u_acknowledge_sync.meta*/D}]
set cfg_bundle [get_cells {u_cfg_bridge.held_* u_cfg_bridge.request_toggle*}]
set core_return [get_cells {u_reg_port.read_data* u_reg_port.acknowledge_toggle*}]

# Reset pins into the first synchronizer stage of either domain
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins -to $sync_first_stages
# Asynchronous reset pins have no hold relation to either clock
set_false_path -hold -from $reset_pins

# Request toggle and held bundle into the core domain
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_bundle -to [get_clocks core_clk]
# The core samples the bundle only after the synchronized toggle, so hold does not apply
set_false_path -hold -from $cfg_bundle -to [get_clocks core_clk]

# Acknowledge toggle and read data into the configuration domain
set_max_delay $crossing_bound -ignore_clock_latency -from $core_return -to [get_clocks cfg_clk]
# The read data is taken only after the synchronized acknowledge, so hold does not apply
set_false_path -hold -from $core_return -to [get_clocks cfg_clk]
