// Engine-wide constants and source codes
package vbr_pkg;

  localparam int DATA_WIDTH = 32;
  localparam int FRACTION_BITS = 27;
  localparam int SOURCE_WIDTH = 6;
  localparam int MACHINE_WIDTH = 3;

  // Machines per step and slot length for a lane count
  function automatic int machines(input int lanes);
    return 2 * lanes;
  endfunction

  function automatic int slot_cycles(input int lanes);
    return (lanes == 4) ? 112 : 148;
  endfunction

  // Source codes
  localparam logic [5:0] SRC_ZERO = 6'd0;
  localparam logic [5:0] SRC_ONE = 6'd1;
  localparam logic [5:0] SRC_TWO = 6'd2;
  localparam logic [5:0] SRC_HALF = 6'd3;
  localparam logic [5:0] SRC_THIRD = 6'd4;
  localparam logic [5:0] SRC_TWO_THIRDS = 6'd5;
  localparam logic [5:0] SRC_SQRT3_2 = 6'd6;
  localparam logic [5:0] SRC_INV_SQRT3 = 6'd7;
  localparam logic [5:0] SRC_REM_SCALE = 6'd8;
  localparam logic [5:0] SRC_RF0 = 6'd9;
  localparam logic [5:0] SRC_RES0 = 6'd13;
  localparam logic [5:0] SRC_REM0 = 6'd17;
  localparam logic [5:0] SRC_ST_LO = 6'd21;
  localparam logic [5:0] SRC_ST_HI = 6'd22;
  localparam logic [5:0] SRC_PM_LO = 6'd23;
  localparam logic [5:0] SRC_PM_HI = 6'd24;
  localparam logic [5:0] SRC_SIN_VAL = 6'd25;
  localparam logic [5:0] SRC_SIN_SLOPE = 6'd26;
  localparam logic [5:0] SRC_COS_VAL = 6'd27;
  localparam logic [5:0] SRC_COS_SLOPE = 6'd28;
  localparam logic [5:0] SRC_ANG_FRAC = 6'd29;
  localparam logic [5:0] SRC_ANG_WRAP = 6'd30;
  localparam logic [5:0] SRC_SATD_SLOPE = 6'd31;
  localparam logic [5:0] SRC_SATD_OFFSET = 6'd32;
  localparam logic [5:0] SRC_SATQ_SLOPE = 6'd33;
  localparam logic [5:0] SRC_SATQ_OFFSET = 6'd34;
  localparam logic [5:0] SRC_SEED = 6'd35;
  localparam logic [5:0] SRC_VA = 6'd36;
  localparam logic [5:0] SRC_VB = 6'd37;
  localparam logic [5:0] SRC_VC = 6'd38;
  localparam logic [5:0] SRC_TLOAD = 6'd39;

  // Constant sources, Q4.27
  localparam logic [31:0] VALUE_ONE = 32'h0800_0000;
  localparam logic [31:0] VALUE_TWO = 32'h1000_0000;
  localparam logic [31:0] VALUE_HALF = 32'h0400_0000;
  localparam logic [31:0] VALUE_THIRD = 32'h02AA_AAAB;
  localparam logic [31:0] VALUE_TWO_THIRDS = 32'h0555_5555;
  localparam logic [31:0] VALUE_SQRT3_2 = 32'h06ED_9EBA;
  localparam logic [31:0] VALUE_INV_SQRT3 = 32'h049E_69D1;

  // REM_SCALE is 2^-13, so a remainder in units of 2^-40 times REM_SCALE lands in the same units again
  localparam logic [31:0] VALUE_REM_SCALE = 32'h0000_4000;

endpackage
