// Register file of 32 words with four read ports and two write ports, one clock gate per word
module vbr_regfile (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0][4:0]  read_address,
  output logic [3:0][31:0] read_data,
  input  logic [1:0]       write_enable,
  input  logic [1:0][4:0]  write_address,
  input  logic [1:0][31:0] write_data
);

  logic [31:0][31:0] words;

  for (genvar index = 0; index < 32; index++) begin : g_word
    logic hit_low;
    logic hit_high;
    logic gated_clk;
    logic [31:0] value;

    assign hit_low = write_enable[0] && (write_address[0] == 5'(index));
    assign hit_high = write_enable[1] && (write_address[1] == 5'(index));

    vbr_clock_gate u_clock_gate (
      .clk (clk),
      .enable (hit_low | hit_high | rst),
      .test_enable (scan_en),
      .gated_clk (gated_clk)
    );

    // Port 1 wins when both ports write this word
    always_ff @(posedge gated_clk) begin
      value <= hit_high ? write_data[1] : write_data[0];
    end

    assign words[index] = value;
  end

  // Read ports as one-hot AND-OR, since the addresses come from flops
  for (genvar port = 0; port < 4; port++) begin : g_read
    always_comb begin
      read_data[port] = '0;
      for (int index = 0; index < 32; index++) begin
        read_data[port] = read_data[port] | ({32{read_address[port] == 5'(index)}} & words[index]);
      end
    end
  end

endmodule
