// Saturation unit: finds the 1/8 pu segment of the d and q fluxes and reads each axis' slope and offset.
// The fluxes are registered in the go cycle, the tables are read in the next cycle at machine * 32 +
// segment, and the captures load one cycle later with the offset negated for a negative flux.
module vbr_saturation_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        go,
  input  logic        chain,
  input  logic [2:0]  electrical_machine,
  input  logic [2:0]  refactor_machine,
  input  logic [31:0] flux_d,
  input  logic [31:0] flux_q,
  output logic        table_read,
  output logic [7:0]  table_d_address,
  output logic [7:0]  table_q_address,
  input  logic [63:0] table_d_rdata,
  input  logic [63:0] table_q_rdata,
  output logic [31:0] d_slope,
  output logic [31:0] d_offset,
  output logic [31:0] q_slope,
  output logic [31:0] q_offset
);

  logic gated_clk;
  logic read_pending;
  logic capture_pending;
  logic [2:0] machine;
  logic [31:0] flux_d_held;
  logic [31:0] flux_q_held;
  logic negative_d;
  logic negative_q;

  function automatic logic [4:0] segment(input logic [31:0] flux);
    logic [31:0] magnitude;
    if (flux == 32'h8000_0000) begin
      magnitude = 32'h7FFF_FFFF;
    end else if (flux[31]) begin
      magnitude = -flux;
    end else begin
      magnitude = flux;
    end
    return (magnitude[30:29] != 2'b00) ? 5'd31 : magnitude[28:24];
  endfunction

  function automatic logic [31:0] signed_offset(input logic [31:0] offset, input logic negative);
    if (!negative) begin
      return offset;
    end else if (offset == 32'h8000_0000) begin
      return 32'h7FFF_FFFF;
    end else begin
      return -offset;
    end
  endfunction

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

  always_ff @(posedge gated_clk) begin
    machine <= chain ? refactor_machine : electrical_machine;
    flux_d_held <= flux_d;
    flux_q_held <= flux_q;
    negative_d <= flux_d_held[31];
    negative_q <= flux_q_held[31];
  end

  // Table addresses
  assign table_read = read_pending;
  assign table_d_address = {machine, segment(flux_d_held)};
  assign table_q_address = {machine, segment(flux_q_held)};

  // Captures
  always_ff @(posedge gated_clk) begin
    if (capture_pending) begin
      d_slope <= table_d_rdata[31:0];
      d_offset <= signed_offset(table_d_rdata[63:32], negative_d);
      q_slope <= table_q_rdata[31:0];
      q_offset <= signed_offset(table_q_rdata[63:32], negative_q);
    end
  end

endmodule
