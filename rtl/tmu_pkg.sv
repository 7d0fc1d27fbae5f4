// Entiat-TMU package

package tmu_pkg;

  // lanes, 4 or 8
  localparam int LANES = 8;

  // column groups of one C row
  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // accumulation grid, LSB 2^-48, sign 2^37
  localparam int GRID_W = 86;

  // lane result: {invalid, ninf, pinf, nan, sum}
  localparam int SPECIAL_W = 4;
  localparam int SUM_W = GRID_W + SPECIAL_W;

  // cycles from a pair at the lane inputs to the loaded result register
  localparam int LANE_DEPTH = 6;

endpackage
