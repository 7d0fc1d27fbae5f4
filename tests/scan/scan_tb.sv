// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 32;
  localparam int REPORTS_PER_CHAIN = 4;

  string clock_names [2] = '{"core_clk", "ring_clk"};
  int seed = 1;
  int errors = 0;
  int flops = 0;
  int bits = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // Start ring_clk 3.3 ns late. A ring_clk flop on a core_clk chain, or the reverse, then
  // takes its data in the same cycle and shortens the chain by one.
  initial begin
    #3.3;
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // pins
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic op_valid = 1'b0;
  logic [31:0] op_data = '0;
  logic tw_valid = 1'b0;
  logic [2:0] tw_buf = '0;
  logic tw_slot = 1'b0;
  logic [3:0] tw_row = '0;
  logic [511:0] tw_data = '0;
  logic cr_req_valid = 1'b0;
  logic cr_req_bank = 1'b0;
  logic [3:0] cr_req_row = '0;
  logic cr_ready = 1'b0;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_ready = 1'b0;
  wire op_ready;
  wire tw_ready;
  wire cr_req_ready;
  wire cr_valid;
  wire [511:0] cr_data;
  wire [16:0] scan_out;
  wire ring_in_ready;
  wire ring_out_valid;
  wire ring_out_start;
  wire [7:0] ring_out_data;

  tmu dut (.*);

  // Shift every chain of one clock and compare scan_out with the pattern L cycles earlier.
  // A value is driven after a falling edge and sampled before the next one, so a chain of
  // L flops returns bit s at sample s + L.
  task automatic shift_chains(input bit on_ring);
    bit pattern [CHAINS][$];
    int cycles = 0;
    string clock_name = clock_names[on_ring];

    for (int n = 0; n < CHAINS; n++) begin
      if (CHAIN_ON_RING_CLK[n] != on_ring)
        continue;
      for (int i = 0; i < CHAIN_LENGTH[n] + EXTRA_BITS; i++)
        pattern[n].push_back(1'($urandom));
      if (2 * CHAIN_LENGTH[n] + EXTRA_BITS > cycles)
        cycles = 2 * CHAIN_LENGTH[n] + EXTRA_BITS;
    end
    $display("scan: shifting the %s chains for %0d cycles", clock_name, cycles);

    for (int sample = 0; sample < cycles; sample++) begin
      if (on_ring)
        @(negedge ring_clk);
      else
        @(negedge core_clk);
      for (int n = 0; n < CHAINS; n++) begin
        if (CHAIN_ON_RING_CLK[n] != on_ring)
          continue;
        check_bit(n, sample, pattern[n]);
        scan_in[n] = sample < pattern[n].size() ? pattern[n][sample] : 1'($urandom);
      end
    end
  endtask

  // Compare one flushed bit of a chain
  function automatic void check_bit(input int n, input int sample, ref bit pattern [$]);
    int position = sample - CHAIN_LENGTH[n];
    logic expected;
    if (position < 0 || position >= pattern.size())
      return;
    expected = pattern[position] ^ CHAIN_INVERTS[n];
    compared[n]++;
    if (scan_out[n] === expected)
      return;
    if ($isunknown(scan_out[n]))
      unknown[n]++;
    else
      mismatches[n]++;
    if (unknown[n] + mismatches[n] <= REPORTS_PER_CHAIN)
      $display("scan: chain %0d bit %0d: scan_out is %b, expected %b", n, position, scan_out[n],
               expected);
  endfunction

  // Stop a run that hangs
  initial begin
    #100us;
    $display("SCAN FAIL: watchdog at %0t", $time);
    $fatal(1);
  end

  initial begin
    // Seed the patterns
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan: %0d chains, shift at %.0f MHz, seed %0d", CHAINS, 1000.0 / PERIOD_NS, seed);

    // Shift both clock domains at once
    fork
      shift_chains(1'b0);
      shift_chains(1'b1);
    join

    // Judge each chain
    for (int n = 0; n < CHAINS; n++) begin
      flops += CHAIN_LENGTH[n];
      bits += compared[n];
      if (compared[n] != CHAIN_LENGTH[n] + EXTRA_BITS || mismatches[n] || unknown[n]) begin
        errors++;
        $display("scan: chain %0d FAIL, %0d flops on %s, %0d bits compared, %0d wrong, %0d unknown",
                 n, CHAIN_LENGTH[n], clock_names[CHAIN_ON_RING_CLK[n]], compared[n], mismatches[n],
                 unknown[n]);
      end else begin
        $display("scan: chain %0d passed, %0d flops on %s, output %s, %0d bits compared", n,
                 CHAIN_LENGTH[n], clock_names[CHAIN_ON_RING_CLK[n]],
                 CHAIN_INVERTS[n] ? "inverted" : "true", compared[n]);
      end
    end

    if (errors) begin
      $display("SCAN FAIL: %0d of %0d chains failed", errors, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d flops, %0d bits compared", CHAINS, flops, bits);
    $finish;
  end

endmodule
