// Shaft port: load torque buffer in, torque, speed and angle queue out
module vbr_shaft_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        shaft_in_valid,
  output logic        shaft_in_ready,
  input  logic [31:0] shaft_in_data,
  input  logic        pop,
  output logic        torque_held,
  output logic [31:0] load_torque,

  input  logic        stage_write,
  input  logic [2:0]  stage_slot,
  input  logic [31:0] stage_data,
  input  logic        push,
  output logic        shaft_out_valid,
  input  logic        shaft_out_ready,
  output logic [95:0] shaft_out_data,
  output logic        beat_sent
);

  logic [1:0][31:0] in_entry;
  logic       in_write_pointer;
  logic       in_read_pointer;
  logic [1:0] in_count;
  logic [1:0] in_count_next;
  logic       in_ready_q;
  logic       accept;

  logic [2:0][31:0] staging;
  logic [95:0] out_entry;
  logic        out_entry_valid;
  logic        head_free;
  logic        from_entry;
  logic        to_head;
  logic        to_entry;

  // Load torque input, same scheme as the network input
  assign shaft_in_ready = in_ready_q & ~rst;
  assign accept = shaft_in_valid & shaft_in_ready;

  assign torque_held = (in_count != 2'd0);
  assign in_count_next = in_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_write_pointer <= 1'b0;
      in_read_pointer <= 1'b0;
      in_count <= 2'd0;
      in_ready_q <= 1'b0;
    end else begin
      if (accept) begin
        in_write_pointer <= ~in_write_pointer;
      end
      if (pop) begin
        in_read_pointer <= ~in_read_pointer;
      end
      in_count <= in_count_next;
      in_ready_q <= (in_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_entry[in_write_pointer] <= shaft_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      load_torque <= in_entry[in_read_pointer];
    end
  end

  // Output staging, slots 3 to 5
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (stage_write && stage_slot == 3'(k + 3)) begin
        staging[k] <= stage_data;
      end
    end
  end

  // Head register and one entry behind it
  assign head_free = ~shaft_out_valid | shaft_out_ready;
  assign from_entry = head_free & out_entry_valid;
  assign to_head = head_free & ~out_entry_valid & push;
  assign to_entry = push & ~to_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      shaft_out_valid <= 1'b0;
      out_entry_valid <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      if (head_free) begin
        shaft_out_valid <= from_entry | to_head;
      end
      out_entry_valid <= to_entry | (out_entry_valid & ~from_entry);
      beat_sent <= shaft_out_valid & shaft_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (from_entry) begin
      shaft_out_data <= out_entry;
    end else if (to_head) begin
      shaft_out_data <= staging;
    end
  end

  always_ff @(posedge clk) begin
    if (to_entry) begin
      out_entry <= staging;
    end
  end

endmodule
