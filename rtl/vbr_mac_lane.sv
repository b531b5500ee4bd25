// Multiply-accumulate lane. A term issued in cycle c is registered as operands at the end of c, goes
// through two multiplier stages (Booth partial products, then a carry-save tree) and is added to the
// accumulator at the end of c+3. After a last term the write-back stage rounds and saturates the
// accumulator in c+4, and result and remainder show the new values from c+5.
module vbr_mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        first,
  input  logic        last,
  input  logic        negate,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] preload,
  output logic [31:0] result,
  output logic [31:0] remainder,
  output logic        write_saturated
);

  localparam int DIGITS = 16;
  localparam int COLUMNS = 64;
  localparam int MAX_HEIGHT = 20;
  localparam int WALLACE_LEVELS = 3;

  // Every partial product row carries its sign bit inverted, and one constant row subtracts the
  // 2^32 offsets that this adds at each row's sign position, so no row needs sign extension.
  function automatic logic [63:0] sign_constant();
    logic [63:0] offsets;
    offsets = 64'd1 << 58;
    for (int digit = 0; digit < DIGITS; digit++) begin
      offsets = offsets + (64'd1 << (32 + 2 * digit));
    end
    return -offsets;
  endfunction

  function automatic int booth_covers(input int digit, input int column);
    return ((column >= 2 * digit) && (column <= 2 * digit + 32)) ? 1 : 0;
  endfunction

  function automatic int negative_covers(input int column);
    return ((column % 2 == 0) && (column / 2 < DIGITS)) ? 1 : 0;
  endfunction

  function automatic int preload_covers(input int column);
    return ((column >= 27) && (column <= 58)) ? 1 : 0;
  endfunction

  // Position of a Booth row's bit within its column
  function automatic int booth_slot(input int digit, input int column);
    int slot;
    slot = 0;
    for (int other = 0; other < digit; other++) begin
      slot += booth_covers(other, column);
    end
    return slot;
  endfunction

  function automatic int initial_height(input int column);
    logic [63:0] constant_row;
    constant_row = sign_constant();
    return booth_slot(DIGITS, column) + negative_covers(column) + preload_covers(column) + int'(constant_row[column]);
  endfunction

  // Largest Dadda height (2, 3, 4, 6, 9, 13, 19) below the tallest column
  function automatic int dadda_target(input int tallest);
    int target;
    int next;
    target = 2;
    next = 3;
    while (next < tallest) begin
      target = next;
      next = next * 3 / 2;
    end
    return target;
  endfunction

  // Column height and compressor counts of one tree level: Wallace levels first, to cut the number
  // of bits held in the stage 1 register, then Dadda levels for the fewest compressors.
  localparam int PLAN_HEIGHT = 0;
  localparam int PLAN_FULL = 1;
  localparam int PLAN_HALF = 2;
  localparam int PLAN_TALLEST = 3;

  function automatic int plan(input int level, input int kind, input int column);
    int height [COLUMNS];
    int full [COLUMNS];
    int half [COLUMNS];
    int largest;
    int target;
    int excess;
    int carries;
    for (int index = 0; index < COLUMNS; index++) begin
      height[index] = initial_height(index);
    end
    for (int step = 0; step <= level; step++) begin
      largest = 0;
      for (int index = 0; index < COLUMNS; index++) begin
        largest = (height[index] > largest) ? height[index] : largest;
      end
      target = dadda_target(largest);
      carries = 0;
      for (int index = 0; index < COLUMNS; index++) begin
        if (largest <= 2) begin
          full[index] = 0;
          half[index] = 0;
        end else if (step < WALLACE_LEVELS) begin
          full[index] = height[index] / 3;
          half[index] = (height[index] % 3 == 2) ? 1 : 0;
        end else begin
          excess = height[index] + carries - target;
          full[index] = (excess > 0) ? excess / 2 : 0;
          half[index] = (excess > 0) ? excess % 2 : 0;
        end
        carries = full[index] + half[index];
      end
      if (step == level) begin
        case (kind)
          PLAN_FULL: return full[column];
          PLAN_HALF: return half[column];
          PLAN_TALLEST: return largest;
          default: return height[column];
        endcase
      end
      for (int index = COLUMNS - 1; index >= 0; index--) begin
        height[index] = height[index] - 2 * full[index] - half[index];
        if (index > 0) begin
          height[index] = height[index] + full[index-1] + half[index-1];
        end
      end
    end
    return 0;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (plan(levels, PLAN_TALLEST, 0) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int STAGE1_LEVELS = WALLACE_LEVELS;

  logic gated_clk;
  logic valid_operand;
  logic valid_partial;
  logic valid_sum;
  logic writeback_due;
  logic first_operand;
  logic first_partial;
  logic first_sum;
  logic last_operand;
  logic last_partial;
  logic last_sum;
  logic negate_operand;

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] p;

  logic [49:0] sum_high;
  logic [49:0] carry_high;
  logic carry_low;
  logic [47:0] accumulator;

  // Lane clock
  vbr_clock_gate u_clock_gate (
    .clk (clk),
    .enable (issue | valid_operand | valid_partial | valid_sum | writeback_due | rst),
    .test_enable (scan_en),
    .gated_clk (gated_clk)
  );

  // Control pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_operand <= 1'b0;
      valid_partial <= 1'b0;
      valid_sum <= 1'b0;
      writeback_due <= 1'b0;
    end else begin
      valid_operand <= issue;
      valid_partial <= valid_operand;
      valid_sum <= valid_partial;
      writeback_due <= valid_sum & last_sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    first_operand <= first;
    last_operand <= last;
    negate_operand <= negate;
    first_partial <= first_operand;
    last_partial <= last_operand;
    first_sum <= first_partial;
    last_sum <= last_partial;
  end

  // Operand register
  always_ff @(posedge gated_clk) begin
    a <= operand_a;
    b <= operand_b;
    p <= preload;
  end

  // Booth digits of b and their partial products
  logic [MAX_HEIGHT-1:0] initial_column [COLUMNS];
  logic [COLUMNS-1:0][MAX_HEIGHT-1:0] partial;
  logic [DIGITS-1:0] digit_negative;
  logic [31:0] preload_term;
  logic [63:0] final_sum;
  logic [63:0] final_carry;

  localparam logic [63:0] SIGN_CONSTANT = sign_constant();

  assign preload_term = first_operand ? p : 32'd0;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic low;
    logic one;
    logic two;
    logic [32:0] selected;
    logic [32:0] row;

    assign low = (digit == 0) ? 1'b0 : b[2*digit-1];
    assign one = b[2*digit] ^ low;
    assign two = (b[2*digit+1] & ~b[2*digit] & ~low) | (~b[2*digit+1] & b[2*digit] & low);

    // Negating every digit negates the whole product, which is exact even for -2^31 * -2^31
    assign digit_negative[digit] = b[2*digit+1] ^ negate_operand;

    assign selected = ({33{one}} & {a[31], a}) | ({33{two}} & {a, 1'b0});
    assign row = selected ^ {33{digit_negative[digit]}};
  end

  // Columns of the partial product array
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int BOOTH_HEIGHT = booth_slot(DIGITS, column);
    localparam int NEGATIVE_SLOT = BOOTH_HEIGHT;
    localparam int PRELOAD_SLOT = NEGATIVE_SLOT + negative_covers(column);
    localparam int CONSTANT_SLOT = PRELOAD_SLOT + preload_covers(column);
    localparam int HEIGHT = initial_height(column);

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      if (booth_covers(digit, column) != 0 && column == 2 * digit + 32) begin : g_sign
        assign initial_column[column][booth_slot(digit, column)] = ~g_booth[digit].row[32];
      end else if (booth_covers(digit, column) != 0) begin : g_bit
        assign initial_column[column][booth_slot(digit, column)] = g_booth[digit].row[column-2*digit];
      end
    end

    // The plus-one of a negative digit sits at the digit's own weight
    if (negative_covers(column) != 0) begin : g_negative
      assign initial_column[column][NEGATIVE_SLOT] = digit_negative[column/2];
    end

    // The preload enters at 2^27, so the truncation at bit 14 leaves it whole
    if (preload_covers(column) != 0 && column == 58) begin : g_preload_sign
      assign initial_column[column][PRELOAD_SLOT] = ~preload_term[31];
    end else if (preload_covers(column) != 0) begin : g_preload
      assign initial_column[column][PRELOAD_SLOT] = preload_term[column-27];
    end

    if (SIGN_CONSTANT[column]) begin : g_constant
      assign initial_column[column][CONSTANT_SLOT] = 1'b1;
    end

    if (HEIGHT < MAX_HEIGHT) begin : g_empty
      assign initial_column[column][MAX_HEIGHT-1:HEIGHT] = '0;
    end
  end

  // Compressor tree, split by the stage 1 register
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [MAX_HEIGHT-1:0] column_in [COLUMNS];
    logic [MAX_HEIGHT-1:0] column_out [COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int HEIGHT = plan(level, PLAN_HEIGHT, column);
      localparam int FULL = plan(level, PLAN_FULL, column);
      localparam int HALF = plan(level, PLAN_HALF, column);
      localparam int USED = 3 * FULL + 2 * HALF;
      localparam int NEXT_HEIGHT = plan(level + 1, PLAN_HEIGHT, column);

      // Carries from this column land after what the next column keeps for itself
      localparam int CARRY_BASE = (column < COLUMNS - 1) ? plan(level + 1, PLAN_HEIGHT, column + 1) - FULL - HALF : 0;

      if (level == 0) begin : g_booth_rows
        assign column_in[column] = initial_column[column];
      end else if (level == STAGE1_LEVELS) begin : g_registered
        assign column_in[column] = partial[column];
      end else begin : g_direct
        assign column_in[column] = g_level[level-1].column_out[column];
      end

      for (genvar index = 0; index < FULL; index++) begin : g_full
        logic x;
        logic y;
        logic z;

        assign x = column_in[column][3*index];
        assign y = column_in[column][3*index+1];
        assign z = column_in[column][3*index+2];
        assign column_out[column][index] = x ^ y ^ z;
        if (column < COLUMNS - 1) begin : g_carry
          assign column_out[column+1][CARRY_BASE+index] = (x & y) | (x & z) | (y & z);
        end
      end

      for (genvar index = 0; index < HALF; index++) begin : g_half
        logic x;
        logic y;

        assign x = column_in[column][3*FULL+2*index];
        assign y = column_in[column][3*FULL+2*index+1];
        assign column_out[column][FULL+index] = x ^ y;
        if (column < COLUMNS - 1) begin : g_carry
          assign column_out[column+1][CARRY_BASE+FULL+index] = x & y;
        end
      end

      for (genvar index = USED; index < HEIGHT; index++) begin : g_keep
        assign column_out[column][FULL+HALF+index-USED] = column_in[column][index];
      end

      if (NEXT_HEIGHT < MAX_HEIGHT) begin : g_empty
        assign column_out[column][MAX_HEIGHT-1:NEXT_HEIGHT] = '0;
      end
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_final
    assign final_sum[column] = g_level[LEVELS-1].column_out[column][0];
    assign final_carry[column] = g_level[LEVELS-1].column_out[column][1];
  end

  // Stage 1 register
  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      partial[column] <= g_level[STAGE1_LEVELS-1].column_out[column];
    end
  end

  // Floor of the product at 2^14 needs only the carry out of the dropped bits
  logic [13:0] low_bits;
  logic low_carry;

  assign {low_carry, low_bits} = {1'b0, final_sum[13:0]} + {1'b0, final_carry[13:0]};

  // Stage 2 register
  always_ff @(posedge gated_clk) begin
    sum_high <= final_sum[63:14];
    carry_high <= final_carry[63:14];
    carry_low <= low_carry;
  end

  // Accumulate stage
  logic [49:0] addend;
  logic [49:0] compressed_sum;
  logic [49:0] compressed_carry;
  logic [49:0] total;
  logic [47:0] saturated;

  assign addend = first_sum ? 50'd0 : {{2{accumulator[47]}}, accumulator};
  assign compressed_sum = sum_high ^ carry_high ^ addend;
  assign compressed_carry = {((sum_high[48:0] & carry_high[48:0]) | (sum_high[48:0] & addend[48:0]) | (carry_high[48:0] & addend[48:0])), carry_low};

  // Kogge-Stone carries keep the accumulate loop at six prefix levels
  logic [49:0] generate_bit;
  logic [49:0] propagate_bit;
  logic [49:0] prefix_generate [7];
  logic [49:0] prefix_propagate [7];

  assign generate_bit = compressed_sum & compressed_carry;
  assign propagate_bit = compressed_sum ^ compressed_carry;
  assign prefix_generate[0] = generate_bit;
  assign prefix_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < 50; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign prefix_generate[level+1][bit_index] = prefix_generate[level][bit_index] | (prefix_propagate[level][bit_index] & prefix_generate[level][bit_index-SPAN]);
        assign prefix_propagate[level+1][bit_index] = prefix_propagate[level][bit_index] & prefix_propagate[level][bit_index-SPAN];
      end else begin : g_keep
        assign prefix_generate[level+1][bit_index] = prefix_generate[level][bit_index];
        assign prefix_propagate[level+1][bit_index] = prefix_propagate[level][bit_index];
      end
    end
  end

  assign total = propagate_bit ^ {prefix_generate[6][48:0], 1'b0};

  // A term stays within 2^48 in magnitude, so the 50-bit sum never wraps and its top three bits
  // tell whether it left the 48-bit range
  always_comb begin
    if (total[49:47] == 3'b000 || total[49:47] == 3'b111) begin
      saturated = total[47:0];
    end else if (total[49]) begin
      saturated = {1'b1, 47'd0};
    end else begin
      saturated = {1'b0, {47{1'b1}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_sum) begin
      accumulator <= saturated;
    end
  end

  // Write-back: round half to even at 2^-27, then saturate to 32 bits
  logic [34:0] kept;
  logic [12:0] dropped;
  logic round_up;
  logic [35:0] rounded;
  logic overflow;

  assign kept = accumulator[47:13];
  assign dropped = accumulator[12:0];
  assign round_up = dropped[12] & ((|dropped[11:0]) | kept[0]);
  assign rounded = {kept[34], kept} + {35'd0, round_up};
  assign overflow = (rounded[35:31] != 5'b00000) && (rounded[35:31] != 5'b11111);

  always_ff @(posedge gated_clk) begin
    if (writeback_due) begin
      if (overflow) begin
        result <= rounded[35] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        remainder <= 32'd0;
      end else begin
        result <= rounded[31:0];
        remainder <= {{19{round_up}}, dropped};
      end
    end
  end

  // Saturated write-back for STATUS.SATURATED. This one flop runs on the free clock, since on the gated
  // clock it would hold its last value once the gate closes. It has no reset and is flushed by the
  // second edge of a core reset.
  always_ff @(posedge clk) begin
    write_saturated <= writeback_due & overflow;
  end

endmodule
