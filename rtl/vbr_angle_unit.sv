// Angle unit: wraps an angle to one turn and reads sin and cos with their slopes from the sine tables.
// The angle is registered in the go cycle, both tables are read in the next cycle (table B a quarter turn
// ahead, which gives the cosine) and the results are captured together one cycle later.
module vbr_angle_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        go,
  input  logic [31:0] angle,
  output logic        table_read,
  output logic [7:0]  table_a_address,
  output logic [7:0]  table_b_address,
  input  logic [63:0] table_a_rdata,
  input  logic [63:0] table_b_rdata,
  output logic [31:0] sin_value,
  output logic [31:0] sin_slope,
  output logic [31:0] cos_value,
  output logic [31:0] cos_slope,
  output logic [31:0] fraction,
  output logic [31:0] wrapped
);

  logic gated_clk;
  logic read_pending;
  logic capture_pending;
  logic [26:0] phase;
  logic [26:0] phase_read;

  vbr_clock_gate u_clock_gate (
    .clk (clk),
    .enable (go | read_pending | capture_pending | rst),
    .test_enable (scan_en),
    .gated_clk (gated_clk)
  );

  // Control pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      read_pending <= go;
      capture_pending <= read_pending;
    end
  end

  // One turn is 2^27, so the low 27 bits are the angle modulo a turn
  always_ff @(posedge gated_clk) begin
    phase <= angle[26:0];
    phase_read <= phase;
  end

  // Table addresses
  assign table_read = read_pending;
  assign table_a_address = phase[26:19];
  assign table_b_address = {phase[26:25] + 2'd1, phase[24:19]};

  // Captures
  always_ff @(posedge gated_clk) begin
    if (capture_pending) begin
      sin_value <= table_a_rdata[31:0];
      sin_slope <= table_a_rdata[63:32];
      cos_value <= table_b_rdata[31:0];
      cos_slope <= table_b_rdata[63:32];
      fraction <= {5'd0, phase_read[18:0], 8'd0};
      wrapped <= {5'd0, phase_read};
    end
  end

endmodule
