// Reciprocal seed of the refactor unit. The divisor is registered in the go cycle, the next cycle finds
// its leading one and looks up the eight bits below it in the seed table, and the last cycle shifts the
// table entry into place. One Newton step on the lanes then completes the reciprocal.
module vbr_refactor_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        go,
  input  logic [31:0] divisor,
  output logic [31:0] seed
);

  import vbr_seed_pkg::*;

  logic gated_clk;
  logic lookup_pending;
  logic shift_pending;
  logic [31:0] divisor_held;
  logic below_range;
  logic [2:0] leading;
  logic [7:0] index;
  logic [16:0] entry;
  logic [2:0] shift;
  logic out_of_range;

  vbr_clock_gate u_clock_gate (
    .clk (clk),
    .enable (go | lookup_pending | shift_pending | rst),
    .test_enable (scan_en),
    .gated_clk (gated_clk)
  );

  // Control pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      shift_pending <= 1'b0;
    end else begin
      lookup_pending <= go;
      shift_pending <= lookup_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    divisor_held <= divisor;
  end

  // Leading one among bits 30 to 23, as an offset from bit 23
  assign below_range = divisor_held[31] || (divisor_held[30:23] == 8'd0);

  always_comb begin
    leading = 3'd0;
    for (int position = 0; position < 8; position++) begin
      if (divisor_held[23+position]) begin
        leading = 3'(position);
      end
    end
  end

  assign index = 8'(divisor_held[30:15] >> leading);

  // Table lookup
  always_ff @(posedge gated_clk) begin
    entry <= seed_entry(index);
    shift <= 3'd7 - leading;
    out_of_range <= below_range;
  end

  // Seed is T[i] << (38 - p) with p = 23 + leading, that is 8 + shift
  always_ff @(posedge gated_clk) begin
    if (shift_pending) begin
      seed <= out_of_range ? 32'h7FFF_FFFF : 32'({entry, 8'd0} << shift);
    end
  end

endmodule
