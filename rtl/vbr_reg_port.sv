// Core clock side of the register port.
// A change of the synchronized request toggle captures the held bundle, which we decode in the next cycle.
// Control registers answer at once, and a memory word waits for the sequencer's grant, then returns its
// read data one cycle later. Each answer sets the read data and flips the acknowledge toggle in one edge.
module vbr_reg_port #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        request_toggle,
  input  logic        held_we,
  input  logic [13:0] held_address,
  input  logic [31:0] held_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  output logic        run,
  input  logic        running,
  input  logic        active,
  input  logic [15:0] steps,

  output logic [5:0]  memory_request,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_wdata,
  input  logic        memory_grant,
  input  logic [5:0][63:0] memory_rdata,

  input  logic [LANES-1:0] lane_saturated
);

  localparam logic [13:0] ADDRESS_CTRL = 14'h0000;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0001;
  localparam logic [13:0] ADDRESS_CONFIG = 14'h0002;
  localparam logic [13:0] ADDRESS_STAGING = 14'h0003;

  localparam logic [3:0] CONFIG_LANES = 4'(LANES);
  localparam logic [3:0] CONFIG_MACHINES = 4'(vbr_pkg::machines(LANES));
  localparam logic [15:0] CONFIG_SLOT_CYCLES = 16'(vbr_pkg::slot_cycles(LANES));
  localparam logic [7:0] CONFIG_REVISION = 8'd1;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS,
    READ
  } state_t;

  state_t state;
  logic   clear;
  logic   request_sync;
  logic   pending;
  logic   we_q;
  logic [13:0] address_q;
  logic [31:0] wdata_q;
  logic [31:0] staging;
  logic   in_memory;
  logic   in_table;
  logic   in_word;
  logic   needs_memory;
  logic [2:0]  memory_select;
  logic [7:0]  word_address;
  logic [63:0] selected_word;
  logic   saturated;
  logic   saturated_clear;

  assign clear = rst | cfg_rst;

  vbr_sync u_request_sync (
    .clk (clk),
    .rst (clear),
    .d (request_toggle),
    .q (request_sync)
  );

  assign pending = (state == IDLE) & (request_sync != acknowledge_toggle);

  // Request capture
  always_ff @(posedge clk) begin
    if (pending) begin
      we_q <= held_we;
      address_q <= held_address;
      wdata_q <= held_wdata;
    end
  end

  // Memory decode: 0x1000-0x17FF are the four tables, 0x1800-0x19FF parameters and state
  assign in_table = (address_q[13:11] == 3'b010);
  assign in_word = (address_q[13:9] == 5'b01100);
  assign in_memory = in_table | in_word;

  // A low-half write only loads STAGING
  assign needs_memory = in_memory & ~(we_q & ~address_q[0]);

  always_comb begin
    if (in_table) begin
      memory_select = {1'b0, address_q[10:9]};
      word_address = address_q[8:1];
    end else begin
      memory_select = {2'b10, address_q[8]};
      word_address = {1'b0, address_q[7:1]};
    end
  end

  assign memory_write = we_q;
  assign memory_wdata = {wdata_q, staging};
  assign selected_word = memory_rdata[memory_select];

  // One request line per memory, from flops, to keep the arbiter short
  always_ff @(posedge clk) begin
    if (clear) begin
      memory_request <= 6'd0;
    end else if (state == DECODE && needs_memory) begin
      memory_request <= 6'd1 << memory_select;
    end else if (memory_grant) begin
      memory_request <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      memory_address <= word_address;
    end
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      acknowledge_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (needs_memory) begin
            state <= ACCESS;
          end else begin
            acknowledge_toggle <= ~acknowledge_toggle;
            state <= IDLE;
          end
        end
        ACCESS: begin
          if (memory_grant) begin
            if (we_q) begin
              acknowledge_toggle <= ~acknowledge_toggle;
              state <= IDLE;
            end else begin
              state <= READ;
            end
          end
        end
        default: begin
          acknowledge_toggle <= ~acknowledge_toggle;
          state <= IDLE;
        end
      endcase
    end
  end

  // Registers and read data
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (state == DECODE && we_q && !cfg_rst && address_q == ADDRESS_CTRL) begin
      run <= wdata_q[0];
    end
  end

  // STATUS.SATURATED: sticky, write one to clear, and a set wins over a clear. The configuration reset
  // keeps it, so a clear is dropped while that reset is asserted, as the CTRL write is.
  assign saturated_clear = state == DECODE && we_q && !cfg_rst && address_q == ADDRESS_STATUS && wdata_q[2];

  always_ff @(posedge clk) begin
    saturated <= !rst && (|lane_saturated || (saturated && !saturated_clear));
  end

  // STAGING has no reset, so that a low half written before either reset still pairs with the high
  // half written after it.
  always_ff @(posedge clk) begin
    if (state == DECODE && we_q && !clear && (address_q == ADDRESS_STAGING || (in_memory && !address_q[0]))) begin
      staging <= wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && we_q) begin
      read_data <= 32'd0;
    end else if (state == DECODE) begin
      case (address_q)
        ADDRESS_CTRL: read_data <= {31'd0, run};
        ADDRESS_STATUS: read_data <= {steps, 13'd0, saturated, active, running};
        ADDRESS_CONFIG: read_data <= {CONFIG_REVISION, CONFIG_SLOT_CYCLES, CONFIG_MACHINES, CONFIG_LANES};
        ADDRESS_STAGING: read_data <= staging;
        default: read_data <= 32'd0;
      endcase
    end else if (state == READ) begin
      read_data <= address_q[0] ? selected_word[63:32] : selected_word[31:0];
    end
  end

endmodule
