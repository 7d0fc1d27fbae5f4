// Entiat-TMU bench reference arithmetic

package tmu_ref_pkg;

  localparam logic [31:0] QNAN32 = 32'h7FC0_0000;
  localparam logic [31:0] PINF32 = 32'h7F80_0000;
  localparam logic [31:0] NINF32 = 32'hFF80_0000;

  // Exact sums are held in units of 2^-149, the FP32 subnormal LSB, where the
  // 2^-48 grid LSB sits at bit 101. 320 bits hold the largest C (2^278) with room.
  typedef logic signed [319:0] exact_t;
  typedef logic signed [127:0] grid_t;

  typedef enum logic [2:0] {
    KIND_ZERO,
    KIND_SUBNORMAL,
    KIND_NORMAL,
    KIND_INF,
    KIND_QNAN,
    KIND_SNAN
  } kind_t;

  typedef struct packed {
    grid_t sum;
    logic nan;
    logic pinf;
    logic ninf;
    logic invalid;
  } lane_t;

  typedef struct packed {
    logic [31:0] word;
    logic invalid;
    logic overflow;
  } result_t;

  // The functions stay out of line, because Verilator would otherwise copy them into every
  // caller.

  // classify an FP16 value, subnormals as zero
  function automatic kind_t half_kind(input logic [15:0] half);
    /* verilator no_inline_task */
    logic [4:0] exponent;
    logic [9:0] mantissa;
    exponent = half[14:10];
    mantissa = half[9:0];
    if (exponent == 5'd0)
      return KIND_ZERO;
    if (exponent == 5'd31 && mantissa == 10'd0)
      return KIND_INF;
    if (exponent == 5'd31)
      return mantissa[9] ? KIND_QNAN : KIND_SNAN;
    return KIND_NORMAL;
  endfunction

  // classify an FP32 value
  function automatic kind_t single_kind(input logic [31:0] single);
    /* verilator no_inline_task */
    logic [7:0] exponent;
    logic [22:0] mantissa;
    exponent = single[30:23];
    mantissa = single[22:0];
    if (exponent == 8'd0 && mantissa == 23'd0)
      return KIND_ZERO;
    if (exponent == 8'd0)
      return KIND_SUBNORMAL;
    if (exponent == 8'd255 && mantissa == 23'd0)
      return KIND_INF;
    if (exponent == 8'd255)
      return mantissa[22] ? KIND_QNAN : KIND_SNAN;
    return KIND_NORMAL;
  endfunction

  // add one exact product x * y, negated on request, into a lane
  function automatic lane_t add_product(input lane_t lane, input logic [15:0] x,
                                        input logic [15:0] y, input logic negate);
    /* verilator no_inline_task */
    kind_t x_kind;
    kind_t y_kind;
    logic sign;
    logic [21:0] significand;
    int shift;
    grid_t magnitude;

    x_kind = half_kind(x);
    y_kind = half_kind(y);
    sign = x[15] ^ y[15] ^ negate;

    // check NaN operands ahead of infinities and zeros
    if (x_kind == KIND_SNAN || y_kind == KIND_SNAN) begin
      lane.nan = 1'b1;
      lane.invalid = 1'b1;
      return lane;
    end
    if (x_kind == KIND_QNAN || y_kind == KIND_QNAN) begin
      lane.nan = 1'b1;
      return lane;
    end

    // turn infinity times zero into an invalid NaN
    if (x_kind == KIND_INF || y_kind == KIND_INF) begin
      if (x_kind == KIND_ZERO || y_kind == KIND_ZERO) begin
        lane.nan = 1'b1;
        lane.invalid = 1'b1;
      end else if (sign) begin
        lane.ninf = 1'b1;
      end else begin
        lane.pinf = 1'b1;
      end
      return lane;
    end
    if (x_kind == KIND_ZERO || y_kind == KIND_ZERO)
      return lane;

    // place the product with its LSB at 2^-48
    significand = {11'd0, 1'b1, x[9:0]} * {11'd0, 1'b1, y[9:0]};
    shift = int'(x[14:10]) + int'(y[14:10]) - 2;
    magnitude = grid_t'(significand) <<< shift;
    lane.sum = sign ? lane.sum - magnitude : lane.sum + magnitude;
    return lane;
  endfunction

  // sum the 32 products of one element
  function automatic lane_t lane_sum(input logic [1:0] opcode, input logic [511:0] a_row,
                                     input logic [511:0] b_column);
    /* verilator no_inline_task */
    lane_t lane;
    logic [31:0] a_pair;
    logic [31:0] b_pair;
    lane = '0;
    for (int k = 0; k < 16; k++) begin
      a_pair = a_row[32*k +: 32];
      b_pair = b_column[32*k +: 32];
      if (opcode == 2'd0) begin
        lane = add_product(lane, a_pair[15:0], b_pair[15:0], 1'b0);
        lane = add_product(lane, a_pair[31:16], b_pair[31:16], 1'b1);
      end else begin
        lane = add_product(lane, a_pair[15:0], b_pair[31:16], 1'b0);
        lane = add_product(lane, a_pair[31:16], b_pair[15:0], 1'b0);
      end
    end
    return lane;
  endfunction

  // round a nonzero exact value in units of 2^-149 to FP32
  function automatic result_t round_single(input exact_t exact);
    /* verilator no_inline_task */
    result_t result;
    logic sign;
    exact_t magnitude;
    exact_t rest;
    exact_t half;
    logic [24:0] kept;
    int top;
    int shift;
    int exponent;

    result = '0;
    sign = exact[319];
    magnitude = sign ? -exact : exact;

    // find the leading one
    top = 319;
    while (top > 0 && !magnitude[top])
      top--;

    // keep 24 bits, nearest even
    shift = top - 23;
    if (shift > 0) begin
      kept = 25'(magnitude >> shift);
      rest = magnitude & ((exact_t'(1) <<< shift) - 1);
      half = exact_t'(1) <<< (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 25'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = 25'(magnitude << -shift);
    end

    // check the range with an unbounded exponent
    exponent = shift - 149 + 23;
    if (exponent > 127) begin
      result.word = {sign, PINF32[30:0]};
      result.overflow = 1'b1;
    end else if (exponent < -126) begin
      result.word = {sign, 31'd0};
    end else begin
      result.word = {sign, 8'(exponent + 127), kept[22:0]};
    end
    return result;
  endfunction

  // add C to a lane sum and round once
  function automatic result_t complete(input lane_t lane, input logic [31:0] c_word,
                                       input logic zero_start);
    /* verilator no_inline_task */
    result_t result;
    kind_t c_kind;
    exact_t c_value;
    exact_t exact;
    logic nan;
    logic pinf;
    logic ninf;
    logic invalid;

    result = '0;
    if (zero_start)
      c_word = 32'd0;
    c_kind = single_kind(c_word);

    // merge the special cases of C
    nan = lane.nan || c_kind == KIND_QNAN || c_kind == KIND_SNAN;
    pinf = lane.pinf || (c_kind == KIND_INF && !c_word[31]);
    ninf = lane.ninf || (c_kind == KIND_INF && c_word[31]);
    invalid = lane.invalid || c_kind == KIND_SNAN || (pinf && ninf);
    result.invalid = invalid;

    if (nan || (pinf && ninf)) begin
      result.word = QNAN32;
      return result;
    end
    if (pinf) begin
      result.word = PINF32;
      return result;
    end
    if (ninf) begin
      result.word = NINF32;
      return result;
    end

    // keep C itself on an exact zero sum, flushing a subnormal C
    if (lane.sum == '0) begin
      if (c_kind == KIND_ZERO || c_kind == KIND_SUBNORMAL)
        result.word = {c_word[31], 31'd0};
      else
        result.word = c_word;
      return result;
    end

    // add exactly and round, with a subnormal C at its own value
    c_value = '0;
    if (c_kind == KIND_SUBNORMAL)
      c_value = exact_t'(c_word[22:0]);
    if (c_kind == KIND_NORMAL)
      c_value = exact_t'({1'b1, c_word[22:0]}) <<< (int'(c_word[30:23]) - 1);
    if (c_word[31])
      c_value = -c_value;
    exact = (exact_t'($signed(lane.sum)) <<< 101) + c_value;
    if (exact == 0) begin
      result.word = 32'd0;
      return result;
    end
    return round_single(exact);
  endfunction

  // compute one element of C
  function automatic result_t element(input logic [31:0] op_word, input logic [511:0] a_row,
                                      input logic [511:0] b_column, input logic [31:0] c_word);
    /* verilator no_inline_task */
    return complete(lane_sum(op_word[1:0], a_row, b_column), c_word, op_word[6]);
  endfunction

endpackage
