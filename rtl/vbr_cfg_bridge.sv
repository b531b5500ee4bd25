// Configuration clock side of the register port.
// We take a request from the port flops, hold its bundle and toggle the request flag, then wait for the
// core's acknowledge toggle and return the read data with reg_ack for one cycle. The two cycles after an
// acknowledge ignore reg_req, which gives the host time to drop or change it. Every handshake flop clears
// while either reset is active, so both toggles read equal when the two sides come out of reset.
module vbr_cfg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        held_we,
  output logic [13:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ACK,
    QUIET_FIRST,
    QUIET_SECOND
  } state_t;

  state_t state;
  logic   clear;
  logic   req_q;
  logic   we_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic   acknowledge_sync;
  logic   launch;

  assign clear = rst | core_rst;
  assign launch = ~clear & (state == IDLE) & req_q;

  // Port flops
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  vbr_sync u_acknowledge_sync (
    .clk (clk),
    .rst (clear),
    .d (acknowledge_toggle),
    .q (acknowledge_sync)
  );

  // Handshake
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      request_toggle <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            request_toggle <= ~request_toggle;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync == request_toggle) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACK;
          end
        end
        ACK: begin
          reg_ack <= 1'b0;
          reg_rdata <= 32'd0;
          state <= QUIET_FIRST;
        end
        QUIET_FIRST: begin
          state <= QUIET_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request bundle, stable from the toggle until the acknowledge
  always_ff @(posedge clk) begin
    if (launch) begin
      held_we <= we_q;
      held_address <= addr_q;
      held_wdata <= wdata_q;
    end
  end

endmodule
