// Leading-zero counter

module tmu_lzc #(
  parameter int WIDTH = 137,
  parameter int COUNT_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] count,
  output logic               all_zero
);

  localparam int LEAVES = 1 << COUNT_W;

  // Pad below the least significant bit, which leaves the count of a nonzero value unchanged
  logic [LEAVES-1:0] padded;

  assign padded = {value, {(LEAVES - WIDTH){1'b0}}};

  // Merge pairs of nodes, the upper node first
  for (genvar level = 1; level <= COUNT_W; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0] valid;
    logic [level-1:0] zeros [NODES];

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (level == 1) begin : g_leaf
        assign valid[i] = padded[2*i+1] | padded[2*i];
        assign zeros[i] = ~padded[2*i+1];
      end else begin : g_inner
        logic upper_valid;

        assign upper_valid = g_level[level-1].valid[2*i+1];
        assign valid[i] = upper_valid | g_level[level-1].valid[2*i];
        assign zeros[i] = upper_valid ? {1'b0, g_level[level-1].zeros[2*i+1]} : {1'b1, g_level[level-1].zeros[2*i]};
      end
    end
  end

  assign count = g_level[COUNT_W].zeros[0];
  assign all_zero = ~g_level[COUNT_W].valid[0];

endmodule
