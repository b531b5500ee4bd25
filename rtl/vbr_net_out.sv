// Network output staging registers and the six-beat output queue
module vbr_net_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        stage_write,
  input  logic [2:0]  stage_slot,
  input  logic [31:0] stage_data,
  input  logic        push,

  output logic        net_out_valid,
  input  logic        net_out_ready,
  output logic [95:0] net_out_data,
  output logic        beat_sent
);

  localparam int DEPTH = 5;

  logic [2:0][31:0]       staging;
  logic [DEPTH-1:0][95:0] entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             count;
  logic                   head_free;
  logic                   from_queue;
  logic                   to_head;
  logic                   to_queue;

  // Staging
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (stage_write && stage_slot == 3'(k)) begin
        staging[k] <= stage_data;
      end
    end
  end

  // The head register drives the port and the queue refills it
  assign head_free = ~net_out_valid | net_out_ready;
  assign from_queue = head_free & (count != 3'd0);
  assign to_head = head_free & (count == 3'd0) & push;
  assign to_queue = push & ~to_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      net_out_valid <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      if (head_free) begin
        net_out_valid <= from_queue | to_head;
      end
      beat_sent <= net_out_valid & net_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      net_out_data <= entry[read_pointer];
    end else if (to_head) begin
      net_out_data <= staging;
    end
  end

  // Queue behind the head
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (to_queue) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_queue) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'b0, to_queue} - {2'b0, from_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (to_queue) begin
      entry[write_pointer] <= staging;
    end
  end

endmodule
