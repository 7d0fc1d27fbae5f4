// A tile memory

module tmu_sram_a (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
