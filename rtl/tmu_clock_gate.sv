// Clock gate

module tmu_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic gating_on,
  input  logic enable,
  output logic gclk
);

  logic gate_open;

  // Open the gate in reset so that synchronous resets reach the registers behind it
  assign gate_open = enable | ~gating_on | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (gate_open),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
