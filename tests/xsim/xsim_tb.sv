// Four-state reset testbench

`timescale 1ns/1ps

module xsim_tb;

  typedef logic [5:0][7:0] packet_t;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 48;
  localparam int RING_LIMIT_CYCLES = 400;
  localparam logic [1:0] CTRL = 2'd0;

  bit skip_reset = 1'b0;
  int errors = 0;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // Start ring_clk 0.714 ns late so that no ring edge meets a core edge on the 1 ps grid
  initial begin
    #0.714;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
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
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_ready = 1'b1;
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

  function automatic void fail(input string message);
    errors++;
    $display("xsim: FAIL %s", message);
  endfunction

  // control outputs that hold X or Z, by name
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(op_ready))
      names = {names, " op_ready"};
    if ($isunknown(tw_ready))
      names = {names, " tw_ready"};
    if ($isunknown(cr_req_ready))
      names = {names, " cr_req_ready"};
    if ($isunknown(cr_valid))
      names = {names, " cr_valid"};
    if ($isunknown(ring_in_ready))
      names = {names, " ring_in_ready"};
    if ($isunknown(ring_out_valid))
      names = {names, " ring_out_valid"};
    if ($isunknown(ring_out_start))
      names = {names, " ring_out_start"};
    if ($isunknown(scan_out))
      names = {names, " scan_out"};
    return names;
  endfunction

  function automatic string output_values();
    return $sformatf("op_ready %b, tw_ready %b, cr_req_ready %b, cr_valid %b, ring_in_ready %b, ring_out_valid %b, ring_out_start %b, scan_out %h",
                     op_ready, tw_ready, cr_req_ready, cr_valid, ring_in_ready, ring_out_valid,
                     ring_out_start, scan_out);
  endfunction

  // Check every control output at each falling core_clk edge for a while
  task automatic expect_known(input string phase);
    string unknown;
    int bad_cycles = 0;
    for (int cycle = 0; cycle < CHECK_CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      unknown = unknown_outputs();
      if (unknown != "") begin
        if (bad_cycles == 0)
          fail($sformatf("%s, cycle %0d: unknown%s", phase, cycle, unknown));
        bad_cycles++;
      end
    end
    if (bad_cycles)
      $display("xsim: %s, %0d of %0d cycles with an unknown output", phase, bad_cycles,
               CHECK_CORE_CYCLES);
    else
      $display("xsim: %s, %0d cycles known: %s", phase, CHECK_CORE_CYCLES, output_values());
  endtask

  // Offer one packet a byte at a time
  task automatic send_packet(input packet_t packet);
    int waited;
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_start = index == 0;
      ring_in_data = packet[index];
      waited = 0;
      do begin
        @(posedge ring_clk);
        waited++;
      end while (ring_in_ready !== 1'b1 && waited < RING_LIMIT_CYCLES);
      if (ring_in_ready !== 1'b1) begin
        fail($sformatf("byte %0d of a packet not taken, ring_in_ready %b", index, ring_in_ready));
        break;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
  endtask

  // Collect the packet that the node sends on
  task automatic receive_packet(output packet_t packet);
    int count = 0;
    int waited = 0;
    packet = 'x;
    while (count < 6 && waited < RING_LIMIT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1) begin
        if (ring_out_start !== (count == 0))
          fail($sformatf("byte %0d of the reply has ring_out_start %b", count, ring_out_start));
        packet[count] = ring_out_data;
        count++;
      end
    end
    if (count < 6)
      fail($sformatf("reply stopped after %0d bytes", count));
  endtask

  // Access a register of this node and return the reply
  task automatic ring_access(input bit write, input logic [1:0] address, input logic [31:0] data,
                             output bit done, output logic [31:0] value);
    packet_t request;
    packet_t reply;
    request = {data, write, 5'd0, address, 8'd0};
    fork
      send_packet(request);
      receive_packet(reply);
    join
    done = reply[1][6] === 1'b1;
    value = reply[5:2];
    $display("xsim: %s of register %0d, reply %h, done %b, data %h", write ? "write" : "read",
             address, reply, done, value);
  endtask

  task automatic finish_run();
    if (errors) begin
      $display("XSIM FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("XSIM PASS: no control output unknown after reset, CTRL reads 3 after core reset");
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #20us;
    fail("watchdog");
    finish_run();
  end

  initial begin
    bit done;
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");

    // Check that the run starts from unknown state
    #0.1;
    $display("xsim: start, %s", output_values());
    if (unknown_outputs() == "")
      fail("every control output is known before reset, so the run did not start from X");

    // Apply both resets with both clocks running
    if (skip_reset) begin
      $display("xsim: skipping the reset");
    end else begin
      $display("xsim: both resets for %0d ring_clk cycles", RESET_RING_CYCLES);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // Release them and watch the outputs from the next edge on
    #1.0;
    if (!skip_reset)
      $display("xsim: resets released at %t", $realtime);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_known("after both resets");
    if (errors)
      finish_run();

    // Clear enable with gating on, then reset the core alone
    ring_access(1'b1, CTRL, 32'h2, done, value);
    if (!done)
      fail("write of CTRL = 0x2 not done");
    ring_access(1'b0, CTRL, 32'h0, done, value);
    if (!done || value !== 32'h2)
      fail($sformatf("CTRL reads %h before the core reset, expected 00000002", value));
    @(negedge core_clk);
    $display("xsim: core reset alone for %0d core_clk cycles", CORE_RESET_CYCLES);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_known("after core reset");

    // Read CTRL at its reset value
    ring_access(1'b0, CTRL, 32'h0, done, value);
    if (!done || value !== 32'h3)
      fail($sformatf("CTRL reads %h after the core reset, expected 00000003", value));
    expect_known("after the CTRL read");

    finish_run();
  end

endmodule
