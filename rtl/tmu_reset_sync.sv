// Reset synchronizer

module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sampled;
  logic released;

  // Pass the pin through two plain flops, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    sampled <= rst_n;
    released <= sampled;
  end

  // Invert after the last stage so that the first stage feeds only the second
  assign rst = ~released;

endmodule
