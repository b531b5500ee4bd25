// Sweetbriar-VBR machine engine
module vbr_engine #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        net_in_valid,
  output logic        net_in_ready,
  input  logic [95:0] net_in_data,
  output logic        net_out_valid,
  input  logic        net_out_ready,
  output logic [95:0] net_out_data,

  input  logic        shaft_in_valid,
  output logic        shaft_in_ready,
  input  logic [31:0] shaft_in_data,
  output logic        shaft_out_valid,
  input  logic        shaft_out_ready,
  output logic [95:0] shaft_out_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Resets, each pin synchronized in both domains
  logic core_rst;
  logic cfg_rst;
  logic core_rst_in_cfg;
  logic cfg_rst_in_core;

  vbr_reset_sync u_core_reset_sync (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst (core_rst)
  );

  vbr_reset_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst (cfg_rst)
  );

  vbr_reset_sync u_core_reset_to_cfg (
    .clk (cfg_clk),
    .rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst (core_rst_in_cfg)
  );

  vbr_reset_sync u_cfg_reset_to_core (
    .clk (core_clk),
    .rst_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst (cfg_rst_in_core)
  );

  // Register port
  logic        request_toggle;
  logic        held_we;
  logic [13:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_toggle;
  logic [31:0] core_rdata;
  logic        run;
  logic        running;
  logic        active;
  logic [15:0] steps;
  logic [5:0]  host_request;
  logic        host_write;
  logic [7:0]  host_address;
  logic [63:0] host_wdata;
  logic        host_grant;
  logic [5:0][63:0] memory_rdata;

  vbr_cfg_bridge u_cfg_bridge (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .core_rst (core_rst_in_cfg),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .request_toggle (request_toggle),
    .held_we (held_we),
    .held_address (held_address),
    .held_wdata (held_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .core_rdata (core_rdata)
  );

  logic [LANES-1:0] lane_saturated;

  vbr_reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .clk (core_clk),
    .rst (core_rst),
    .cfg_rst (cfg_rst_in_core),
    .request_toggle (request_toggle),
    .held_we (held_we),
    .held_address (held_address),
    .held_wdata (held_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data (core_rdata),
    .run (run),
    .running (running),
    .active (active),
    .steps (steps),
    .memory_request (host_request),
    .memory_write (host_write),
    .memory_address (host_address),
    .memory_wdata (host_wdata),
    .memory_grant (host_grant),
    .memory_rdata (memory_rdata),
    .lane_saturated (lane_saturated)
  );

  // Sequencer
  vbr_schedule_pkg::row_t row;
  logic        beat_held;
  logic        torque_held;
  logic        slot_start;
  logic        net_beat_sent;
  logic        shaft_beat_sent;
  logic [2:0]  electrical_machine;
  logic [2:0]  refactor_machine;
  logic        angle_table_read;
  logic [7:0]  angle_a_address;
  logic [7:0]  angle_b_address;
  logic        sat_table_read;
  logic [7:0]  sat_d_address;
  logic [7:0]  sat_q_address;
  logic [63:0] state_wdata;
  logic [5:0]       memory_ce;
  logic [5:0]       memory_we;
  logic [5:0][7:0]  memory_address;
  logic [5:0][63:0] memory_wdata;

  vbr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk (core_clk),
    .rst (core_rst),
    .run (run),
    .running (running),
    .active (active),
    .steps (steps),
    .beat_held (beat_held),
    .torque_held (torque_held),
    .slot_start (slot_start),
    .net_beat_sent (net_beat_sent),
    .shaft_beat_sent (shaft_beat_sent),
    .row (row),
    .electrical_machine (electrical_machine),
    .refactor_machine (refactor_machine),
    .host_request (host_request),
    .host_write (host_write),
    .host_address (host_address),
    .host_wdata (host_wdata),
    .host_grant (host_grant),
    .angle_table_read (angle_table_read),
    .angle_a_address (angle_a_address),
    .angle_b_address (angle_b_address),
    .sat_table_read (sat_table_read),
    .sat_d_address (sat_d_address),
    .sat_q_address (sat_q_address),
    .state_wdata (state_wdata),
    .memory_ce (memory_ce),
    .memory_we (memory_we),
    .memory_address (memory_address),
    .memory_wdata (memory_wdata)
  );

  // Memories, in the order of the register map
  for (genvar k = 0; k < 4; k++) begin : g_table
    vbr_sram_256x64 u_sram (
      .clk (core_clk),
      .ce (memory_ce[k]),
      .we (memory_we[k]),
      .addr (memory_address[k]),
      .wdata (memory_wdata[k]),
      .rdata (memory_rdata[k])
    );
  end

  vbr_sram_128x64 u_param_sram (
    .clk (core_clk),
    .ce (memory_ce[4]),
    .we (memory_we[4]),
    .addr (memory_address[4][6:0]),
    .wdata (memory_wdata[4]),
    .rdata (memory_rdata[4])
  );

  vbr_sram_128x64 u_state_sram (
    .clk (core_clk),
    .ce (memory_ce[5]),
    .we (memory_we[5]),
    .addr (memory_address[5][6:0]),
    .wdata (memory_wdata[5]),
    .rdata (memory_rdata[5])
  );

  // Stream ports
  logic [31:0] voltage_a;
  logic [31:0] voltage_b;
  logic [31:0] voltage_c;
  logic [31:0] load_torque;
  logic [31:0] output_data;

  vbr_net_in u_net_in (
    .clk (core_clk),
    .rst (core_rst),
    .net_in_valid (net_in_valid),
    .net_in_ready (net_in_ready),
    .net_in_data (net_in_data),
    .pop (slot_start),
    .beat_held (beat_held),
    .voltage_a (voltage_a),
    .voltage_b (voltage_b),
    .voltage_c (voltage_c)
  );

  vbr_net_out u_net_out (
    .clk (core_clk),
    .rst (core_rst),
    .stage_write (row.out_wr),
    .stage_slot (row.out_slot),
    .stage_data (output_data),
    .push (row.net_push),
    .net_out_valid (net_out_valid),
    .net_out_ready (net_out_ready),
    .net_out_data (net_out_data),
    .beat_sent (net_beat_sent)
  );

  vbr_shaft_port u_shaft_port (
    .clk (core_clk),
    .rst (core_rst),
    .shaft_in_valid (shaft_in_valid),
    .shaft_in_ready (shaft_in_ready),
    .shaft_in_data (shaft_in_data),
    .pop (slot_start),
    .torque_held (torque_held),
    .load_torque (load_torque),
    .stage_write (row.out_wr),
    .stage_slot (row.out_slot),
    .stage_data (output_data),
    .push (row.shaft_push),
    .shaft_out_valid (shaft_out_valid),
    .shaft_out_ready (shaft_out_ready),
    .shaft_out_data (shaft_out_data),
    .beat_sent (shaft_beat_sent)
  );

  // Row fields by unit
  logic [LANES-1:0][5:0] select_a;
  logic [LANES-1:0][5:0] select_b;
  logic [LANES-1:0][5:0] select_p;
  logic [3:0][4:0]       read_address;
  logic [1:0]            write_enable;
  logic [1:0][4:0]       write_address;
  logic [1:0][5:0]       select_rf_write;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_select
    assign select_a[k] = row.sel_a[k];
    assign select_b[k] = row.sel_b[k];
    assign select_p[k] = row.sel_p[k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_port
    assign read_address[k] = row.ra[k];
  end

  for (genvar k = 0; k < 2; k++) begin : g_write_port
    assign write_enable[k] = row.we[k];
    assign write_address[k] = row.wa[k];
    assign select_rf_write[k] = row.wsrc[k];
  end

  // Register file and crossbar
  logic [3:0][31:0]      rf_data;
  logic [1:0][31:0]      rf_write_data;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_p;
  logic [LANES-1:0][31:0] lane_result;
  logic [LANES-1:0][31:0] lane_remainder;
  logic [31:0] sin_value;
  logic [31:0] sin_slope;
  logic [31:0] cos_value;
  logic [31:0] cos_slope;
  logic [31:0] angle_fraction;
  logic [31:0] angle_wrapped;
  logic [31:0] sat_d_slope;
  logic [31:0] sat_d_offset;
  logic [31:0] sat_q_slope;
  logic [31:0] sat_q_offset;
  logic [31:0] seed;
  logic [31:0] angle_input;
  logic [31:0] sat_d_input;
  logic [31:0] sat_q_input;
  logic [31:0] seed_input;

  vbr_regfile u_regfile (
    .clk (core_clk),
    .rst (core_rst),
    .scan_en (scan_en),
    .read_address (read_address),
    .read_data (rf_data),
    .write_enable (write_enable),
    .write_address (write_address),
    .write_data (rf_write_data)
  );

  vbr_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk (core_clk),
    .rst (core_rst),
    .scan_en (scan_en),
    .select_a (select_a),
    .select_b (select_b),
    .select_p (select_p),
    .select_rf_write (select_rf_write),
    .select_state_low (row.st_wlo),
    .select_state_high (row.st_whi),
    .select_output (row.out_src),
    .select_angle (row.ang_src),
    .select_sat_d (row.satd_src),
    .select_sat_q (row.satq_src),
    .select_seed (row.rcp_src),
    .state_read (row.st_rd),
    .param_read (row.pm_rd),
    .rf_data (rf_data),
    .lane_result (lane_result),
    .lane_remainder (lane_remainder),
    .state_rdata (memory_rdata[5]),
    .param_rdata (memory_rdata[4]),
    .sin_value (sin_value),
    .sin_slope (sin_slope),
    .cos_value (cos_value),
    .cos_slope (cos_slope),
    .angle_fraction (angle_fraction),
    .angle_wrapped (angle_wrapped),
    .sat_d_slope (sat_d_slope),
    .sat_d_offset (sat_d_offset),
    .sat_q_slope (sat_q_slope),
    .sat_q_offset (sat_q_offset),
    .seed (seed),
    .voltage_a (voltage_a),
    .voltage_b (voltage_b),
    .voltage_c (voltage_c),
    .load_torque (load_torque),
    .lane_a (lane_a),
    .lane_b (lane_b),
    .lane_p (lane_p),
    .rf_write_data (rf_write_data),
    .state_wdata (state_wdata),
    .output_data (output_data),
    .angle_input (angle_input),
    .sat_d_input (sat_d_input),
    .sat_q_input (sat_q_input),
    .seed_input (seed_input)
  );

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vbr_mac_lane u_lane (
      .clk (core_clk),
      .rst (core_rst),
      .scan_en (scan_en),
      .issue (row.iss[k]),
      .first (row.first[k]),
      .last (row.last[k]),
      .negate (row.neg[k]),
      .operand_a (lane_a[k]),
      .operand_b (lane_b[k]),
      .preload (lane_p[k]),
      .result (lane_result[k]),
      .remainder (lane_remainder[k]),
      .write_saturated (lane_saturated[k])
    );
  end

  // Function units
  vbr_angle_unit u_angle_unit (
    .clk (core_clk),
    .rst (core_rst),
    .scan_en (scan_en),
    .go (row.ang_go),
    .angle (angle_input),
    .table_read (angle_table_read),
    .table_a_address (angle_a_address),
    .table_b_address (angle_b_address),
    .table_a_rdata (memory_rdata[2]),
    .table_b_rdata (memory_rdata[3]),
    .sin_value (sin_value),
    .sin_slope (sin_slope),
    .cos_value (cos_value),
    .cos_slope (cos_slope),
    .fraction (angle_fraction),
    .wrapped (angle_wrapped)
  );

  vbr_saturation_unit u_saturation_unit (
    .clk (core_clk),
    .rst (core_rst),
    .scan_en (scan_en),
    .go (row.sat_go),
    .chain (row.sat_chain),
    .electrical_machine (electrical_machine),
    .refactor_machine (refactor_machine),
    .flux_d (sat_d_input),
    .flux_q (sat_q_input),
    .table_read (sat_table_read),
    .table_d_address (sat_d_address),
    .table_q_address (sat_q_address),
    .table_d_rdata (memory_rdata[0]),
    .table_q_rdata (memory_rdata[1]),
    .d_slope (sat_d_slope),
    .d_offset (sat_d_offset),
    .q_slope (sat_q_slope),
    .q_offset (sat_q_offset)
  );

  vbr_refactor_unit u_refactor_unit (
    .clk (core_clk),
    .rst (core_rst),
    .scan_en (scan_en),
    .go (row.rcp_go),
    .divisor (seed_input),
    .seed (seed)
  );

endmodule
