// Entiat-TMU completion unit

module tmu_complete
  import tmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               grp_valid,
  input  logic               grp_zero,
  input  logic               grp_cbank,
  input  logic [3:0]         grp_row,
  input  logic [GROUP_W-1:0] grp_col,
  input  logic               grp_last,
  output logic               chain_shift,
  input  logic [SUM_W-1:0]   chain_in,
  output logic               c_rd_en,
  output logic               c_rd_bank,
  output logic [6:0]         c_rd_addr,
  input  logic [63:0]        c_rd_data,
  output logic               c_wr_en,
  output logic               c_wr_bank,
  output logic [6:0]         c_wr_addr,
  output logic [63:0]        c_wr_data,
  output logic               set_invalid,
  output logic               set_overflow,
  output logic               retire,
  output logic               busy
);

  localparam int INDEX_W = $clog2(LANES);
  localparam int STAGES = 7;

  // Widen the grid by 26 bits on each side for the exact sum, LSB 2^-74
  localparam int BELOW = 26;
  localparam int MAGNITUDE_W = GRID_W - 1;
  localparam int TOTAL_W = GRID_W + 2 * BELOW - 1;
  localparam int ALIGN_W = TOTAL_W + 24;

  // Give a total whose leading one is in the top window bit the exponent 2^62
  localparam logic [7:0] WINDOW_EXPONENT = 8'd189;

  // Shift a C significand by its exponent less 52 to put the window LSB at bit 24
  localparam logic [7:0] ALIGN_BIAS = 8'd52;
  localparam logic [7:0] LARGE_EXPONENT = 8'd190;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // Count the elements off the chain, index 0 being column LANES-1 of the group
  logic               sequence_active;
  logic [INDEX_W-1:0] sequence_index;
  logic               take_valid;
  logic [INDEX_W-1:0] take_index;

  assign take_valid = grp_valid | sequence_active;
  assign take_index = grp_valid ? '0 : sequence_index;
  assign chain_shift = take_valid & (take_index != INDEX_W'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_index <= '0;
    end else begin
      sequence_active <= chain_shift;
      sequence_index <= take_index + 1'b1;
    end
  end

  // Hold the group for reads and writes
  logic               group_zero;
  logic               group_bank;
  logic [3:0]         group_row;
  logic [GROUP_W-1:0] group_col;
  logic               group_last;

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      group_zero <= grp_zero;
      group_bank <= grp_cbank;
      group_row <= grp_row;
      group_col <= grp_col;
      group_last <= grp_last;
    end
  end

  // Read each C word as its odd column is taken, so the data meets that element in stage 3
  logic               read_zero;
  logic               read_bank;
  logic [3:0]         read_row;
  logic [GROUP_W-1:0] read_col;

  assign read_zero = grp_valid ? grp_zero : group_zero;
  assign read_bank = grp_valid ? grp_cbank : group_bank;
  assign read_row = grp_valid ? grp_row : group_row;
  assign read_col = grp_valid ? grp_col : group_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_rd_en <= 1'b0;
    end else begin
      c_rd_en <= take_valid & ~take_index[0] & ~read_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_rd_bank <= 1'b0;
    end else begin
      c_rd_bank <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    c_rd_addr <= {read_row, read_col, ~take_index[INDEX_W-1:1]};
  end

  // Track each element through the stages
  logic [STAGES-1:0]  stage_valid;
  logic [INDEX_W-1:0] stage_index [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], take_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= take_index;
    for (int i = 1; i < STAGES; i++) begin
      stage_index[i] <= stage_index[i-1];
    end
  end

  // Take the chain end {invalid, ninf, pinf, nan, sum} (stage 0)
  logic [GRID_W-1:0]    sum_s0;
  logic [SPECIAL_W-1:0] special_s0;

  always_ff @(posedge clk) begin
    sum_s0 <= chain_in[GRID_W-1:0];
    special_s0 <= chain_in[SUM_W-1:GRID_W];
  end

  // Split the sum into sign and magnitude (stage 1)
  logic [MAGNITUDE_W-1:0] magnitude;
  logic [MAGNITUDE_W-1:0] magnitude_s1;
  logic                   sum_sign_s1;
  logic                   sum_zero_s1;
  logic [SPECIAL_W-1:0]   special_s1;

  assign magnitude = MAGNITUDE_W'(sum_s0[GRID_W-1] ? -sum_s0 : sum_s0);

  always_ff @(posedge clk) begin
    magnitude_s1 <= magnitude;
    sum_sign_s1 <= sum_s0[GRID_W-1];
    sum_zero_s1 <= ~|sum_s0;
    special_s1 <= special_s0;
  end

  // Wait for the C word (stage 2)
  logic [MAGNITUDE_W-1:0] magnitude_s2;
  logic                   sum_sign_s2;
  logic                   sum_zero_s2;
  logic [SPECIAL_W-1:0]   special_s2;

  always_ff @(posedge clk) begin
    magnitude_s2 <= magnitude_s1;
    sum_sign_s2 <= sum_sign_s1;
    sum_zero_s2 <= sum_zero_s1;
    special_s2 <= special_s1;
  end

  // Unpack C (stage 3), holding the low half for the even column one cycle behind
  logic [31:0] c_low;
  logic [31:0] c_word;

  always_ff @(posedge clk) begin
    c_low <= c_rd_data[31:0];
  end

  assign c_word = group_zero ? 32'd0 : (stage_index[2][0] ? c_low : c_rd_data[63:32]);

  logic        c_sign;
  logic [7:0]  c_exponent;
  logic        c_exponent_max;
  logic        c_normal;
  logic        c_subnormal_kept;
  logic        c_fraction_zero;
  logic        c_nan;
  logic        c_inf;
  logic [23:0] c_significand;

  assign c_sign = c_word[31];
  assign c_exponent = c_word[30:23];
  assign c_exponent_max = &c_exponent;
  assign c_normal = |c_exponent & ~c_exponent_max;
  assign c_fraction_zero = ~|c_word[22:0];
  assign c_nan = c_exponent_max & ~c_fraction_zero;
  assign c_inf = c_exponent_max & c_fraction_zero;

  // Keep a subnormal C beside a nonzero sum, where it can only reach the sticky bit. Alone on a zero
  // sum it is a subnormal result and flushes.
  assign c_subnormal_kept = ~|c_exponent & ~sum_zero_s2;
  assign c_significand = {c_normal, c_word[22:0] & {23{c_normal | c_subnormal_kept}}};

  // Pass C alone on a zero sum, and on a C of 2^63 or more, which no sum can move
  logic       c_alone;
  logic [7:0] c_shift;

  assign c_alone = sum_zero_s2 | (c_exponent >= LARGE_EXPONENT);
  assign c_shift = c_alone ? 8'(TOTAL_W) : ((c_exponent < ALIGN_BIAS) ? 8'd0 : c_exponent - ALIGN_BIAS);

  // Merge special bits, NaN ahead of infinity
  logic plus_inf;
  logic minus_inf;
  logic result_nan;

  assign plus_inf = special_s2[1] | (c_inf & ~c_sign);
  assign minus_inf = special_s2[2] | (c_inf & c_sign);
  assign result_nan = special_s2[0] | c_nan | (plus_inf & minus_inf);

  // Carry the sign of an infinite result in both operand signs, which the add passes on
  logic special;

  assign special = result_nan | plus_inf | minus_inf;

  logic [MAGNITUDE_W-1:0] magnitude_s3;
  logic                   sum_sign_s3;
  logic [23:0]            c_significand_s3;
  logic [7:0]             c_shift_s3;
  logic                   c_sign_s3;
  logic [7:0]             base_s3;
  logic                   zero_sign_s3;
  logic                   special_s3;
  logic                   nan_s3;
  logic                   invalid_s3;

  always_ff @(posedge clk) begin
    magnitude_s3 <= magnitude_s2 & {MAGNITUDE_W{~c_alone}};
    sum_sign_s3 <= special ? minus_inf : sum_sign_s2;
    c_significand_s3 <= c_significand;
    c_shift_s3 <= c_shift;
    c_sign_s3 <= special ? minus_inf : c_sign;
    base_s3 <= c_alone ? c_exponent : WINDOW_EXPONENT;
    zero_sign_s3 <= c_alone & c_sign;
    special_s3 <= special;
    nan_s3 <= result_nan;
    invalid_s3 <= special_s2[3] | (c_nan & ~c_word[22]) | (plus_inf & minus_inf);
  end

  // Place C on the window (stage 4), folding its bits below 2^-73 into a sticky bit at 2^-74.
  // A C that reaches below the window is under 2^-50 beside a sum of at least 2^-48, so the total exceeds
  // 2^-49 and its round bit lies at 2^-73 or above. The exact and the folded totals fall strictly between
  // the same two multiples of 2^-73, and they round alike.
  logic [ALIGN_W-1:0] c_aligned;
  logic [TOTAL_W-1:0] c_placed;
  logic [TOTAL_W-1:0] s_placed;

  assign c_aligned = ALIGN_W'(c_significand_s3) << c_shift_s3;
  assign c_placed = {c_aligned[ALIGN_W-1:25], |c_aligned[24:0]};

  // Register the placed C apart from the add, because the shift and the 137-bit add do not fit one
  // cycle at 1.0 GHz. The completion unit has 16 cycles for every 8 elements, so the stage costs no
  // throughput.
  logic [TOTAL_W-1:0]     c_placed_s4;
  logic [MAGNITUDE_W-1:0] magnitude_s4;
  logic                   sum_sign_s4;
  logic                   c_sign_s4;
  logic [7:0]             base_s4;
  logic                   zero_sign_s4;
  logic                   special_s4;
  logic                   nan_s4;
  logic                   invalid_s4;

  always_ff @(posedge clk) begin
    c_placed_s4 <= c_placed;
    magnitude_s4 <= magnitude_s3;
    sum_sign_s4 <= sum_sign_s3;
    c_sign_s4 <= c_sign_s3;
    base_s4 <= base_s3;
    zero_sign_s4 <= zero_sign_s3;
    special_s4 <= special_s3;
    nan_s4 <= nan_s3;
    invalid_s4 <= invalid_s3;
  end

  assign s_placed = TOTAL_W'({magnitude_s4, BELOW'(0)});

  // Add or subtract the magnitudes (stage 5). A difference is the sum plus the complement of C, which is
  // one short where the sum is the larger and is the complement of C minus the sum otherwise.
  logic               subtract;
  logic [TOTAL_W-1:0] addend;
  logic [TOTAL_W-1:0] partial;
  logic [TOTAL_W-1:0] partial_plus_one;
  logic               carry;
  logic               c_larger;
  logic [TOTAL_W-1:0] total;

  assign subtract = sum_sign_s4 ^ c_sign_s4;

  assign addend = c_placed_s4 ^ {TOTAL_W{subtract}};
  assign {carry, partial} = (TOTAL_W + 1)'(s_placed) + (TOTAL_W + 1)'(addend);
  assign partial_plus_one = s_placed + addend + TOTAL_W'(1);

  assign c_larger = subtract & ~carry;

  always_comb begin
    if (!subtract) begin
      total = partial;
    end else if (carry) begin
      total = partial_plus_one;
    end else begin
      total = ~partial;
    end
  end

  logic [TOTAL_W-1:0] total_s5;
  logic               sign_s5;
  logic [7:0]         base_s5;
  logic               zero_sign_s5;
  logic               special_s5;
  logic               nan_s5;
  logic               invalid_s5;

  always_ff @(posedge clk) begin
    total_s5 <= total;
    sign_s5 <= c_larger ? c_sign_s4 : sum_sign_s4;
    base_s5 <= base_s4;
    zero_sign_s5 <= zero_sign_s4;
    special_s5 <= special_s4;
    nan_s5 <= nan_s4;
    invalid_s5 <= invalid_s4;
  end

  // Normalize (stage 6), keeping 24 bits and the round bit
  logic [7:0]         leading;
  logic [7:0]         trailing;
  logic               total_zero;
  logic [TOTAL_W-1:0] total_reversed;
  logic [TOTAL_W-1:0] normalized;

  tmu_lzc #(
    .WIDTH(TOTAL_W),
    .COUNT_W(8)
  ) u_leading (
    .value(total_s5),
    .count(leading),
    .all_zero(total_zero)
  );

  // Count trailing zeros for the sticky bit
  for (genvar i = 0; i < TOTAL_W; i++) begin : g_reverse
    assign total_reversed[i] = total_s5[TOTAL_W-1-i];
  end

  tmu_lzc #(
    .WIDTH(TOTAL_W),
    .COUNT_W(8)
  ) u_trailing (
    .value(total_reversed),
    .count(trailing),
    .all_zero()
  );

  assign normalized = total_s5 << leading;

  // Set sticky when the lowest one lies below the round bit
  logic sticky;

  assign sticky = (9'(leading) + 9'(trailing)) < 9'(TOTAL_W - 25);

  // Note that every nonzero total is 2^-74 or more, so no result needs a flush.
  logic [22:0] fraction_s6;
  logic        round_s6;
  logic        sticky_s6;
  logic [7:0]  exponent_s6;
  logic        sign_s6;
  logic        zero_s6;
  logic        zero_sign_s6;
  logic        special_s6;
  logic        nan_s6;
  logic        invalid_s6;

  always_ff @(posedge clk) begin
    fraction_s6 <= normalized[TOTAL_W-2 -: 23];
    round_s6 <= normalized[TOTAL_W-25];
    sticky_s6 <= sticky;
    exponent_s6 <= base_s5 - leading;
    sign_s6 <= sign_s5;
    zero_s6 <= total_zero;
    zero_sign_s6 <= zero_sign_s5;
    special_s6 <= special_s5;
    nan_s6 <= nan_s5;
    invalid_s6 <= invalid_s5;
  end

  // Round to nearest even (stage 7), a carry out of the fraction stepping the exponent
  logic        increment;
  logic [30:0] rounded;
  logic [31:0] result;

  assign increment = round_s6 & (sticky_s6 | fraction_s6[0]);
  assign rounded = {exponent_s6, fraction_s6} + 31'(increment);

  always_comb begin
    if (special_s6) begin
      result = nan_s6 ? QUIET_NAN : {sign_s6, 8'hFF, 23'd0};
    end else if (zero_s6) begin
      result = {zero_sign_s6, 31'd0};
    end else begin
      result = {sign_s6, rounded};
    end
  end

  // Write the word once its even column is rounded
  logic write_odd;
  logic write_even;

  assign write_odd = stage_valid[STAGES-1] & ~stage_index[STAGES-1][0];
  assign write_even = stage_valid[STAGES-1] & stage_index[STAGES-1][0];

  always_ff @(posedge clk) begin
    if (write_odd) begin
      c_wr_data[63:32] <= result;
    end
    if (write_even) begin
      c_wr_data[31:0] <= result;
    end
    c_wr_addr <= {group_row, group_col, ~stage_index[STAGES-1][INDEX_W-1:1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_wr_bank <= 1'b0;
      c_wr_en <= 1'b0;
      retire <= 1'b0;
      set_invalid <= 1'b0;
    end else begin
      c_wr_bank <= group_bank;
      c_wr_en <= write_even;
      retire <= write_even & group_last & (stage_index[STAGES-1] == INDEX_W'(LANES - 1));
      set_invalid <= stage_valid[STAGES-1] & invalid_s6;
    end
  end

  // Tie overflow low, because a sum stays below 2^37 while C must grow by 2^103 to round past the largest
  // FP32 value
  assign set_overflow = 1'b0;

  // Keep the clock while an element or a write pulse is in flight
  assign busy = take_valid | (|stage_valid) | c_wr_en | set_invalid;

endmodule
