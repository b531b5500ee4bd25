// Operand crossbar. Every destination picks one 32-bit value from the source space with its own select
// field, within the cycle in which the row is in force, and registers it in its own unit. The state and
// parameter read captures live here, next to the muxes, and load one cycle after a row read.
module vbr_crossbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LANES-1:0][5:0] select_a,
  input  logic [LANES-1:0][5:0] select_b,
  input  logic [LANES-1:0][5:0] select_p,
  input  logic [1:0][5:0]       select_rf_write,
  input  logic [5:0]            select_state_low,
  input  logic [5:0]            select_state_high,
  input  logic [5:0]            select_output,
  input  logic [5:0]            select_angle,
  input  logic [5:0]            select_sat_d,
  input  logic [5:0]            select_sat_q,
  input  logic [5:0]            select_seed,
  input  logic                  state_read,
  input  logic                  param_read,

  input  logic [3:0][31:0]      rf_data,
  input  logic [LANES-1:0][31:0] lane_result,
  input  logic [LANES-1:0][31:0] lane_remainder,
  input  logic [63:0]           state_rdata,
  input  logic [63:0]           param_rdata,
  input  logic [31:0]           sin_value,
  input  logic [31:0]           sin_slope,
  input  logic [31:0]           cos_value,
  input  logic [31:0]           cos_slope,
  input  logic [31:0]           angle_fraction,
  input  logic [31:0]           angle_wrapped,
  input  logic [31:0]           sat_d_slope,
  input  logic [31:0]           sat_d_offset,
  input  logic [31:0]           sat_q_slope,
  input  logic [31:0]           sat_q_offset,
  input  logic [31:0]           seed,
  input  logic [31:0]           voltage_a,
  input  logic [31:0]           voltage_b,
  input  logic [31:0]           voltage_c,
  input  logic [31:0]           load_torque,

  output logic [LANES-1:0][31:0] lane_a,
  output logic [LANES-1:0][31:0] lane_b,
  output logic [LANES-1:0][31:0] lane_p,
  output logic [1:0][31:0]      rf_write_data,
  output logic [63:0]           state_wdata,
  output logic [31:0]           output_data,
  output logic [31:0]           angle_input,
  output logic [31:0]           sat_d_input,
  output logic [31:0]           sat_q_input,
  output logic [31:0]           seed_input
);

  import vbr_pkg::*;

  logic state_capture;
  logic param_capture;
  logic state_clk;
  logic param_clk;
  logic [63:0] state_word;
  logic [63:0] param_word;
  logic [63:0][31:0] sources;

  // Read captures
  always_ff @(posedge clk) begin
    if (rst) begin
      state_capture <= 1'b0;
      param_capture <= 1'b0;
    end else begin
      state_capture <= state_read;
      param_capture <= param_read;
    end
  end

  vbr_clock_gate u_state_clock_gate (
    .clk (clk),
    .enable (state_capture | rst),
    .test_enable (scan_en),
    .gated_clk (state_clk)
  );

  vbr_clock_gate u_param_clock_gate (
    .clk (clk),
    .enable (param_capture | rst),
    .test_enable (scan_en),
    .gated_clk (param_clk)
  );

  always_ff @(posedge state_clk) begin
    state_word <= state_rdata;
  end

  always_ff @(posedge param_clk) begin
    param_word <= param_rdata;
  end

  // Source space
  always_comb begin
    sources = '0;
    sources[SRC_ONE] = VALUE_ONE;
    sources[SRC_TWO] = VALUE_TWO;
    sources[SRC_HALF] = VALUE_HALF;
    sources[SRC_THIRD] = VALUE_THIRD;
    sources[SRC_TWO_THIRDS] = VALUE_TWO_THIRDS;
    sources[SRC_SQRT3_2] = VALUE_SQRT3_2;
    sources[SRC_INV_SQRT3] = VALUE_INV_SQRT3;
    sources[SRC_REM_SCALE] = VALUE_REM_SCALE;
    for (int port = 0; port < 4; port++) begin
      sources[int'(SRC_RF0) + port] = rf_data[port];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sources[int'(SRC_RES0) + lane] = lane_result[lane];
      sources[int'(SRC_REM0) + lane] = lane_remainder[lane];
    end
    sources[SRC_ST_LO] = state_word[31:0];
    sources[SRC_ST_HI] = state_word[63:32];
    sources[SRC_PM_LO] = param_word[31:0];
    sources[SRC_PM_HI] = param_word[63:32];
    sources[SRC_SIN_VAL] = sin_value;
    sources[SRC_SIN_SLOPE] = sin_slope;
    sources[SRC_COS_VAL] = cos_value;
    sources[SRC_COS_SLOPE] = cos_slope;
    sources[SRC_ANG_FRAC] = angle_fraction;
    sources[SRC_ANG_WRAP] = angle_wrapped;
    sources[SRC_SATD_SLOPE] = sat_d_slope;
    sources[SRC_SATD_OFFSET] = sat_d_offset;
    sources[SRC_SATQ_SLOPE] = sat_q_slope;
    sources[SRC_SATQ_OFFSET] = sat_q_offset;
    sources[SRC_SEED] = seed;
    sources[SRC_VA] = voltage_a;
    sources[SRC_VB] = voltage_b;
    sources[SRC_VC] = voltage_c;
    sources[SRC_TLOAD] = load_torque;
  end

  // One-hot decode and AND-OR selection. Constant sources fold into the decode, and the select
  // fields come from flops, so only the AND-OR levels sit on the data path.
  function automatic logic [31:0] pick(input logic [5:0] select, input logic [63:0][31:0] values);
    logic [31:0] value;
    value = '0;
    for (int code = 0; code <= SRC_TLOAD; code++) begin
      value = value | ({32{select == 6'(code)}} & values[code]);
    end
    return value;
  endfunction

  // Lane operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_a[lane] = pick(select_a[lane], sources);
    assign lane_b[lane] = pick(select_b[lane], sources);
    assign lane_p[lane] = pick(select_p[lane], sources);
  end

  // Unit and memory inputs
  assign rf_write_data[0] = pick(select_rf_write[0], sources);
  assign rf_write_data[1] = pick(select_rf_write[1], sources);
  assign state_wdata = {pick(select_state_high, sources), pick(select_state_low, sources)};
  assign output_data = pick(select_output, sources);
  assign angle_input = pick(select_angle, sources);
  assign sat_d_input = pick(select_sat_d, sources);
  assign sat_q_input = pick(select_sat_q, sources);
  assign seed_input = pick(select_seed, sources);

endmodule
