// Entiat-TMU lane

module tmu_lane
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_imag,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic             chain_shift,
  input  logic [SUM_W-1:0] chain_in,
  output logic [SUM_W-1:0] chain_out
);

  // Register the feeder's pair and tokens (F2)
  logic [31:0] a_f2;
  logic [31:0] b_f2;
  logic        imag_f2;
  logic        first_f2;
  logic        last_f2;

  always_ff @(posedge clk) begin
    a_f2 <= in_a;
    b_f2 <= in_b;
    imag_f2 <= in_imag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_f2 <= 1'b0;
      last_f2 <= 1'b0;
    end else begin
      first_f2 <= in_valid & in_first;
      last_f2 <= in_valid & in_last;
    end
  end

  // Order the operands {x0, y0, x1, y1} (L1), the imaginary op swapping the B halves
  logic [15:0] operand [4];

  assign operand[0] = a_f2[15:0];
  assign operand[1] = imag_f2 ? b_f2[31:16] : b_f2[15:0];
  assign operand[2] = a_f2[31:16];
  assign operand[3] = imag_f2 ? b_f2[15:0] : b_f2[31:16];

  // Decode FP16 classes, subnormals as zero
  logic [3:0] exp_zero;
  logic [3:0] exp_max;
  logic [3:0] is_inf;
  logic [3:0] is_nan;
  logic [3:0] is_snan;

  for (genvar i = 0; i < 4; i++) begin : g_decode
    assign exp_zero[i] = ~|operand[i][14:10];
    assign exp_max[i] = &operand[i][14:10];
    assign is_inf[i] = exp_max[i] & ~|operand[i][9:0];
    assign is_nan[i] = exp_max[i] & |operand[i][9:0];
    assign is_snan[i] = is_nan[i] & ~operand[i][9];
  end

  // Form shift counts, signs and special bits of both products, the real op negating the second
  logic [1:0] product_live;
  logic [5:0] shift [2];
  logic [1:0] negative;
  logic [1:0] product_nan;
  logic [1:0] product_inf;
  logic [1:0] product_invalid;
  logic [1:0] inf_times_zero;

  for (genvar j = 0; j < 2; j++) begin : g_product
    localparam int X = 2 * j;
    localparam int Y = 2 * j + 1;

    assign product_live[j] = ~(exp_zero[X] | exp_max[X] | exp_zero[Y] | exp_max[Y]);
    assign shift[j] = 6'(operand[X][14:10]) + 6'(operand[Y][14:10]) - 6'd2;
    assign negative[j] = operand[X][15] ^ operand[Y][15] ^ (j == 1 && !imag_f2);

    assign inf_times_zero[j] = (is_inf[X] & exp_zero[Y]) | (exp_zero[X] & is_inf[Y]);
    assign product_nan[j] = is_nan[X] | is_nan[Y] | inf_times_zero[j];
    assign product_invalid[j] = is_snan[X] | is_snan[Y] | inf_times_zero[j];
    assign product_inf[j] = (is_inf[X] | is_inf[Y]) & ~product_nan[j] & ~exp_zero[X] & ~exp_zero[Y];
  end

  // Merge special bits of the pair {invalid, ninf, pinf, nan}
  logic [SPECIAL_W-1:0] special_pair;

  assign special_pair[0] = |product_nan;
  assign special_pair[1] = |(product_inf & ~negative);
  assign special_pair[2] = |(product_inf & negative);
  assign special_pair[3] = |product_invalid;

  logic [9:0]           fraction_l1 [4];
  logic [1:0]           live_l1;
  logic [5:0]           shift_l1 [2];
  logic [1:0]           negative_l1;
  logic [SPECIAL_W-1:0] special_l1;
  logic                 first_l1;
  logic                 last_l1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      fraction_l1[i] <= operand[i][9:0];
    end
    live_l1 <= product_live;
    shift_l1 <= shift;
    negative_l1 <= negative;
    special_l1 <= special_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_l1 <= 1'b0;
      last_l1 <= 1'b0;
    end else begin
      first_l1 <= first_f2;
      last_l1 <= last_f2;
    end
  end

  // Multiply exactly (L2), zero where an operand is not normal
  logic [21:0]          product [2];
  logic [21:0]          product_l2 [2];
  logic [5:0]           shift_l2 [2];
  logic [1:0]           negative_l2;
  logic [SPECIAL_W-1:0] special_l2;
  logic                 first_l2;
  logic                 last_l2;

  for (genvar j = 0; j < 2; j++) begin : g_multiply
    assign product[j] = ({1'b1, fraction_l1[2*j]} * {1'b1, fraction_l1[2*j+1]}) & {22{live_l1[j]}};
  end

  always_ff @(posedge clk) begin
    product_l2 <= product;
    shift_l2 <= shift_l1;
    negative_l2 <= negative_l1;
    special_l2 <= special_l1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_l2 <= 1'b0;
      last_l2 <= 1'b0;
    end else begin
      first_l2 <= first_l1;
      last_l2 <= last_l1;
    end
  end

  // Place on the grid (L3), LSB 2^-48 at a shift of ea + eb - 2, and invert a negative product
  logic [GRID_W-1:0]    placed [2];
  logic [GRID_W-1:0]    placed_l3 [2];
  logic [1:0]           negative_l3;
  logic [SPECIAL_W-1:0] special_l3;
  logic                 first_l3;
  logic                 last_l3;

  for (genvar j = 0; j < 2; j++) begin : g_place
    assign placed[j] = (GRID_W'(product_l2[j]) << shift_l2[j]) ^ {GRID_W{negative_l2[j]}};
  end

  always_ff @(posedge clk) begin
    placed_l3 <= placed;
    negative_l3 <= negative_l2;
    special_l3 <= special_l2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_l3 <= 1'b0;
      last_l3 <= 1'b0;
    end else begin
      first_l3 <= first_l2;
      last_l3 <= last_l2;
    end
  end

  // Accumulate in one cycle (L4): clear select, 3:2 compression, carry-propagate add
  logic [GRID_W-1:0]    acc;
  logic [GRID_W-1:0]    acc_base;
  logic [GRID_W-1:0]    row_sum;
  logic [GRID_W-2:0]    row_carry;
  logic [GRID_W-1:0]    acc_next;
  logic [SPECIAL_W-1:0] special_acc;
  logic [SPECIAL_W-1:0] special_next;

  assign acc_base = acc & {GRID_W{~first_l3}};
  assign row_sum = acc_base ^ placed_l3[0] ^ placed_l3[1];
  assign row_carry = (acc_base[GRID_W-2:0] & placed_l3[0][GRID_W-2:0])
                   | (acc_base[GRID_W-2:0] & placed_l3[1][GRID_W-2:0])
                   | (placed_l3[0][GRID_W-2:0] & placed_l3[1][GRID_W-2:0]);

  // Inject the two inversion carries in the free carry slot and as carry-in
  tmu_prefix_add #(
    .WIDTH(GRID_W)
  ) u_acc_add (
    .a(row_sum),
    .b({row_carry, negative_l3[0]}),
    .carry_in(negative_l3[1]),
    .sum(acc_next)
  );

  // OR the special bits over the element
  assign special_next = (special_acc & {SPECIAL_W{~first_l3}}) | special_l3;

  logic last_l4;

  always_ff @(posedge clk) begin
    acc <= acc_next;
    special_acc <= special_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_l4 <= 1'b0;
    end else begin
      last_l4 <= last_l3;
    end
  end

  // Load the result from the accumulator in the cycle after the last pair (L5), not from the adder,
  // which keeps the loop's carry chain off the result path. The sum is there LANE_DEPTH cycles after
  // the last pair.
  logic [SUM_W-1:0] result;

  always_ff @(posedge clk) begin
    if (chain_shift) begin
      result <= chain_in;
    end else if (last_l4) begin
      result <= {special_acc, acc};
    end
  end

  assign chain_out = result;

endmodule
