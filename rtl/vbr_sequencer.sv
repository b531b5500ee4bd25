// Machine sequencer and memory arbiter.
// A slot steps through the schedule table one row per cycle, and the row in force always comes from the row
// register, which we load from the table a cycle ahead. In the last row of a slot, or in any idle cycle, we
// decide whether the next slot or a prologue starts. A slot start pops the input beats into the holding
// registers and takes queue credits, and the register port gets a memory whenever the row in force leaves it
// free (idle cycles and window rows).
module vbr_sequencer
  import vbr_schedule_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        run,
  output logic        running,
  output logic        active,
  output logic [15:0] steps,

  input  logic        beat_held,
  input  logic        torque_held,
  output logic        slot_start,
  input  logic        net_beat_sent,
  input  logic        shaft_beat_sent,

  output row_t        row,
  output logic [2:0]  electrical_machine,
  output logic [2:0]  refactor_machine,

  input  logic [5:0]  host_request,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [63:0] host_wdata,
  output logic        host_grant,

  input  logic        angle_table_read,
  input  logic [7:0]  angle_a_address,
  input  logic [7:0]  angle_b_address,
  input  logic        sat_table_read,
  input  logic [7:0]  sat_d_address,
  input  logic [7:0]  sat_q_address,
  input  logic [63:0] state_wdata,

  output logic [5:0]       memory_ce,
  output logic [5:0]       memory_we,
  output logic [5:0][7:0]  memory_address,
  output logic [5:0][63:0] memory_wdata
);

  localparam int MACHINES = vbr_pkg::machines(LANES);
  localparam int SLOT_CYCLES = vbr_pkg::slot_cycles(LANES);
  localparam logic [2:0] LAST_MACHINE = 3'(MACHINES - 1);

  localparam int SATD = 0;
  localparam int SATQ = 1;
  localparam int SINA = 2;
  localparam int SINB = 3;
  localparam int PARAM = 4;
  localparam int STATE = 5;

  logic [SLOT_CYCLES-1:1] pointer;
  logic       last_row;
  logic       prologue;
  logic [2:0] machine;
  logic [2:0] following_machine;
  logic [2:0] net_credit;
  logic [1:0] shaft_credit;

  logic       check;
  logic       continuing;
  logic       step_open;
  logic       inputs_held;
  logic       queues_free;
  logic       start_prologue;
  logic       stop;
  logic       loading;
  logic       suppress;
  row_t       table_row;
  row_t       first_row;
  row_t       masked_row;

  // Slot decision
  assign check = ~active | last_row;
  assign continuing = active & ~last_row;
  assign step_open = (machine != 3'd0);
  assign inputs_held = beat_held & torque_held;
  assign queues_free = (net_credit >= 3'd3) & (shaft_credit != 2'd0);

  assign slot_start = check & running & (run | step_open) & inputs_held & queues_free;
  assign start_prologue = check & ~running & run;
  assign stop = check & running & ~step_open & ~run;

  assign loading = slot_start | start_prologue | continuing;
  assign suppress = start_prologue | (continuing & prologue);
  assign following_machine = (machine == LAST_MACHINE) ? 3'd0 : machine + 3'd1;

  // Schedule table. The row pointer is one-hot, so each row field is a plain OR of pointer bits and the
  // lookup fits in one cycle.
  function automatic row_t schedule_row(input logic [7:0] index);
    if (LANES == 4) begin
      return row_l4(index);
    end
    return row_l3(index);
  endfunction

  assign first_row = schedule_row(8'd0);

  always_comb begin
    table_row = first_row;
    if (continuing) begin
      table_row = '0;
      for (int r = 1; r < SLOT_CYCLES; r++) begin
        if (pointer[r]) begin
          table_row = table_row | schedule_row(8'(r));
        end
      end
    end
  end

  // The prologue runs only the refactor chain, so every field of chain E is cleared
  always_comb begin
    masked_row = table_row;
    if (suppress) begin
      masked_row.iss = table_row.iss & table_row.chain;
      masked_row.first = table_row.first & table_row.chain;
      masked_row.last = table_row.last & table_row.chain;
      masked_row.we = table_row.we & table_row.wchain;
      masked_row.st_rd = table_row.st_rd & table_row.st_rd_chain;
      masked_row.st_wr = table_row.st_wr & table_row.st_wr_chain;
      masked_row.pm_rd = table_row.pm_rd & table_row.pm_rd_chain;
      masked_row.ang_go = table_row.ang_go & table_row.ang_chain;
      masked_row.sat_go = table_row.sat_go & table_row.sat_chain;
      masked_row.rcp_go = table_row.rcp_go & table_row.rcp_chain;
      masked_row.out_wr = 1'b0;
      masked_row.net_push = 1'b0;
      masked_row.shaft_push = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
    end else if (loading) begin
      row <= masked_row;
    end else begin
      row <= '0;
    end
  end

  // Row pointer and run state
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      last_row <= 1'b0;
      active <= 1'b0;
      prologue <= 1'b0;
      running <= 1'b0;
    end else begin
      pointer <= {pointer[SLOT_CYCLES-2:1], slot_start | start_prologue};
      last_row <= pointer[SLOT_CYCLES-1];
      active <= loading;
      if (slot_start || start_prologue) begin
        prologue <= start_prologue;
      end
      if (start_prologue) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
    end
  end

  // Machine and step counters
  always_ff @(posedge clk) begin
    if (rst) begin
      machine <= 3'd0;
      electrical_machine <= 3'd0;
      refactor_machine <= 3'd0;
      steps <= 16'd0;
    end else begin
      if (slot_start) begin
        machine <= following_machine;
        electrical_machine <= machine;
        refactor_machine <= following_machine;
      end else if (start_prologue) begin
        electrical_machine <= 3'd0;
        refactor_machine <= 3'd0;
      end
      if (last_row && !prologue && electrical_machine == LAST_MACHINE) begin
        steps <= steps + 16'd1;
      end
    end
  end

  // Queue credits, three net beats and one shaft beat per slot
  always_ff @(posedge clk) begin
    if (rst) begin
      net_credit <= 3'd6;
      shaft_credit <= 2'd2;
    end else begin
      net_credit <= net_credit - (slot_start ? 3'd3 : 3'd0) + {2'd0, net_beat_sent};
      shaft_credit <= shaft_credit - {1'b0, slot_start} + {1'b0, shaft_beat_sent};
    end
  end

  // Memory arbitration
  logic [2:0] state_machine;
  logic [2:0] param_machine;
  logic [5:0] engine_use;
  logic [5:0] grant;
  logic       host_window;

  assign state_machine = (row.st_wr ? row.st_wr_chain : row.st_rd_chain) ? refactor_machine : electrical_machine;
  assign param_machine = row.pm_rd_chain ? refactor_machine : electrical_machine;

  assign engine_use[SATD] = sat_table_read;
  assign engine_use[SATQ] = sat_table_read;
  assign engine_use[SINA] = angle_table_read;
  assign engine_use[SINB] = angle_table_read;
  assign engine_use[PARAM] = row.pm_rd;
  assign engine_use[STATE] = row.st_rd | row.st_wr;

  assign host_window = ~active | row.win;
  assign grant = host_request & ~engine_use & {6{host_window}};
  assign host_grant = (grant != 6'd0);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      memory_ce[k] = engine_use[k];
      memory_we[k] = 1'b0;
      memory_wdata[k] = host_wdata;
    end

    memory_address[SATD] = sat_d_address;
    memory_address[SATQ] = sat_q_address;
    memory_address[SINA] = angle_a_address;
    memory_address[SINB] = angle_b_address;
    memory_address[PARAM] = {1'b0, param_machine, row.pm_rd_word};
    memory_address[STATE] = {1'b0, state_machine, row.st_wr ? row.st_wr_word : row.st_rd_word};
    memory_we[STATE] = row.st_wr;
    memory_wdata[STATE] = state_wdata;

    for (int k = 0; k < 6; k++) begin
      if (grant[k]) begin
        memory_ce[k] = 1'b1;
        memory_we[k] = host_write;
        memory_address[k] = host_address;
        memory_wdata[k] = host_wdata;
      end
    end
  end

endmodule
