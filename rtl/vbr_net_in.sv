// Network input skid buffer and the voltage holding registers of the running slot
module vbr_net_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        net_in_valid,
  output logic        net_in_ready,
  input  logic [95:0] net_in_data,

  input  logic        pop,
  output logic        beat_held,
  output logic [31:0] voltage_a,
  output logic [31:0] voltage_b,
  output logic [31:0] voltage_c
);

  logic [1:0][95:0] entry;
  logic [95:0]      oldest;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       ready_q;
  logic       accept;

  // The ready flop lags the reset by one edge, so the reset itself blocks the first cycle
  assign net_in_ready = ready_q & ~rst;
  assign accept = net_in_valid & net_in_ready;

  assign beat_held = (count != 2'd0);
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      ready_q <= (count_next < 2'd2);
    end
  end

  // Beat storage
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= net_in_data;
    end
  end

  // Holding registers, loaded at slot start
  assign oldest = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (pop) begin
      voltage_a <= oldest[31:0];
      voltage_b <= oldest[63:32];
      voltage_c <= oldest[95:64];
    end
  end

endmodule
