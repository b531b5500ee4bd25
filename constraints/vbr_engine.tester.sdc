# vbr_engine, constraints common to the tester modes shift and capture (times in ps, loads in fF).
# Read after the mode's own file (vbr_engine.shift.sdc or vbr_engine.capture.sdc), whose case analysis
# the clock arrivals below depend on; not a mode of its own.
source /opt/signoff/sdc.tcl

# core_clk and cfg_clk, 100 MHz each from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# Scan chains: 0 to 6 on core_clk, 7 on cfg_clk
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Functional ports keep their functional budgets: in shift their flops pass the scan input on, and in
# capture they take the functional data.
set core_inputs [get_ports {net_in_valid net_in_data[*] net_out_ready shaft_in_valid shaft_in_data[*] shaft_out_ready}]
set core_outputs [get_ports {net_in_ready net_out_valid net_out_data[*] shaft_in_ready shaft_out_valid shaft_out_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports {net_in_valid net_in_data[*] net_out_ready}]
set_input_delay {*}$core_outside -max 390 [get_ports {shaft_in_valid shaft_in_data[*] shaft_out_ready}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {net_in_ready net_out_valid net_out_data[*]}]
set_output_delay {*}$core_outside -max 390 [get_ports {shaft_in_ready shaft_out_valid shaft_out_data[*]}]
set_output_delay {*}$core_outside -min 0 $core_outputs
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Resets
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# With the synchronizers bypassed, each reset pin reaches the flops of both domains directly. The
# tester changes the reset pins only while both clocks are stopped, so these paths are bounded to
# one tester period without clock latency.
set_max_delay 10000 -ignore_clock_latency -from $reset_pins
# Reset pins change only with the clocks stopped, so they have no hold relation to either clock
set_false_path -hold -from $reset_pins

# Crossings between core_clk and cfg_clk
# No chain crosses between the clocks. The functional handshake paths keep their bound of one
# core_clk period from the functional mode. They have no hold relation in either tester mode, for a
# reason of each mode's own (the functional one, that the far side waits for the synchronized toggle,
# does not hold here, since every flop takes D at a capture edge whatever the toggles say):
# - shift: scan_en is high in every shift cycle, so each flop takes its scan input, and these paths
#   end only at data inputs;
# - capture: the patterns pulse core_clk and cfg_clk in separate capture cycles, never both in one
#   (integration notes, section Scan). A capture edge of one clock therefore meets no launch on the
#   other, and what one clock launches at its capture edge is shifted out before the other clock's
#   flops take D again.
set crossing_bound 1111
set cfg_bundle [get_cells {u_cfg_bridge.held_* u_cfg_bridge.request_toggle*}]
set core_return [get_cells {u_reg_port.read_data* u_reg_port.acknowledge_toggle*}]

# Request toggle and held bundle into the core domain
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_bundle -to [get_clocks core_clk]
# No hold relation in shift or capture (above)
set_false_path -hold -from $cfg_bundle -to [get_clocks core_clk]

# Acknowledge toggle and read data into the configuration domain
set_max_delay $crossing_bound -ignore_clock_latency -from $core_return -to [get_clocks cfg_clk]
# No hold relation in shift or capture (above)
set_false_path -hold -from $core_return -to [get_clocks cfg_clk]

# Scan enable. Free in shift, where it is timed into each flop's and each clock gate's SE pin from the
# tester with the scan ports' budget, since it changes between shift and capture while the clocks run.
# Held at 0 in capture, where these lines time nothing.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]

# scan_en has an arrival for each clock, and each SE pin is timed against its own clock. The other
# clock's arrival (core_clk's at a configuration flop, cfg_clk's at a core flop) is a crossing between
# unrelated clocks: bounded to one tester period without clock latency, with no hold relation. The
# SE pins of each domain are found by query; only scan_en reaches them. A clock gate's SE pin ends a
# clock-gating check, not a register data pin, so the gates are found by their cells and their domain by
# the clock at their CLK pin.
proc scan_enable_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend pins $pin }
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate_clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]
    if {[get_full_name $gate_clock] eq $clock} {
      lappend pins [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    }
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
