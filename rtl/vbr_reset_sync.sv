// Reset pin to an active-high synchronous reset in one clock domain
module vbr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;

  // Both flops take the pin without a reset of their own, so assertion is synchronous as well
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  // Scan bypass hands the pin to the tester
  assign rst = scan_mode ? ~rst_n : ~held;

endmodule
