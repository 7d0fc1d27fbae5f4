// Parallel-prefix adder

module tmu_prefix_add #(
  parameter int WIDTH = 86
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // Fold the carry-in into the generate of bit 0
  assign half_sum = a ^ b;
  assign group_generate[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign group_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  assign group_propagate[0] = half_sum;

  // Combine groups at doubling spans (Kogge-Stone)
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
