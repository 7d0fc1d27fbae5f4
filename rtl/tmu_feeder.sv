// Operand feeder

module tmu_feeder
  import tmu_pkg::*;
(
  input  logic                  gclk,

  // selects for the word now at the macro outputs
  input  logic                  a_bank,
  input  logic                  b_bank,
  input  logic [GROUP_W-1:0]    group,

  // macro read data
  input  logic [31:0]           a0_data,
  input  logic [31:0]           a1_data,
  input  logic [255:0]          b0_data,
  input  logic [255:0]          b1_data,

  // lane operands
  output logic [31:0]           lane_a,
  output logic [LANES*32-1:0]   lane_b
);

  localparam int SLICES = 8 / LANES;

  logic [255:0]         b_word;
  logic [LANES*32-1:0]  b_slice;

  assign b_word = b_bank ? b1_data : b0_data;

  // Pick the lanes' columns out of the half row when a word serves several groups
  generate
    if (SLICES > 1) begin : g_slice
      localparam int SLICE_W = $clog2(SLICES);
      assign b_slice = b_word[group[SLICE_W-1:0] * (LANES * 32) +: LANES * 32];
    end else begin : g_whole
      assign b_slice = b_word;
    end
  endgenerate

  // Capture at the macro pins
  always_ff @(posedge gclk) begin
    lane_a <= a_bank ? a1_data : a0_data;
    lane_b <= b_slice;
  end

endmodule
