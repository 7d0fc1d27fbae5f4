// C tile memory

module tmu_sram_c (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic [63:0] macro_data;

  // Write whole words, since the mask bit is a per-bit write enable
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // Capture at the macro pins every cycle, since readers take the word only in its own cycle
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

endmodule
