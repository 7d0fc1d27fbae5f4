// Entiat-TMU testbench

`timescale 1ns/1ps

module tmu_tb;

  import tmu_pkg::*;
  import tmu_ref_pkg::*;
  import tmu_tb_pkg::*;

  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int ICOUNT = 2;
  localparam int NO_REGISTER = 3;
  localparam int INSTRUCTION_CYCLES = 16 * 256 / LANES;
  localparam int RETIRE_LIMIT = INSTRUCTION_CYCLES + 8;
  localparam longint RING_PERIOD_PS = 5000;

  // run settings
  string test_name = "workload";
  int seed = 1;
  int gating = 1;
  real period_ns = 1.176;
  real watchdog_us = 30.0;
  int errors = 0;

  // Tile loops take this variable as their bound, because Verilator unrolls loops with a
  // constant bound and copies inlined tasks into every caller.
  int tile_rows = 16;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start ring_clk 0.714 ns late so that no ring edge or sample point ever meets a core edge
  // or sample point on the 1 ps grid.
  initial begin
    #0.714;
    forever #(RING_PERIOD_PS / 2000.0) ring_clk = ~ring_clk;
  end

  // pins
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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

  tmu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .tw_valid      (tw_valid),
    .tw_buf        (tw_buf),
    .tw_slot       (tw_slot),
    .tw_row        (tw_row),
    .tw_data       (tw_data),
    .tw_ready      (tw_ready),
    .cr_req_valid  (cr_req_valid),
    .cr_req_bank   (cr_req_bank),
    .cr_req_row    (cr_req_row),
    .cr_req_ready  (cr_req_ready),
    .cr_valid      (cr_valid),
    .cr_data       (cr_data),
    .cr_ready      (cr_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_start (ring_in_start),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data (ring_out_data),
    .ring_out_ready(ring_out_ready)
  );

  // ---------------------------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s", message);
    else if (errors == 41)
      $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model of the buffers in program order

  tile_t a_mem [2];
  tile_t b_mem [2][2];
  tile_t c_mem [2];
  logic [15:0] a_known [2];
  logic [15:0] b_known [2][2];
  logic [15:0] c_known [2];

  // rows and banks that a core reset may leave half written
  logic [15:0] a_open [2];
  logic [15:0] b_open [2][2];
  logic [15:0] c_open [2];

  int unsigned icount_expect = 0;
  logic [1:0] status_expect = '0;
  bit status_known = 1'b1;
  int real_ops = 0;
  int reserved_ops = 0;
  int reserved_beats = 0;

  // STATUS.dropped as the bench expects it. It lives in an object, because the workload dump of
  // the base RTL holds every scalar variable of the bench and has to stay as it is.
  class dropped_flag_t;
    bit value;

    // Return the read of one core cycle, then apply its drop and its write, the drop winning
    function bit cycle(input bit drop, input bit clear);
      bit read;
      read = value;
      value = (value && !clear) || drop;
      return read;
    endfunction
  endclass

  dropped_flag_t dropped_expect = new();

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      a_known[bank] = '0;
      c_known[bank] = '0;
      a_open[bank] = '0;
      c_open[bank] = '0;
      for (int slot = 0; slot < 2; slot++) begin
        b_known[bank][slot] = '0;
        b_open[bank][slot] = '0;
      end
    end
  end

  // apply an accepted tile write
  function automatic void model_tile_write(input logic [2:0] buffer, input logic slot,
                                           input logic [3:0] row, input logic [511:0] data);
    case (buffer)
      3'd0, 3'd1: begin
        a_mem[buffer[0]][row] = data;
        a_known[buffer[0]][row] = 1'b1;
        a_open[buffer[0]][row] = 1'b1;
      end
      3'd2, 3'd3: begin
        b_mem[buffer[0]][slot][row] = data;
        b_known[buffer[0]][slot][row] = 1'b1;
        b_open[buffer[0]][slot][row] = 1'b1;
      end
      3'd4, 3'd5: begin
        c_mem[buffer[0]][row] = data;
        c_known[buffer[0]][row] = 1'b1;
        c_open[buffer[0]][row] = 1'b1;
      end
      default: reserved_beats++;
    endcase
  endfunction

  // apply an accepted op
  function automatic void model_op(input logic [31:0] word);
    logic a_bank;
    logic b_bank;
    logic b_slot;
    logic c_bank;
    logic [511:0] columns [16];
    tile_t result;
    logic [15:0] known;
    result_t element_result;

    if (word[1]) begin
      reserved_ops++;
      dropped_expect.value = 1'b1;
      return;
    end
    real_ops++;
    icount_expect++;
    a_bank = word[2];
    b_bank = word[3];
    b_slot = word[4];
    c_bank = word[5];

    for (int j = 0; j < tile_rows; j++)
      for (int k = 0; k < 16; k++)
        columns[j][32*k +: 32] = b_mem[b_bank][b_slot][k][32*j +: 32];

    for (int i = 0; i < tile_rows; i++) begin
      known[i] = a_known[a_bank][i] && (&b_known[b_bank][b_slot]) &&
                 (word[6] || c_known[c_bank][i]);
      for (int j = 0; j < 16; j++) begin
        element_result = element(word, a_mem[a_bank][i], columns[j], c_mem[c_bank][i][32*j +: 32]);
        result[i][32*j +: 32] = element_result.word;
        if (known[i])
          status_expect = status_expect | {element_result.overflow, element_result.invalid};
      end
    end
    if (known != 16'hFFFF)
      status_known = 1'b0;

    c_mem[c_bank] = result;
    c_known[c_bank] = known;
    c_open[c_bank] = 16'hFFFF;
  endfunction

  // forget what a core reset may have cut short
  function automatic void model_core_reset();
    for (int bank = 0; bank < 2; bank++) begin
      a_known[bank] = a_known[bank] & ~a_open[bank];
      c_known[bank] = c_known[bank] & ~c_open[bank];
      a_open[bank] = '0;
      c_open[bank] = '0;
      for (int slot = 0; slot < 2; slot++) begin
        b_known[bank][slot] = b_known[bank][slot] & ~b_open[bank][slot];
        b_open[bank][slot] = '0;
      end
    end
    icount_expect = 0;
    status_expect = '0;
    status_known = 1'b1;
    dropped_expect.value = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core port drivers and monitor

  typedef struct {
    int id;
    logic [31:0] word;
  } op_item_t;

  typedef struct {
    int id;
    logic [2:0] buffer;
    logic slot;
    logic [3:0] row;
    logic [511:0] data;
  } tw_item_t;

  typedef struct {
    int id;
    logic bank;
    logic [3:0] row;
  } cr_item_t;

  typedef struct {
    int id;
    logic bank;
    logic [3:0] row;
    logic [511:0] data;
    bit known;
  } row_expect_t;

  op_item_t op_queue [$];
  tw_item_t tw_queue [$];
  cr_item_t cr_queue [$];
  row_expect_t row_expect [$];
  op_item_t op_item;
  tw_item_t tw_item;
  cr_item_t cr_item;
  bit op_busy = 1'b0;
  bit tw_busy = 1'b0;
  bit cr_busy = 1'b0;
  bit op_fired = 1'b0;
  bit tw_fired = 1'b0;
  bit cr_fired = 1'b0;

  // throttling, in percent
  int op_gap = 0;
  int tw_gap = 0;
  int cr_gap = 0;
  int cr_ready_pct = 100;

  int next_id = 1;

  int accept_cycle [int];
  int row_first_valid [int];
  int row_done [int];
  int op_accepts = 0;
  int tw_accepts = 0;
  int cr_accepts = 0;
  int rows_checked = 0;
  int rows_skipped = 0;

  // core sample index and reset tracking
  int core_cycle = 0;
  bit core_pin_1 = 1'b1;
  bit core_pin_2 = 1'b1;
  bit core_in_reset = 1'b0;
  bit core_was_in_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_resets = 0;
  bit cr_holding = 1'b0;
  logic [511:0] cr_held_data = '0;
  logic op_ready_seen = 1'b0;
  int op_ready_cycle = 0;
  int op_ready_cycle_at_reset = 0;

  function automatic int push_op(input logic [31:0] word);
    op_item_t item;
    item.id = next_id++;
    item.word = word;
    op_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_tw(input int buffer, input int slot, input int row,
                                 input logic [511:0] data);
    tw_item_t item;
    item.id = next_id++;
    item.buffer = 3'(buffer);
    item.slot = 1'(slot);
    item.row = 4'(row);
    item.data = data;
    tw_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_cr(input int bank, input int row);
    cr_item_t item;
    item.id = next_id++;
    item.bank = 1'(bank);
    item.row = 4'(row);
    cr_queue.push_back(item);
    return item.id;
  endfunction

  function automatic void check_row(input row_expect_t expected, input logic [511:0] data);
    int wrong;
    if (!expected.known) begin
      rows_skipped++;
      return;
    end
    rows_checked++;
    wrong = 0;
    for (int j = 0; j < tile_rows; j++) begin
      if (data[32*j +: 32] !== expected.data[32*j +: 32]) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("C%0d[%0d][%0d] read %h, expected %h", expected.bank, expected.row, j,
                         data[32*j +: 32], expected.data[32*j +: 32]));
      end
    end
  endfunction

  // Drive at the falling edge and sample 1 ps later, when every output has settled for the
  // next rising edge. Test code pushes work at rising edges, so nothing races.
  always @(negedge core_clk) begin
    if (op_fired)
      op_busy = 1'b0;
    if (tw_fired)
      tw_busy = 1'b0;
    if (cr_fired)
      cr_busy = 1'b0;
    op_fired = 1'b0;
    tw_fired = 1'b0;
    cr_fired = 1'b0;

    // offer the next transfers
    if (!op_busy && op_queue.size() != 0 && $urandom_range(99) >= op_gap) begin
      op_item = op_queue.pop_front();
      op_busy = 1'b1;
    end
    if (!tw_busy && tw_queue.size() != 0 && $urandom_range(99) >= tw_gap) begin
      tw_item = tw_queue.pop_front();
      tw_busy = 1'b1;
    end
    if (!cr_busy && cr_queue.size() != 0 && $urandom_range(99) >= cr_gap) begin
      cr_item = cr_queue.pop_front();
      cr_busy = 1'b1;
    end

    // drive, with noise on idle buses
    op_valid = op_busy;
    op_data = op_busy ? op_item.word : $urandom();
    tw_valid = tw_busy;
    tw_buf = tw_busy ? tw_item.buffer : 3'($urandom());
    tw_slot = tw_busy ? tw_item.slot : 1'($urandom());
    tw_row = tw_busy ? tw_item.row : 4'($urandom());
    tw_data = tw_busy ? tw_item.data : {16{$urandom()}};
    cr_req_valid = cr_busy;
    cr_req_bank = cr_busy ? cr_item.bank : 1'($urandom());
    cr_req_row = cr_busy ? cr_item.row : 4'($urandom());
    cr_ready = $urandom_range(99) < cr_ready_pct;
    scan_in = 17'($urandom());

    #0.001;
    core_sample();
  end

  function automatic void core_sample();
    core_cycle++;

    // follow the two-flop reset synchronizer
    core_was_in_reset = core_in_reset;
    core_in_reset = !core_pin_2;
    core_pin_2 = core_pin_1;
    core_pin_1 = core_rst_n;
    if (core_in_reset && !core_was_in_reset) begin
      core_reset_seen = 1'b1;
      core_resets++;
      op_ready_cycle_at_reset = op_ready_cycle;
      row_expect.delete();
      cr_holding = 1'b0;
      model_core_reset();
    end
    op_ready_seen = op_ready;
    if (op_ready === 1'b1)
      op_ready_cycle = core_cycle;
    power_sample();
    if (!core_reset_seen)
      return;

    // check outputs in and right after reset
    if (core_in_reset || core_was_in_reset) begin
      check(op_ready === 1'b0, "op_ready high during core reset or the cycle after");
      check(tw_ready === 1'b0, "tw_ready high during core reset or the cycle after");
      check(cr_req_ready === 1'b0, "cr_req_ready high during core reset or the cycle after");
    end else begin
      check(!$isunknown(op_ready), "op_ready unknown");
      check(!$isunknown(tw_ready), "tw_ready unknown");
      check(!$isunknown(cr_req_ready), "cr_req_ready unknown");
    end
    if (core_in_reset) begin
      check(cr_valid === 1'b0, "cr_valid high during core reset");
      return;
    end
    check(!$isunknown(cr_valid), "cr_valid unknown");

    // accept in the order tile write, C read, op
    if (tw_busy && tw_ready === 1'b1) begin
      tw_fired = 1'b1;
      tw_accepts++;
      accept_cycle[tw_item.id] = core_cycle;
      model_tile_write(tw_item.buffer, tw_item.slot, tw_item.row, tw_item.data);
      expect_tile_write(tw_item.buffer);
    end
    if (cr_busy && cr_req_ready === 1'b1) begin
      row_expect_t expected;
      cr_fired = 1'b1;
      cr_accepts++;
      accept_cycle[cr_item.id] = core_cycle;
      expected.id = cr_item.id;
      expected.bank = cr_item.bank;
      expected.row = cr_item.row;
      expected.data = c_mem[cr_item.bank][cr_item.row];
      expected.known = c_known[cr_item.bank][cr_item.row];
      row_expect.push_back(expected);
      expect_c_read(cr_item.bank);
    end
    if (op_busy && op_ready === 1'b1) begin
      op_fired = 1'b1;
      op_accepts++;
      accept_cycle[op_item.id] = core_cycle;
      model_op(op_item.word);
      expect_op(op_item.word);
    end

    // check returned rows
    if (cr_holding)
      check(cr_valid === 1'b1 && cr_data === cr_held_data,
            "cr_valid or cr_data changed before the row was taken");
    if (cr_valid === 1'b1) begin
      if (row_expect.size() == 0) begin
        fail("cr_valid with no C read outstanding");
      end else begin
        if (!row_first_valid.exists(row_expect[0].id))
          row_first_valid[row_expect[0].id] = core_cycle;
        if (cr_ready) begin
          row_done[row_expect[0].id] = core_cycle;
          check_row(row_expect[0], cr_data);
          void'(row_expect.pop_front());
        end
      end
    end
    cr_holding = cr_valid === 1'b1 && !cr_ready;
    cr_held_data = cr_data;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ring drivers and monitor

  typedef struct {
    logic start;
    logic [7:0] data;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_item;
  bit ring_busy = 1'b0;
  bit ring_fired = 1'b0;
  int ring_gap = 0;
  int ring_ready_pct = 100;
  int ring_bytes_in = 0;
  int ring_in_last_cycle = 0;
  int ring_out_start_cycle = 0;

  packet_t ring_packets [$];
  packet_t ring_partial;
  int ring_partial_count = 0;

  int ring_cycle = 0;
  bit ring_pin_1 = 1'b1;
  bit ring_pin_2 = 1'b1;
  bit ring_in_reset = 1'b0;
  bit ring_was_in_reset = 1'b0;
  bit ring_reset_seen = 1'b0;
  bit ring_holding = 1'b0;
  logic [8:0] ring_held = '0;
  logic ring_in_ready_seen = 1'b0;

  function automatic void push_packet(input packet_t packet);
    ring_byte_t item;
    for (int i = 0; i < 6; i++) begin
      item.start = (i == 0);
      item.data = packet[i];
      ring_queue.push_back(item);
    end
  endfunction

  function automatic void push_ring_byte(input logic start, input logic [7:0] data);
    ring_byte_t item;
    item.start = start;
    item.data = data;
    ring_queue.push_back(item);
  endfunction

  always @(negedge ring_clk) begin
    if (ring_fired)
      ring_busy = 1'b0;
    ring_fired = 1'b0;
    if (!ring_busy && ring_queue.size() != 0 && $urandom_range(99) >= ring_gap) begin
      ring_item = ring_queue.pop_front();
      ring_busy = 1'b1;
    end
    ring_in_valid = ring_busy;
    ring_in_start = ring_busy ? ring_item.start : 1'($urandom());
    ring_in_data = ring_busy ? ring_item.data : 8'($urandom());
    ring_out_ready = $urandom_range(99) < ring_ready_pct;

    #0.001;
    ring_sample();
  end

  function automatic void ring_sample();
    ring_cycle++;
    ring_was_in_reset = ring_in_reset;
    ring_in_reset = !ring_pin_2;
    ring_pin_2 = ring_pin_1;
    ring_pin_1 = ring_rst_n;
    if (ring_in_reset && !ring_was_in_reset) begin
      ring_reset_seen = 1'b1;
      ring_partial_count = 0;
      ring_holding = 1'b0;
      ring_node_reset();
    end
    ring_in_ready_seen = ring_in_ready;
    if (!ring_reset_seen)
      return;

    if (ring_in_reset || ring_was_in_reset)
      check(ring_in_ready === 1'b0, "ring_in_ready high during ring reset or the cycle after");
    else
      check(!$isunknown(ring_in_ready), "ring_in_ready unknown");
    if (ring_in_reset) begin
      check(ring_out_valid === 1'b0, "ring_out_valid high during ring reset");
      return;
    end
    check(!$isunknown(ring_out_valid), "ring_out_valid unknown");

    // take a byte from the bench
    if (ring_busy && ring_in_ready === 1'b1) begin
      ring_fired = 1'b1;
      ring_bytes_in++;
      ring_in_last_cycle = ring_cycle;
      ring_byte_taken(ring_item);
    end

    // collect packets from the node
    if (ring_holding)
      check(ring_out_valid === 1'b1 && {ring_out_start, ring_out_data} === ring_held,
            "ring_out_valid or its byte changed before it was taken");
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_out_start === 1'b1) begin
        ring_out_start_cycle = ring_cycle;
        if (ring_partial_count != 0)
          fail($sformatf("ring packet cut after %0d bytes", ring_partial_count));
        ring_partial_count = 0;
      end else if (ring_partial_count == 0) begin
        fail("ring byte without start outside a packet");
      end
      if (ring_out_start === 1'b1 || ring_partial_count != 0) begin
        ring_partial[ring_partial_count] = ring_out_data;
        ring_partial_count++;
        if (ring_partial_count == 6) begin
          ring_reply_out(ring_partial);
          ring_packets.push_back(ring_partial);
          ring_partial_count = 0;
        end
      end
    end
    ring_holding = ring_out_valid === 1'b1 && !ring_out_ready;
    ring_held = {ring_out_start, ring_out_data};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clock gates and macro enables

  localparam int IDLE_CYCLES = 4096;
  localparam int IDLE_WINDOW = IDLE_CYCLES + 300;
  localparam int MACRO_A = 0;
  localparam int MACRO_B = 2;
  localparam int MACRO_C = 4;
  localparam int C_WORDS = 128;

  // CTRL.clock-gate enable as the ring shows it
  bit gating_bit = 1'b1;
  bit gating_lost = 1'b0;
  int ctrl_writes_open = 0;
  bit ctrl_reset_while_open = 1'b0;
  packet_t ring_in_packet;
  int ring_in_count = 0;

  // probe readings
  bit probes_checked = 1'b0;
  bit reset_acted = 1'b0;
  bit gates_on = 1'b0;
  bit macros_on = 1'b0;
  longint gate_seen [GATES] = '{default: 0};
  longint read_seen [MACROS] = '{default: 0};
  longint write_seen [MACROS] = '{default: 0};
  int gating_before = -1;

  // stretch between two idle points
  int last_accept_edge = 0;
  bit stretch_closed = 1'b0;
  int last_close_cycle = 0;
  longint stretch_reads [MACROS] = '{default: 0};
  longint stretch_writes [MACROS] = '{default: 0};
  longint expect_reads [MACROS] = '{default: 0};
  longint expect_writes [MACROS] = '{default: 0};
  longint stretch_feeder_edges = 0;
  int stretch_ops = 0;
  bit stretch_gated = 1'b1;
  int read_run = 0;

  // totals
  int lane_cycles = 0;
  int open_cycles = 0;
  int idle_gate_cycles = 0;
  int macro_cycles = 0;
  int idle_macro_cycles = 0;
  int stretches = 0;
  int feeder_stretches = 0;
  int feeder_ops = 0;
  int rule_faults [string];

  // 1 set, 0 clear, -1 unknown
  function automatic int gating_state();
    if (ctrl_writes_open != 0 || gating_lost)
      return -1;
    return int'(gating_bit);
  endfunction

  // Print the first faults of each rule and count the rest, because a gate held open breaks a
  // rule in every cycle.
  function automatic void rule_fail(input string rule, input string message);
    if (!rule_faults.exists(rule))
      rule_faults[rule] = 0;
    rule_faults[rule]++;
    if (rule_faults[rule] <= 4)
      fail({message, " (", rule, ")"});
    else
      errors++;
  endfunction

  function automatic void check_probes();
    int gates;
    int macros;
    probes_checked = 1'b1;
    foreach (stray_probes[i])
      fail($sformatf("probe bound into an unknown instance %s", stray_probes[i]));
    gates = 0;
    for (int gate = 0; gate < GATES; gate++)
      gates += gates_bound[gate];
    macros = 0;
    for (int macro = 0; macro < MACROS; macro++)
      macros += macros_bound[macro];

    // The probes are bound only where +probes asks for them, since the sign-off bench may not
    // reach inside the design.
    if (!$test$plusargs("probes")) begin
      if (gates != 0 || macros != 0)
        fail($sformatf("%0d clock gate and %0d macro probes bound without +probes", gates, macros));
      if (drop_counts.exists("bound"))
        fail($sformatf("%0d STATUS.dropped probes bound without +probes", drop_counts["bound"]));
      $display("gate checks: no probes bound, ports only (make gate-check binds them)");
      return;
    end

    // gates
    if (gates == 0) begin
      $display("gate checks: no clock-gate cells bound, gate-level run, ports and macros only");
    end else begin
      gates_on = 1'b1;
      for (int gate = 0; gate < GATES; gate++)
        if (gates_bound[gate] != 1)
          gates_on = 1'b0;
      if (gates_on)
        $display("gate checks: %0d clock gates bound", gates);
      else
        fail($sformatf("%0d clock gate probes bound, expected 0 or one on each of the %0d gates",
                       gates, GATES));
    end

    // macros
    macros_on = 1'b1;
    for (int macro = 0; macro < MACROS; macro++)
      if (macros_bound[macro] != 1)
        macros_on = 1'b0;
    if (macros_on)
      $display("macro checks: %0d macros bound", macros);
    else
      fail($sformatf("%0d macro probes bound, expected one on each of the %0d macros", macros,
                     MACROS));

    // STATUS.dropped
    if (!drop_counts.exists("bound"))
      $display("dropped checks: no probe bound, ports only");
    else if (drop_counts["bound"] == 1)
      $display("dropped checks: 1 probe bound");
    else
      fail($sformatf("%0d STATUS.dropped probes bound, expected 0 or 1", drop_counts["bound"]));
  endfunction

  function automatic bit drop_probe_on();
    return $test$plusargs("probes") && drop_counts.exists("bound") && drop_counts["bound"] == 1;
  endfunction

  function automatic void start_stretch();
    for (int macro = 0; macro < MACROS; macro++) begin
      stretch_reads[macro] = 0;
      stretch_writes[macro] = 0;
      expect_reads[macro] = 0;
      expect_writes[macro] = 0;
    end
    stretch_feeder_edges = 0;
    stretch_ops = 0;
    stretch_gated = 1'b1;
  endfunction

  // compare the stretch that ends at this idle point with the transfers accepted in it
  function automatic void close_stretch();
    stretch_closed = 1'b1;
    last_close_cycle = core_cycle;
    if (macros_on) begin
      stretches++;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (stretch_reads[macro] != expect_reads[macro])
          rule_fail("M4", $sformatf("%s read in %0d cycles of the stretch to edge %0d, not %0d",
                                    macro_name(macro), stretch_reads[macro], core_cycle,
                                    expect_reads[macro]));
        if (stretch_writes[macro] != expect_writes[macro])
          rule_fail("M4", $sformatf("%s written in %0d cycles of the stretch to edge %0d, not %0d",
                                    macro_name(macro), stretch_writes[macro], core_cycle,
                                    expect_writes[macro]));
      end
    end
    if (gates_on && stretch_gated) begin
      feeder_stretches++;
      feeder_ops += stretch_ops;
      if (stretch_feeder_edges != longint'(stretch_ops) * INSTRUCTION_CYCLES)
        rule_fail("G2", $sformatf("feeder gate passed %0d edges to edge %0d for %0d instructions",
                                  stretch_feeder_edges, core_cycle, stretch_ops));
    end
    start_stretch();
  endfunction

  // Check what the probes counted at the last rising edge of core_clk. The enables behind an
  // edge were set in the cycle before it, so the reset and CTRL state of that cycle apply.
  function automatic void power_sample();
    longint gate_delta [GATES];
    longint read_delta [MACROS];
    longint write_delta [MACROS];
    int gating_now;
    int gating_cycle;
    bit idle;
    bit a_read;
    bit b_read;

    if (!probes_checked)
      check_probes();
    for (int gate = 0; gate < GATES; gate++) begin
      gate_delta[gate] = gate_edges[gate] - gate_seen[gate];
      gate_seen[gate] = gate_edges[gate];
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      read_delta[macro] = macro_reads[macro] - read_seen[macro];
      write_delta[macro] = macro_writes[macro] - write_seen[macro];
      read_seen[macro] = macro_reads[macro];
      write_seen[macro] = macro_writes[macro];
    end
    gating_now = gating_state();
    gating_cycle = (gating_now == gating_before) ? gating_now : -1;
    gating_before = gating_now;
    if (!core_reset_seen)
      return;

    if (reset_acted && !core_was_in_reset) begin
      idle = core_cycle - last_accept_edge > IDLE_CYCLES;

      // lane gates together
      if (gates_on && gating_cycle == 1) begin
        lane_cycles++;
        for (int lane = 1; lane < LANE_GATES; lane++)
          if (gate_delta[lane] != gate_delta[0])
            rule_fail("G1", $sformatf("lane %0d gate passed edge %0d and lane %0d gate did not",
                                      gate_delta[lane] > gate_delta[0] ? lane : 0, core_cycle,
                                      gate_delta[lane] > gate_delta[0] ? 0 : lane));
      end

      // every gate open with gating clear
      if (gates_on && gating_cycle == 0) begin
        open_cycles++;
        for (int gate = 0; gate < GATES; gate++)
          if (gate_delta[gate] != 1)
            rule_fail("gating clear", $sformatf("%s gate held edge %0d", gate_name(gate),
                                                core_cycle));
      end

      // no gate edge once idle
      if (gates_on && gating_cycle == 1 && idle) begin
        idle_gate_cycles++;
        for (int gate = 0; gate < GATES; gate++)
          if (gate_delta[gate] != 0)
            rule_fail("G3", $sformatf("%s gate passed edge %0d, %0d cycles after the last transfer",
                                      gate_name(gate), core_cycle, core_cycle - last_accept_edge));
      end

      if (macros_on) begin
        macro_cycles++;

        // no macro enable once idle
        if (idle) begin
          idle_macro_cycles++;
          for (int macro = 0; macro < MACROS; macro++)
            if (read_delta[macro] != 0 || write_delta[macro] != 0)
              rule_fail("M4", $sformatf("%s %s at edge %0d, %0d cycles after the last transfer",
                                        macro_name(macro),
                                        read_delta[macro] != 0 ? "read" : "written", core_cycle,
                                        core_cycle - last_accept_edge));
        end

        // A and B read together, in whole instructions
        a_read = read_delta[MACRO_A] + read_delta[MACRO_A + 1] != 0;
        b_read = read_delta[MACRO_B] + read_delta[MACRO_B + 1] != 0;
        if (a_read != b_read)
          rule_fail("M1", $sformatf("%s macro read at edge %0d with no %s macro read",
                                    a_read ? "A" : "B", core_cycle, a_read ? "B" : "A"));
        if (a_read) begin
          read_run++;
        end else begin
          if (read_run % INSTRUCTION_CYCLES != 0)
            rule_fail("M1", $sformatf("A read in %0d cycles in a row up to edge %0d",
                                      read_run, core_cycle - 1));
          read_run = 0;
        end

        for (int macro = 0; macro < MACROS; macro++) begin
          stretch_reads[macro] += read_delta[macro];
          stretch_writes[macro] += write_delta[macro];
        end
      end

      if (gates_on) begin
        stretch_feeder_edges += gate_delta[FEEDER_GATE];
        if (gating_cycle != 1)
          stretch_gated = 1'b0;
      end
      if (idle && !stretch_closed)
        close_stretch();
    end

    // A core reset ends the stretch and sets CTRL to its reset value
    if (core_in_reset) begin
      reset_acted = 1'b1;
      if (!core_was_in_reset) begin
        start_stretch();
        gating_bit = 1'b1;
        gating_lost = 1'b0;
        if (ctrl_writes_open != 0)
          ctrl_reset_while_open = 1'b1;
      end
      last_accept_edge = core_cycle + 1;
      stretch_closed = 1'b0;
      read_run = 0;
    end
  endfunction

  function automatic void transfer_accepted(input int edge_number);
    last_accept_edge = edge_number;
    stretch_closed = 1'b0;
  endfunction

  // add the macro cycles that an accepted transfer must cause
  function automatic void expect_tile_write(input logic [2:0] buffer);
    case (buffer)
      3'd0, 3'd1: expect_writes[MACRO_A + buffer[0]] += 16;
      3'd2, 3'd3: expect_writes[MACRO_B + buffer[0]] += 2;
      3'd4, 3'd5: expect_writes[MACRO_C + buffer[0]] += 8;
      default: ;
    endcase
    transfer_accepted(core_cycle + 1);
  endfunction

  function automatic void expect_c_read(input logic bank);
    expect_reads[MACRO_C + bank] += 8;
    transfer_accepted(core_cycle + 1);
  endfunction

  function automatic void expect_op(input logic [31:0] word);
    if (!word[1]) begin
      expect_reads[MACRO_A + word[2]] += INSTRUCTION_CYCLES;
      expect_reads[MACRO_B + word[3]] += INSTRUCTION_CYCLES;
      if (!word[6])
        expect_reads[MACRO_C + word[5]] += C_WORDS;
      expect_writes[MACRO_C + word[5]] += C_WORDS;
      stretch_ops++;
    end
    transfer_accepted(core_cycle + 1);
  endfunction

  // Follow CTRL writes into the node. A byte is taken at the next ring edge, which can be three
  // core edges away, so the idle count restarts four edges on.
  function automatic void ring_byte_taken(input ring_byte_t item);
    transfer_accepted(core_cycle + 4);
    if (item.start)
      ring_in_count = 0;
    if (item.start || ring_in_count != 0) begin
      ring_in_packet[ring_in_count] = item.data;
      ring_in_count++;
      if (ring_in_count == 6) begin
        ring_in_count = 0;
        if (ring_in_packet[0] == 8'h00 && ring_in_packet[1][7] &&
            ring_in_packet[1][1:0] == 2'(CTRL))
          ctrl_writes_open++;
      end
    end
  endfunction

  // A reply with done says that the core performed the write. With a core reset in between, the
  // write may have come before the reset, so only a write that sets gating leaves it known.
  function automatic void ring_reply_out(input packet_t packet);
    if (packet[0] != 8'hFF || !packet[1][7] || packet[1][1:0] != 2'(CTRL) ||
        ctrl_writes_open == 0)
      return;
    ctrl_writes_open--;
    if (packet[1][6]) begin
      if (!ctrl_reset_while_open || packet[2][1]) begin
        gating_bit = packet[2][1];
        gating_lost = 1'b0;
      end else begin
        gating_lost = 1'b1;
      end
    end
    if (ctrl_writes_open == 0)
      ctrl_reset_while_open = 1'b0;
  endfunction

  // A ring reset can drop the reply of a CTRL write that the core performed
  function automatic void ring_node_reset();
    ring_in_count = 0;
    if (ctrl_writes_open != 0) begin
      ctrl_writes_open = 0;
      ctrl_reset_while_open = 1'b0;
      gating_lost = 1'b1;
    end
  endfunction

  // Leave the block idle for longer than IDLE_CYCLES, with CTRL.clock-gate enable as the run
  // set it, so that every run reaches an idle point.
  task automatic idle_window();
    int start_cycle;
    if (gating_state() != gating) begin
      $display("idle window: setting CTRL.clock-gate enable back to %0d", gating);
      reg_write(CTRL, gating ? 32'h3 : 32'h1);
    end
    $display("idle window: %0d core cycles with no transfer", IDLE_WINDOW);
    $display("FIGURE idle_start_ns %0d", now_ps() / 1000);
    start_cycle = core_cycle;
    core_wait(IDLE_WINDOW);
    if (macros_on || gates_on)
      check(stretch_closed && last_close_cycle > start_cycle,
            "block not idle at the end of the idle window");
  endtask

  function automatic void power_summary();
    if (gates_on) begin
      $display("gate checks: G1 cycles %0d, G3 idle cycles %0d, gating clear cycles %0d",
               lane_cycles, idle_gate_cycles, open_cycles);
      $display("gate checks: G2 stretches %0d, instructions %0d", feeder_stretches, feeder_ops);
    end else begin
      $display("gate checks: not run, no clock-gate cells bound");
    end
    if (macros_on)
      $display("macro checks: M1 cycles %0d, M4 idle cycles %0d, M4 stretches %0d", macro_cycles,
               idle_macro_cycles, stretches);
    foreach (rule_faults[rule])
      $display("rule %s: %0d faults", rule, rule_faults[rule]);
    if (drop_probe_on()) begin
      $display("dropped checks: %0d drops, %0d reads and %0d clearing writes in a drop cycle",
               drop_counts["drop"], drop_counts["read"], drop_counts["clear"]);
      check(drop_counts["lost"] == 0,
            $sformatf("STATUS.dropped lost in %0d writes in a drop cycle", drop_counts["lost"]));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Waiting

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_accepted(input int id, input string what, input int limit = 20000);
    int waited;
    waited = 0;
    while (!accept_cycle.exists(id) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!accept_cycle.exists(id))
      fail($sformatf("%s not accepted in %0d cycles", what, limit));
  endtask

  // wait until every queued core transfer is accepted
  task automatic wait_ports(input int limit = 30000);
    int waited;
    waited = 0;
    while ((op_queue.size() != 0 || tw_queue.size() != 0 || cr_queue.size() != 0 ||
            op_busy || tw_busy || cr_busy) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("core transfers still waiting after %0d cycles (op %0d, tw %0d, cr %0d)",
                     limit, op_queue.size() + op_busy, tw_queue.size() + tw_busy,
                     cr_queue.size() + cr_busy));
  endtask

  // wait until every accepted C read has returned its row
  task automatic wait_rows(input int limit = 30000);
    int waited;
    wait_ports(limit);
    waited = 0;
    while (row_expect.size() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (row_expect.size() != 0)
      fail($sformatf("%0d C rows not returned after %0d cycles", row_expect.size(), limit));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ring accesses

  task automatic receive_packet(output packet_t packet, input string what,
                                input int limit = 4000);
    int waited;
    waited = 0;
    while (ring_packets.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_packets.size() == 0) begin
      fail($sformatf("no ring packet for %s after %0d ring cycles", what, limit));
      packet = '0;
    end else begin
      packet = ring_packets.pop_front();
    end
  endtask

  // check a reply against its request and return done and data
  function automatic void check_reply(input packet_t request, input packet_t reply,
                                      output bit done, output logic [31:0] data);
    string what;
    what = $sformatf("%s of register %0d", request[1][7] ? "write" : "read", request[1][1:0]);
    done = reply[1][6];
    data = {reply[5], reply[4], reply[3], reply[2]};
    check(reply[0] === 8'hFF, $sformatf("%s: reply hop %h, expected ff", what, reply[0]));
    check(reply[1][7] === request[1][7] && reply[1][5:0] === request[1][5:0],
          $sformatf("%s: reply command %h from request %h", what, reply[1], request[1]));
    if (request[1][7])
      check(data === {request[5], request[4], request[3], request[2]},
            $sformatf("%s: reply data %h changed from %h", what, data,
                      {request[5], request[4], request[3], request[2]}));
    else if (!done)
      check(data === 32'd0, $sformatf("%s not done but read data %h", what, data));
  endfunction

  // Make every register access from one process, so that its code exists once.
  typedef struct {
    int id;
    packet_t request;
    int expect_done;
    bit check_value;
    logic [31:0] expected;
    string what;
  } access_t;

  access_t access_queue [$];
  bit access_finished [int];
  bit access_done [int];
  logic [31:0] access_value [int];

  initial begin
    access_t access;
    packet_t reply;
    bit done;
    logic [31:0] value;
    forever begin
      @(posedge ring_clk);
      if (access_queue.size() != 0) begin
        access = access_queue.pop_front();
        push_packet(access.request);
        receive_packet(reply, access.what);
        check_reply(access.request, reply, done, value);
        if (access.expect_done >= 0)
          check(done == access.expect_done, $sformatf("%s: done %0d, expected %0d", access.what,
                                                      done, access.expect_done));
        if (access.check_value)
          check(value === access.expected, $sformatf("%s: read %h, expected %h", access.what,
                                                     value, access.expected));
        access_done[access.id] = done;
        access_value[access.id] = value;
        access_finished[access.id] = 1'b1;
      end
    end
  end

  task automatic ring_access(input bit write, input int address, input logic [31:0] data,
                             output bit done, output logic [31:0] value,
                             input logic [3:0] kept = 4'b0000, input bit done_in = 1'b0,
                             input int expect_done = -1, input bit check_value = 1'b0,
                             input logic [31:0] expected = '0, input string what = "");
    access_t access;
    access.id = next_id++;
    access.request = access_packet(write, address, data, kept, done_in);
    access.expect_done = expect_done;
    access.check_value = check_value;
    access.expected = expected;
    access.what = (what == "") ? $sformatf("%s of register %0d", write ? "write" : "read", address)
                               : what;
    access_queue.push_back(access);
    while (!access_finished.exists(access.id))
      @(posedge ring_clk);
    done = access_done[access.id];
    value = access_value[access.id];
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    bit done;
    ring_access(1'b0, address, $urandom(), done, value, 4'($urandom()), 1'($urandom()), 1);
  endtask

  task automatic reg_write(input int address, input logic [31:0] value);
    bit done;
    logic [31:0] echo;
    ring_access(1'b1, address, value, done, echo, 4'($urandom()), 1'($urandom()), 1);
    if (address == ICOUNT)
      icount_expect = value;
    if (address == STATUS)
      status_expect = status_expect & ~value[1:0];
    if (address == STATUS && value[2])
      dropped_expect.value = 1'b0;
  endtask

  task automatic expect_reg(input int address, input logic [31:0] expected, input string what);
    bit done;
    logic [31:0] value;
    ring_access(1'b0, address, $urandom(), done, value, 4'($urandom()), 1'($urandom()), 1, 1'b1,
                expected, what);
  endtask

  // wait for every op to retire, then check ICOUNT and STATUS
  task automatic settle(input string what);
    wait_ports();
    void'(push_cr(0, 0));
    void'(push_cr(1, 0));
    wait_rows();
    expect_reg(ICOUNT, icount_expect, $sformatf("%s, ICOUNT", what));
    if (status_known)
      expect_reg(STATUS, {29'd0, dropped_expect.value, status_expect},
                 $sformatf("%s, STATUS", what));
    core_wait(64);
    for (int bank = 0; bank < 2; bank++) begin
      a_open[bank] = '0;
      c_open[bank] = '0;
      b_open[bank][0] = '0;
      b_open[bank][1] = '0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tile transfers

  // queue the 16 rows of a tile, any slot for A and C
  function automatic void push_tile(input int buffer, input int slot, input tile_t tile);
    for (int row = 0; row < tile_rows; row++)
      void'(push_tw(buffer, (slot < 0) ? $urandom_range(1) : slot, row, tile[row]));
  endfunction

  function automatic void push_reads(input int bank);
    for (int row = 0; row < tile_rows; row++)
      void'(push_cr(bank, row));
  endfunction

  // wait until the other core ports have taken what they hold, so that the next transfers
  // follow them in program order
  task automatic drain_others(input int port);
    int waited;
    waited = 0;
    while (waited < 30000 &&
           ((port != 0 && (op_queue.size() != 0 || op_busy)) ||
            (port != 1 && (tw_queue.size() != 0 || tw_busy)) ||
            (port != 2 && (cr_queue.size() != 0 || cr_busy)))) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 30000)
      fail("core ports did not drain");
  endtask

  task automatic load_a(input int bank, input tile_t tile);
    drain_others(1);
    push_tile(bank, -1, tile);
  endtask

  task automatic load_b(input int bank, input int slot, input tile_t tile);
    drain_others(1);
    push_tile(2 + bank, slot, tile);
  endtask

  task automatic load_c(input int bank, input tile_t tile);
    drain_others(1);
    push_tile(4 + bank, -1, tile);
  endtask

  task automatic read_c(input int bank);
    drain_others(2);
    push_reads(bank);
  endtask

  task automatic send_op(input logic [31:0] word);
    drain_others(0);
    void'(push_op(word));
  endtask

  task automatic load_everything(input int style);
    for (int bank = 0; bank < 2; bank++) begin
      load_a(bank, random_pairs(style));
      load_b(bank, 0, random_pairs(style));
      load_b(bank, 1, random_pairs(style));
      load_c(bank, random_c(style));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(6);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_wait(4);
    ring_wait(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    localparam int OPS = 8;
    int marker [OPS];
    int op_id;
    int bank;
    int interval;
    int longest;

    $display("workload: %0d back-to-back ops on ping-pong tiles, %0d lanes", OPS, LANES);
    cr_ready_pct = 100;

    $display("loading A0, B0 slot 0 and C0");
    load_a(0, random_pairs(0));
    load_b(0, 0, random_pairs(0));
    load_c(0, random_c(0));
    wait_ports();
    op_id = push_op(op_word(0, 0, 0, 0, 0, 1'b0));
    wait_accepted(op_id, "op 0");

    for (int n = 1; n < OPS; n++) begin
      bank = n % 2;
      $display("op %0d: reading out C%0d, loading A%0d, B%0d and C%0d", n, bank, bank, bank, bank);

      // read out the results of op n-2, whose row 0 was its marker
      if (n >= 2)
        for (int row = 1; row < tile_rows; row++)
          void'(push_cr(bank, row));
      push_tile(2 + bank, 0, random_pairs(0));
      push_tile(bank, -1, random_pairs(0));

      // load C only after the read-out is accepted
      while (cr_queue.size() != 0 || cr_busy)
        @(posedge core_clk);
      push_tile(4 + bank, -1, random_c(0));
      wait_ports();
      op_id = push_op(op_word(n % 2, bank, bank, 0, bank, 1'b0));
      wait_accepted(op_id, $sformatf("op %0d", n));
      marker[n - 1] = push_cr(1 - bank, 0);
    end

    // read out the last two ops
    bank = OPS % 2;
    for (int row = 1; row < tile_rows; row++)
      void'(push_cr(bank, row));
    marker[OPS - 1] = push_cr(1 - bank, 0);
    for (int row = 1; row < tile_rows; row++)
      void'(push_cr(1 - bank, row));
    $display("checking the last two C tiles");
    wait_rows();

    // find the longest steady retire interval
    longest = 0;
    for (int n = 1; n < OPS; n++) begin
      if (!row_first_valid.exists(marker[n]) || !row_first_valid.exists(marker[n - 1])) begin
        fail($sformatf("marker row of op %0d not seen", n));
        continue;
      end
      interval = row_first_valid[marker[n]] - row_first_valid[marker[n - 1]];
      $display("retire of op %0d after op %0d: %0d cycles", n, n - 1, interval);
      if (n >= 2 && interval > longest)
        longest = interval;
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE retire_interval %0d", longest);
    check(longest <= RETIRE_LIMIT, $sformatf("retire interval %0d over %0d cycles", longest,
                                              RETIRE_LIMIT));
    settle("workload");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random programs

  task automatic random_program(input int steps, input bit throttle);
    int pick;
    int id;
    logic [31:0] word;

    for (int step = 0; step < steps; step++) begin
      if (throttle) begin
        op_gap = $urandom_range(50);
        tw_gap = $urandom_range(50);
        cr_gap = $urandom_range(50);
        cr_ready_pct = $urandom_range(100, 30);
        ring_gap = $urandom_range(50);
        ring_ready_pct = $urandom_range(100, 30);
      end
      pick = $urandom_range(99);
      if (pick < 30) begin
        word = {25'($urandom()), 7'($urandom())};
        if ($urandom_range(99) >= 8)
          word[1] = 1'b0;
        if ($urandom_range(99) >= 25)
          word[6] = 1'b0;
        id = push_op(word);
        if ($urandom_range(1) == 1)
          wait_accepted(id, op_name(word));
      end else if (pick < 65) begin
        int buffer;
        int slot;
        int style;
        tile_t tile;
        buffer = ($urandom_range(99) < 4) ? $urandom_range(7, 6) : $urandom_range(5);
        slot = $urandom_range(1);
        style = ($urandom_range(99) < 15) ? 3 : $urandom_range(2);
        tile = (buffer >= 4) ? random_c(style) : random_pairs(style);
        if ($urandom_range(99) < 60) begin
          for (int row = 0; row < tile_rows; row++)
            id = push_tw(buffer, slot, row, tile[row]);
        end else begin
          repeat ($urandom_range(4, 1))
            id = push_tw(buffer, slot, $urandom_range(15), tile[$urandom_range(15)]);
        end
        if ($urandom_range(1) == 1)
          wait_accepted(id, "tile write");
      end else begin
        int bank;
        bank = $urandom_range(1);
        if ($urandom_range(99) < 40)
          for (int row = 0; row < tile_rows; row++)
            id = push_cr(bank, row);
        else
          repeat ($urandom_range(5, 1))
            id = push_cr(bank, $urandom_range(15));
        if ($urandom_range(1) == 1)
          wait_accepted(id, "C read");
      end
    end
  endtask

  task automatic test_random();
    int ops_before;
    $display("random: seed %0d, clock gating %s", seed, gating ? "on" : "off");
    if (!gating)
      reg_write(CTRL, 32'h1);
    $display("loading every tile");
    load_everything(0);
    settle("random load");
    ops_before = real_ops;
    $display("running a random program");
    random_program(60, 1'b1);
    $display("reading out C0 and C1");
    read_c(0);
    read_c(1);
    wait_rows();
    op_gap = 0;
    tw_gap = 0;
    cr_gap = 0;
    cr_ready_pct = 100;
    ring_gap = 0;
    ring_ready_pct = 100;
    settle("random program");
    expect_reg(CTRL, gating ? 32'h3 : 32'h1, "CTRL after the random program");
    $display("random: %0d real ops, %0d reserved ops, %0d reserved tile writes",
             real_ops - ops_before, reserved_ops, reserved_beats);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Accumulation into the C bank of the op before

  task automatic test_accumulate();
    int id;
    $display("accumulate: back-to-back ops into C0, A and B ping-ponged");
    load_everything(1);
    settle("accumulate load");
    for (int n = 0; n < 6; n++) begin
      id = push_op(op_word(n % 2, n % 2, n % 2, n / 2 % 2, 0, n == 3));
      wait_accepted(id, $sformatf("op %0d", n));
      if (n == 2) begin
        $display("reading C0 between two ops that accumulate into it");
        void'(push_cr(0, 5));
        void'(push_cr(0, 11));
      end
      load_a(n % 2, random_pairs(1));
      load_b(n % 2, n / 2 % 2, random_pairs(1));
    end
    $display("checking C0");
    read_c(0);
    wait_rows();
    settle("accumulate");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Model vectors

  logic [31:0] vector [0:1025];

  task automatic test_vectors();
    string names [$];
    int agreed;
    logic [31:0] word;
    logic [511:0] a_row;
    logic [511:0] b_column;
    logic [2:0] flags;
    result_t element_result;
    tile_t a_tile;
    tile_t b_tile;
    tile_t c_tile;

    names = '{"special_real", "special_imag", "rounding_real", "rounding_imag", "range_real",
              "exact_zero_real", "c_subnormal_real", "c_subnormal_imag", "zero_start_real",
              "zero_start_imag", "random_real_0", "random_real_1", "random_real_2",
              "random_imag_0", "random_imag_1", "random_imag_2", "opcode_real", "opcode_imag",
              "invalid_inf_zero", "invalid_inf_inf", "invalid_c_inf", "invalid_c_snan",
              "invalid_snan_b", "quiet_nan_real", "reserved_op2", "reserved_op3"};
    agreed = 0;

    // check the bench reference on every vector first
    foreach (names[n]) begin
      vector[768] = 32'hFFFF_FFFF;
      vector[1025] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", names[n], ".hex"}, vector);
      if (vector[768][31:7] != 25'd0 || vector[1025][31:3] != 29'd0) begin
        fail($sformatf("tests/cases/%s.hex missing or malformed", names[n]));
        continue;
      end
      word = vector[768];
      flags = {word[1], 2'b00};
      for (int i = 0; i < tile_rows; i++) begin
        for (int j = 0; j < 16; j++) begin
          for (int k = 0; k < 16; k++) begin
            a_row[32*k +: 32] = vector[i*16 + k];
            b_column[32*k +: 32] = vector[256 + k*16 + j];
          end
          if (word[1]) begin
            element_result = '0;
            element_result.word = vector[512 + i*16 + j];
          end else begin
            element_result = element(word, a_row, b_column, vector[512 + i*16 + j]);
          end
          flags = flags | {1'b0, element_result.overflow, element_result.invalid};
          if (element_result.word !== vector[769 + i*16 + j]) begin
            fail($sformatf("reference disagrees with %s at C[%0d][%0d]: %h, model %h",
                           names[n], i, j, element_result.word, vector[769 + i*16 + j]));
            continue;
          end
        end
      end
      check(flags === vector[1025][2:0], $sformatf("reference flags %b disagree with %s (%b)",
                                                    flags, names[n], vector[1025][2:0]));
      agreed++;
    end
    $display("reference agrees with %0d of %0d model vectors", agreed, names.size());

    // run every vector through the block
    foreach (names[n]) begin
      vector[768] = 32'hFFFF_FFFF;
      vector[1025] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", names[n], ".hex"}, vector);
      word = vector[768];
      for (int i = 0; i < tile_rows; i++) begin
        for (int j = 0; j < 16; j++) begin
          a_tile[i][32*j +: 32] = vector[i*16 + j];
          b_tile[i][32*j +: 32] = vector[256 + i*16 + j];
          c_tile[i][32*j +: 32] = vector[512 + i*16 + j];
        end
      end
      $display("vector %s: %s", names[n], op_name(word));
      reg_write(STATUS, 32'h7);
      load_a(word[2], a_tile);
      load_b(word[3], word[4], b_tile);
      load_c(word[5], c_tile);
      send_op(word);
      read_c(word[5]);
      wait_rows();
      for (int i = 0; i < tile_rows; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (c_mem[word[5]][i][32*j +: 32] !== vector[769 + i*16 + j])
            fail($sformatf("%s: bench model C[%0d][%0d] %h, vector %h", names[n], i, j,
                           c_mem[word[5]][i][32*j +: 32], vector[769 + i*16 + j]));
        end
      end
      expect_reg(STATUS, vector[1025], $sformatf("%s STATUS", names[n]));
      expect_reg(ICOUNT, icount_expect, $sformatf("%s ICOUNT", names[n]));
    end

    // Raise invalid from one B operand at a time. A lane takes every LANES-th column and the
    // imaginary op swaps the B halves, so a signaling NaN in each half under each opcode, in
    // every column position of a group of 8, reaches both B operand slots of every lane.
    a_tile = random_pairs(0);
    a_tile[0][32*3 +: 32] = 32'h0;
    load_a(0, a_tile);
    for (int source = 0; source < 48; source++) begin
      int lane;
      int half;
      int opcode;
      int column;
      logic [31:0] poison;
      logic [15:0] operand;
      half = source / 8 % 2;
      if (source < 32) begin
        opcode = source / 16;
        column = source % 8 + 8 * ((half + opcode) % 2);
        operand = {1'(source / 3), 5'h1F, 1'b0, 9'(source * 37 + 1)};
      end else begin
        opcode = source / 2 % 2;
        column = source % 8 + 8 * half;
        operand = {1'(source), 15'h7C00};
      end
      lane = column % LANES;
      b_tile = random_pairs(0);
      poison = b_tile[3][32*column +: 32];
      poison[16*half +: 16] = operand;
      b_tile[3][32*column +: 32] = poison;
      $display("invalid source for lane %0d in column %0d, %s half, %s op: B pair %h", lane,
               column, half ? "imaginary" : "real", opcode ? "imag" : "real", poison);
      reg_write(STATUS, 32'h7);
      load_b(source % 2, 0, b_tile);
      send_op(op_word(opcode, 0, source % 2, 0, 1, 1'b1));
      read_c(1);
      wait_rows();
      check(status_expect == 2'b01, "bench model missed an invalid source");
      expect_reg(STATUS, 32'h1, $sformatf("STATUS with an invalid source for lane %0d, column %0d",
                                          lane, column));
    end

    // check that exact zero sums keep C
    $display("exact zero sums against C = 0d800000 and 1f800001");
    load_a(1, filled(32'h3C00_3C00));
    load_b(0, 1, filled(32'h3C00_3C00));
    c_tile = filled(32'h0D80_0000);
    for (int i = 0; i < tile_rows; i++)
      for (int j = 0; j < 16; j += 2)
        c_tile[i][32*j +: 32] = 32'h1F80_0001;
    load_c(0, c_tile);
    send_op(op_word(0, 1, 0, 1, 0, 1'b0));
    read_c(0);
    wait_rows();
    check(c_mem[0] === c_tile, "bench model does not keep C on an exact zero sum");
    settle("vectors");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ordering and back-pressure

  task automatic test_ordering();
    int read_id [4];
    int write_id [4];
    int op_id [3];
    int accepted;
    int icount_before;
    logic [31:0] value;
    tile_t tile;

    $display("ordering: loading every tile");
    load_everything(0);
    settle("ordering load");

    // Read and then write one C row while cr_ready holds the reads. The write of the row whose
    // read still waits goes first, and the second pass shifts it into the other staging entry.
    for (int pass = 0; pass < 2; pass++) begin
      $display("ordering: C reads of C0 rows 1 and 2 held by cr_ready, then writes of both");
      if (pass == 1) begin
        tile = random_pairs(0);
        write_id[0] = push_tw(1, 0, 0, tile[0]);
        wait_accepted(write_id[0], "tile write of A1 row 0");
      end
      cr_ready_pct = 0;
      read_id[0] = push_cr(0, 1);
      read_id[1] = push_cr(0, 2);
      read_id[2] = push_cr(0, 3);
      core_wait(40);
      check(accept_cycle.exists(read_id[0]) && accept_cycle.exists(read_id[1]),
            "C read staging did not take a request and a row");
      check(!accept_cycle.exists(read_id[2]),
            "C read staging took more than a request and a row with cr_ready low");
      tile = random_c(0);
      write_id[0] = push_tw(4, 0, 2, tile[2]);
      write_id[1] = push_tw(4, 1, 1, tile[1]);
      wait_accepted(write_id[1], "tile writes behind held C reads");
      core_wait(40);
      check(!row_done.exists(read_id[0]), "row taken while cr_ready low");
      cr_ready_pct = 100;
      wait_rows();
      $display("ordering: reading C0 rows 1 and 2 again, expecting the new rows");
      void'(push_cr(0, 1));
      void'(push_cr(0, 2));
      wait_rows();
    end

    // write and then read one C row
    $display("ordering: tile write then C read of C1 row 4, and both at one edge on row 5");
    tile = random_c(0);
    write_id[0] = push_tw(5, 0, 4, tile[4]);
    wait_accepted(write_id[0], "tile write of C1 row 4");
    void'(push_cr(1, 4));
    wait_rows();
    core_wait(20);
    write_id[1] = push_tw(5, 0, 5, tile[5]);
    read_id[0] = push_cr(1, 5);
    wait_rows();
    check(accept_cycle[write_id[1]] == accept_cycle[read_id[0]],
          "tile write and C read of C1 row 5 not accepted at one edge");

    // accept a tile write and an op at one edge
    for (int kind = 0; kind < 3; kind++) begin
      settle("before a same-edge tile write and op");
      @(posedge core_clk);
      case (kind)
        0: begin
          $display("ordering: tile write of A1 row 7 and an op on A1 at one edge");
          tile = random_pairs(0);
          write_id[kind] = push_tw(1, 0, 7, tile[7]);
          op_id[kind] = push_op(op_word(1, 1, 0, 0, 1, 1'b0));
        end
        1: begin
          $display("ordering: tile write of B0 slot 1 row 9 and an op on B0 slot 1 at one edge");
          tile = random_pairs(0);
          write_id[kind] = push_tw(2, 1, 9, tile[9]);
          op_id[kind] = push_op(op_word(0, 0, 0, 1, 0, 1'b0));
        end
        default: begin
          $display("ordering: tile write of C0 row 3 and an op on C0 at one edge");
          tile = random_c(0);
          write_id[kind] = push_tw(4, 0, 3, tile[3]);
          op_id[kind] = push_op(op_word(0, 1, 1, 0, 0, 1'b0));
        end
      endcase
      wait_accepted(op_id[kind], "op beside a tile write");
      check(accept_cycle[write_id[kind]] == accept_cycle[op_id[kind]],
            "tile write and op not accepted at one edge");
      read_c(kind == 0 ? 1 : 0);
      wait_rows();
    end

    // accept a C read and an op at one edge
    settle("before a same-edge C read and op");
    $display("ordering: C read of C1 row 6 and an op writing C1 at one edge");
    @(posedge core_clk);
    read_id[0] = push_cr(1, 6);
    op_id[0] = push_op(op_word(1, 0, 1, 1, 1, 1'b0));
    wait_rows();
    check(accept_cycle[read_id[0]] == accept_cycle[op_id[0]],
          "C read and op not accepted at one edge");
    read_c(1);
    wait_rows();
    settle("same-edge checks");

    // fill the op queue with enable cleared, then write held buffers
    $display("ordering: CTRL.enable cleared, three ops offered");
    reg_write(CTRL, 32'h2);
    icount_before = icount_expect;
    op_id[0] = push_op(op_word(0, 0, 1, 0, 0, 1'b0));
    op_id[1] = push_op(op_word(1, 1, 0, 1, 1, 1'b0));
    op_id[2] = push_op(op_word(0, 0, 0, 0, 1, 1'b0));
    core_wait(60);
    check(accept_cycle.exists(op_id[0]) && accept_cycle.exists(op_id[1]),
          "op queue did not take two ops");
    check(!accept_cycle.exists(op_id[2]), "op queue took a third op");
    check(op_ready_seen === 1'b0, "op_ready high with two ops queued");
    $display("ordering: tile writes to A0 and B1 slot 1 while queued ops hold them");
    tile = random_pairs(0);
    accepted = tw_accepts;
    write_id[0] = push_tw(0, 0, 0, tile[0]);
    write_id[1] = push_tw(3, 1, 1, tile[1]);
    write_id[2] = push_tw(3, 1, 2, tile[2]);
    write_id[3] = push_tw(0, 0, 3, tile[3]);
    read_id[0] = push_cr(0, 5);
    core_wait(300);
    check(tw_accepts - accepted == 2,
          $sformatf("tile write staging took %0d beats for held buffers, expected 2",
                    tw_accepts - accepted));
    check(!row_first_valid.exists(read_id[0]), "C read of a held C bank returned");
    expect_reg(ICOUNT, icount_before, "ICOUNT with enable cleared");
    $display("ordering: setting CTRL.enable, queued ops issue");
    reg_write(CTRL, 32'h3);
    wait_rows();
    settle("enable cleared and set");

    // hold the B buffer as a whole
    $display("ordering: tile write to the other slot of a held B buffer waits, later beats too");
    reg_write(CTRL, 32'h2);
    op_id[0] = push_op(op_word(0, 0, 1, 0, 0, 1'b0));
    op_id[1] = push_op(op_word(1, 0, 1, 0, 0, 1'b1));
    wait_accepted(op_id[1], "ops holding A0, B1 and C0");
    $display("ordering: transfers to buffers that no queued op names go through");
    tile = random_pairs(0);
    accepted = tw_accepts;
    for (int row = 0; row < 3; row++) begin
      void'(push_tw(1, row % 2, row, tile[row]));
      void'(push_tw(2, row % 2, row + 8, tile[row + 4]));
      void'(push_tw(5, row % 2, row + 4, tile[row + 8]));
    end
    read_id[0] = push_cr(1, 5);
    core_wait(400);
    check(tw_accepts - accepted == 9,
          $sformatf("tile write port took %0d of 9 beats to free buffers", tw_accepts - accepted));
    check(row_done.exists(read_id[0]), "C read of a free C bank did not return");
    tile = random_pairs(0);
    accepted = tw_accepts;
    write_id[0] = push_tw(3, 1, 4, tile[4]);
    write_id[1] = push_tw(1, 0, 2, tile[2]);
    write_id[2] = push_tw(1, 1, 3, tile[3]);
    core_wait(100);
    check(tw_accepts - accepted == 2,
          $sformatf("tile write staging took %0d beats behind a held B slot, expected 2",
                    tw_accepts - accepted));
    reg_write(CTRL, 32'h3);
    settle("B buffer held as a whole");

    // hold a reserved op at the head
    $display("ordering: reserved op at the head waits while enable is cleared");
    reg_write(CTRL, 32'h0);
    op_id[0] = push_op({25'($urandom()), 7'b0000010});
    op_id[1] = push_op(op_word(1, 0, 0, 0, 1, 1'b1));
    op_id[2] = push_op(op_word(0, 1, 0, 1, 0, 1'b0));
    core_wait(60);
    check(!accept_cycle.exists(op_id[2]), "reserved op left the head with enable cleared");
    reg_write(CTRL, 32'h3);
    read_c(0);
    read_c(1);
    settle("reserved op at the head");

    // let an issued op retire with enable cleared
    $display("ordering: op issued before enable is cleared runs to retire");
    op_id[0] = push_op(op_word(1, 1, 1, 0, 0, 1'b0));
    wait_accepted(op_id[0], "op before enable cleared");
    core_wait(20);
    reg_write(CTRL, 32'h0);
    op_id[1] = push_op(op_word(0, 0, 0, 1, 1, 1'b0));
    read_id[0] = push_cr(0, 0);
    wait_accepted(read_id[0], "C read behind the issued op");
    icount_before = icount_expect - 1;
    core_wait(3 * INSTRUCTION_CYCLES);
    check(row_done.exists(read_id[0]), "issued op did not retire with enable cleared");
    expect_reg(ICOUNT, icount_before, "ICOUNT with one op queued and enable cleared");
    reg_write(CTRL, 32'h3);
    settle("issued op with enable cleared");

    // send reserved opcodes and buffers
    $display("ordering: reserved opcodes 2 and 3 and tile writes to buffers 6 and 7");
    load_a(1, filled(32'h7D00_7C01));
    settle("sNaN tile");
    icount_before = icount_expect;
    void'(push_op({25'($urandom()), 7'b0101110}));
    void'(push_op({25'($urandom()), 7'b1111111}));
    tile = random_c(2);
    void'(push_tw(6, 0, 3, tile[0]));
    void'(push_tw(7, 1, 12, tile[1]));
    settle("reserved encodings");
    check(icount_expect == icount_before, "bench model counted a reserved op");
    read_c(0);
    read_c(1);
    wait_rows();
    load_a(1, random_pairs(0));
    send_op(op_word(0, 0, 0, 0, 0, 1'b0));
    send_op(op_word(1, 1, 1, 1, 1, 1'b0));
    read_c(0);
    read_c(1);
    settle("after reserved encodings");

    // throttle every port at random
    $display("ordering: random valid and ready throttling on every port");
    fork
      random_program(40, 1'b1);
      begin
        for (int n = 0; n < 6; n++) begin
          reg_read(CTRL, value);
          check(value === 32'h3, "CTRL changed under traffic");
        end
      end
    join
    read_c(0);
    read_c(1);
    wait_rows();
    op_gap = 0;
    tw_gap = 0;
    cr_gap = 0;
    cr_ready_pct = 100;
    ring_gap = 0;
    ring_ready_pct = 100;
    settle("throttled traffic");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core reset alone

  task automatic test_core_reset();
    int done_count;
    int not_done_count;
    int issued_count;
    int bytes_before;
    bit done;
    logic [31:0] value;
    packet_t request;
    packet_t reply;

    $display("core reset: loading every tile");
    load_everything(0);
    settle("core reset load");

    // start traffic, then clear enable with gating on
    $display("core reset: ops in flight, CTRL = 2, then core reset");
    void'(push_op(op_word(0, 0, 0, 0, 0, 1'b0)));
    core_wait(20);
    reg_write(CTRL, 32'h2);
    expect_reg(CTRL, 32'h2, "CTRL before core reset");
    void'(push_op(op_word(1, 1, 1, 1, 1, 1'b0)));
    void'(push_op(op_word(0, 1, 0, 1, 1, 1'b0)));
    void'(push_op(op_word(1, 0, 1, 0, 0, 1'b0)));
    push_tile(1, -1, random_pairs(0));
    push_tile(4, -1, random_c(0));
    push_reads(1);
    core_wait(100);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_wait(2);

    // forward and answer on the ring during the reset
    $display("core reset: a forwarded packet and a register access during the reset");
    request = {8'h5A, 8'hC3, 8'h3C, 8'hA5, 8'hC0, 8'h01};
    push_packet(request);
    receive_packet(reply, "forwarded packet during core reset");
    check(reply === {request[5:1], 8'h00}, $sformatf("forwarded %h as %h", request, reply));
    ring_access(1'b0, CTRL, 32'h1234_5678, done, value, 4'b1010, 1'b1);
    check(!done, "read of CTRL during core reset done");
    ring_access(1'b1, ICOUNT, 32'h0BAD_0BAD, done, value, 4'b0101, 1'b1);
    check(!done, "write of ICOUNT during core reset done");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_wait(4);

    // check the registers and issue after the reset
    $display("core reset: registers at reset values, op port takes work again");
    wait_ports();
    expect_reg(CTRL, 32'h3, "CTRL after core reset");
    expect_reg(STATUS, 32'h0, "STATUS after core reset");
    load_everything(0);
    send_op(op_word(0, 1, 0, 1, 0, 1'b0));
    send_op(op_word(1, 0, 1, 0, 1, 1'b1));
    read_c(0);
    read_c(1);
    settle("after core reset");

    // sweep short core reset pulses across ring accesses
    $display("core reset: short pulses across ring accesses");
    done_count = 0;
    not_done_count = 0;
    for (int trial = 0; trial < 48; trial++) begin
      bit write;
      logic [31:0] expected;
      write = trial % 2 == 0;
      reg_write(CTRL, 32'h1);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      if (write)
        request = access_packet(1'b1, ICOUNT, 32'h5A00_0000 + trial, 4'b0110, 1'b0);
      else
        request = access_packet(1'b0, CTRL, 32'h0, 4'b1001, 1'b1);
      bytes_before = ring_bytes_in;
      push_packet(request);
      while (ring_bytes_in - bytes_before < 5)
        @(posedge ring_clk);
      #(1.0 * (trial / 2));
      @(negedge core_clk);
      core_rst_n = 1'b1;
      receive_packet(reply, "access across a core reset pulse");
      check_reply(request, reply, done, value);
      if (done)
        done_count++;
      else
        not_done_count++;
      core_wait(4);
      if (write) begin
        expected = done ? 32'h5A00_0000 + trial : 32'h0;
        expect_reg(ICOUNT, expected, $sformatf("ICOUNT after a write with done %0d", done));
      end else begin
        check(!done || value === 32'h3, $sformatf("read done across reset returned %h", value));
      end
      expect_reg(CTRL, 32'h3, "CTRL after a core reset pulse");
    end
    $display("core reset: %0d accesses done, %0d not done", done_count, not_done_count);
    check(done_count != 0 && not_done_count != 0, "pulses did not straddle the crossing");

    // Sweep pulses across a write that sets CTRL.enable under two queued ops. Once op_ready
    // has risen before the reset, the head op has issued, so the write was performed and its
    // reply must be done.
    $display("core reset: pulses across a write of CTRL.enable with a full op queue");
    issued_count = 0;
    not_done_count = 0;
    for (int trial = 0; trial < 32; trial++) begin
      bit issued;
      int start_cycle;
      reg_write(CTRL, 32'h0);
      void'(push_op(op_word(0, 0, 0, 0, 0, 1'b0)));
      void'(push_op(op_word(1, 1, 1, 1, 1, 1'b1)));
      wait_ports();
      core_wait(3);
      check(op_ready_seen === 1'b0, "op_ready high with two ops queued and enable clear");
      start_cycle = core_cycle;
      request = access_packet(1'b1, CTRL, 32'h1, 4'b0011, 1'b1);
      bytes_before = ring_bytes_in;
      push_packet(request);
      while (ring_bytes_in - bytes_before < 6)
        @(posedge ring_clk);
      core_wait(trial);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_wait(2);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      receive_packet(reply, "write of CTRL.enable across a core reset pulse");
      check_reply(request, reply, done, value);
      issued = op_ready_cycle_at_reset > start_cycle;
      if (issued)
        issued_count++;
      if (!done)
        not_done_count++;
      check(done || !issued,
            $sformatf("write of CTRL.enable issued an op before the core reset, reply %h", reply));
      core_wait(4);
      reg_read(CTRL, value);
      check(value === 32'h3 || (value === 32'h1 && done && !issued),
            $sformatf("CTRL %h after a write with done %0d across a core reset", value, done));
    end
    $display("core reset: %0d ops issued before the reset, %0d writes not done", issued_count,
             not_done_count);
    check(issued_count != 0 && not_done_count != 0, "pulses did not straddle the write");
    icount_expect = 0;
    reg_write(ICOUNT, 32'h0);
    settle("core reset pulses");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ring reset alone

  task automatic test_ring_reset();
    logic [31:0] value;
    packet_t request;
    packet_t reply;
    int bytes_before;
    int release_cycle;

    $display("ring reset: loading tiles and starting ops");
    load_everything(0);
    settle("ring reset load");
    reg_write(CTRL, 32'h1);
    void'(push_op(op_word(0, 0, 0, 0, 0, 1'b0)));
    void'(push_op(op_word(1, 1, 1, 1, 1, 1'b0)));
    void'(push_op(op_word(0, 1, 0, 0, 0, 1'b0)));

    // reset with three bytes of a write to CTRL received
    $display("ring reset: reset after three bytes of a write to CTRL");
    request = access_packet(1'b1, CTRL, 32'h0, 4'b0000, 1'b0);
    bytes_before = ring_bytes_in;
    for (int i = 0; i < 3; i++)
      push_ring_byte(i == 0, request[i]);
    while (ring_bytes_in - bytes_before < 3)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(5);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #0.002;
    release_cycle = ring_cycle;

    // offer a packet in the first cycle after the reset
    $display("ring reset: read of CTRL offered in the first cycle after the reset");
    @(posedge ring_clk);
    @(posedge ring_clk);
    bytes_before = ring_bytes_in;
    push_packet(access_packet(1'b0, CTRL, 32'h0, 4'b0011, 1'b0));
    while (ring_bytes_in == bytes_before && ring_cycle < release_cycle + 20)
      @(posedge ring_clk);
    check(ring_cycle == release_cycle + 3,
          $sformatf("first byte after ring reset taken at sample %0d, expected %0d", ring_cycle,
                    release_cycle + 3));
    receive_packet(reply, "read right after ring reset");
    check(reply[1][6] === 1'b1 && {reply[5], reply[4], reply[3], reply[2]} === 32'h1,
          $sformatf("read of CTRL right after ring reset gave %h", reply));

    // reset with a reply half sent
    $display("ring reset: reset while a reply is half sent");
    ring_ready_pct = 100;
    push_packet(access_packet(1'b0, ICOUNT, 32'h0, 4'b0000, 1'b0));
    while (ring_partial_count < 2)
      @(posedge ring_clk);
    ring_ready_pct = 0;
    ring_wait(3);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_ready_pct = 100;
    ring_wait(3);
    check(ring_packets.size() == 0, "packet left the node across a ring reset");

    // drop stray bytes after the reset
    $display("ring reset: stray bytes, then a packet");
    for (int i = 0; i < 5; i++)
      push_ring_byte(1'b0, 8'h00);
    expect_reg(CTRL, 32'h1, "CTRL after stray bytes");

    // reset while an access crosses
    $display("ring reset: reset while a write of ICOUNT crosses");
    wait_ports();
    wait_rows();
    settle("before a crossing ring reset");
    reg_write(ICOUNT, 32'h0000_1000);
    bytes_before = ring_bytes_in;
    push_packet(access_packet(1'b1, ICOUNT, 32'h0000_2000, 4'b0000, 1'b0));
    while (ring_bytes_in - bytes_before < 6)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(3);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(2);
    reg_read(ICOUNT, value);
    check(value === 32'h1000 || value === 32'h2000,
          $sformatf("ICOUNT %h after a write cut by ring reset", value));
    icount_expect = value;

    // check that the core kept working
    $display("ring reset: core results and registers");
    send_op(op_word(1, 0, 1, 1, 0, 1'b0));
    read_c(0);
    read_c(1);
    settle("ring reset");
    expect_reg(CTRL, 32'h1, "CTRL kept over ring resets");
    reg_write(CTRL, 32'h3);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Transfers at reset edges

  // offer one transfer on each core port, return their ids
  task automatic offer_core(output int ids [3]);
    tile_t tile;
    tile = random_pairs(0);
    ids[0] = push_tw(0, 0, 6, tile[6]);
    ids[1] = push_cr(1, 9);
    ids[2] = push_op(op_word(0, 0, 0, 0, 1, 1'b0));
  endtask

  task automatic check_core_accepts(input int ids [3], input int release_cycle, input string what);
    for (int i = 0; i < 3; i++) begin
      wait_accepted(ids[i], what);
      check(accept_cycle.exists(ids[i]) && accept_cycle[ids[i]] == release_cycle + 3,
            $sformatf("%s: transfer %0d accepted at sample %0d, expected %0d", what, i,
                      accept_cycle.exists(ids[i]) ? accept_cycle[ids[i]] : -1,
                      release_cycle + 3));
    end
  endtask

  task automatic test_reset_edges();
    int ids [3];
    int release_cycle;
    int accepted_before;
    packet_t request;
    packet_t reply;
    bit done;
    logic [31:0] value;

    $display("reset edges: loading every tile");
    load_everything(0);
    settle("reset edges load");

    // hold core transfers from the first edge of a core reset
    $display("reset edges: core transfers offered at the first edge of a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    accepted_before = op_accepts + tw_accepts + cr_accepts;
    offer_core(ids);
    core_wait(12);
    check(op_accepts + tw_accepts + cr_accepts == accepted_before,
          "core transfer accepted during core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #0.002;
    release_cycle = core_cycle;
    check_core_accepts(ids, release_cycle, "held through core reset");
    read_c(1);
    wait_rows();
    settle("transfers held through core reset");

    // offer core transfers in the first cycle after a core reset
    $display("reset edges: core transfers offered in the first cycle after a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #0.002;
    release_cycle = core_cycle;
    @(posedge core_clk);
    @(posedge core_clk);
    offer_core(ids);
    check_core_accepts(ids, release_cycle, "offered right after core reset");
    read_c(1);
    wait_rows();
    settle("transfers after core reset");

    // hold a ring packet from the first edge of a ring reset
    $display("reset edges: ring packet offered at the first edge of a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    accepted_before = ring_bytes_in;
    request = access_packet(1'b0, CTRL, 32'h0, 4'b1100, 1'b0);
    push_packet(request);
    ring_wait(6);
    check(ring_bytes_in == accepted_before, "ring byte accepted during ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #0.002;
    release_cycle = ring_cycle;
    while (ring_bytes_in == accepted_before && ring_cycle < release_cycle + 20)
      @(posedge ring_clk);
    check(ring_cycle == release_cycle + 3,
          $sformatf("first ring byte after reset taken at sample %0d, expected %0d", ring_cycle,
                    release_cycle + 3));
    receive_packet(reply, "read held through ring reset");
    check_reply(request, reply, done, value);
    check(done && value === 32'h3, $sformatf("read held through ring reset gave %h", reply));
    check(ring_packets.size() == 0, "extra packet after ring reset");

    // offer a ring packet in the first cycle after a ring reset
    $display("reset edges: ring packet offered in the first cycle after a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(5);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #0.002;
    release_cycle = ring_cycle;
    @(posedge ring_clk);
    @(posedge ring_clk);
    accepted_before = ring_bytes_in;
    request = access_packet(1'b1, ICOUNT, 32'h0000_0077, 4'b0011, 1'b1);
    push_packet(request);
    while (ring_bytes_in == accepted_before && ring_cycle < release_cycle + 20)
      @(posedge ring_clk);
    check(ring_cycle == release_cycle + 3,
          $sformatf("first ring byte after reset taken at sample %0d, expected %0d", ring_cycle,
                    release_cycle + 3));
    receive_packet(reply, "write right after ring reset");
    check_reply(request, reply, done, value);
    check(done, "write right after ring reset not done");
    icount_expect = 32'h77;

    // assert both resets, as at power-up
    $display("reset edges: both resets, transfers in the first cycle after them");
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_wait(30);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        #0.002;
        release_cycle = core_cycle;
        @(posedge core_clk);
        @(posedge core_clk);
        offer_core(ids);
        check_core_accepts(ids, release_cycle, "offered right after both resets");
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_wait(8);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    for (int bank = 0; bank < 2; bank++) begin
      a_known[bank] = '0;
      c_known[bank] = '0;
      b_known[bank][0] = '0;
      b_known[bank][1] = '0;
    end
    expect_reg(CTRL, 32'h3, "CTRL after both resets");
    wait_rows();
    settle("both resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ring access and forwarding

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] patterns [$];
    bit done;
    packet_t request;
    packet_t reply;
    packet_t sent [$];
    int bytes_before;

    $display("ring: reset values");
    expect_reg(CTRL, 32'h3, "CTRL at reset");
    expect_reg(STATUS, 32'h0, "STATUS at reset");
    expect_reg(ICOUNT, 32'h0, "ICOUNT at reset");
    expect_reg(NO_REGISTER, 32'h0, "address 3 at reset");

    $display("ring: CTRL writes");
    patterns = '{32'h0, 32'h1, 32'h2, 32'hFFFF_FFFC, 32'hFFFF_FFFF, 32'h5A5A_5A59};
    foreach (patterns[i]) begin
      pattern = patterns[i];
      reg_write(CTRL, pattern);
      expect_reg(CTRL, pattern & 32'h3, "CTRL after write");
    end
    reg_write(CTRL, 32'h3);

    $display("ring: ICOUNT writes");
    patterns = '{32'hDEAD_BEEF, 32'h0102_0304, 32'hFFFF_FFFF, 32'h0};
    foreach (patterns[i]) begin
      pattern = patterns[i];
      reg_write(ICOUNT, pattern);
      expect_reg(ICOUNT, pattern, "ICOUNT after write");
    end

    $display("ring: address 3 ignores writes");
    reg_write(NO_REGISTER, 32'hFFFF_FFFF);
    expect_reg(NO_REGISTER, 32'h0, "address 3 after write");
    expect_reg(CTRL, 32'h3, "CTRL after write to address 3");
    expect_reg(ICOUNT, 32'h0, "ICOUNT after write to address 3");
    expect_reg(STATUS, 32'h0, "STATUS after write to address 3");

    $display("ring: STATUS invalid flag set by an op, cleared by writing 1");
    reg_write(STATUS, 32'h3);
    expect_reg(STATUS, 32'h0, "STATUS after writing 1s to clear flags");
    load_a(0, filled(32'h3C00_7C00));
    load_b(1, 0, filled(32'h3C00_0000));
    load_c(1, filled(32'h3F80_0000));
    send_op(op_word(0, 0, 1, 0, 1, 1'b0));
    read_c(1);
    settle("invalid op");
    check(status_expect == 2'b01, "bench model missed the invalid flag");
    expect_reg(STATUS, 32'h1, "STATUS after Inf times zero");
    reg_write(STATUS, 32'h0);
    expect_reg(STATUS, 32'h1, "STATUS after writing 0");
    reg_write(STATUS, 32'h2);
    expect_reg(STATUS, 32'h1, "STATUS after writing 1 to overflow");
    reg_write(STATUS, 32'hFFFF_FFFD);
    expect_reg(STATUS, 32'h0, "STATUS after writing 1 to invalid");

    $display("ring: command bits kept, done cleared then set");
    ring_access(1'b0, ICOUNT, 32'hFFFF_FFFF, done, value, 4'b1010, 1'b1);
    check(done && value === icount_expect, $sformatf("read of ICOUNT gave %h", value));
    ring_access(1'b1, NO_REGISTER, 32'h1357_9BDF, done, value, 4'b0101, 1'b1);
    check(done, "write to address 3 not done");

    $display("ring: forwarding");
    patterns = '{32'h01, 32'h02, 32'h80, 32'hFF, 32'h41};
    foreach (patterns[i]) begin
      request = {8'($urandom()), 8'($urandom()), 8'($urandom()), 8'($urandom()),
                 8'($urandom()), 8'h00};
      request[0] = patterns[i][7:0];
      request[1][1:0] = 2'd0;
      request[1][7] = 1'b1;
      ring_gap = 70;
      push_packet(request);
      receive_packet(reply, "forwarded packet");
      check(reply === {request[5:1], 8'(request[0] - 8'd1)},
            $sformatf("packet %h forwarded as %h", request, reply));
      check(ring_out_start_cycle > ring_in_last_cycle,
            "node sent a packet on before it had received the whole packet");
    end
    ring_gap = 0;
    expect_reg(CTRL, 32'h3, "CTRL after forwarded writes");

    $display("ring: a start inside a packet drops it");
    request = access_packet(1'b1, CTRL, 32'h0, 4'b0000, 1'b0);
    for (int i = 0; i < 3; i++)
      push_ring_byte(i == 0, request[i]);
    expect_reg(CTRL, 32'h3, "CTRL after a cut write");
    request = {8'h11, 8'h22, 8'h33, 8'h44, 8'h85, 8'h02};
    for (int i = 0; i < 5; i++)
      push_ring_byte(i == 0, request[i]);
    expect_reg(CTRL, 32'h3, "CTRL after a cut forwarded packet");
    check(ring_packets.size() == 0, "cut packet sent on");

    $display("ring: stray bytes dropped");
    for (int i = 0; i < 7; i++)
      push_ring_byte(1'b0, 8'h00);
    expect_reg(CTRL, 32'h3, "CTRL after stray bytes");
    check(ring_packets.size() == 0, "stray bytes sent on");

    $display("ring: back-pressure on ring_out_ready");
    ring_ready_pct = 0;
    bytes_before = ring_bytes_in;
    sent.delete();
    for (int n = 0; n < 5; n++) begin
      if (n % 2 == 0)
        request = access_packet(1'b0, n % 4 == 0 ? CTRL : ICOUNT, 32'h0, 4'(n), 1'b0);
      else
        request = {8'($urandom()), 8'($urandom()), 8'($urandom()), 8'($urandom()),
                   8'($urandom() | 1), 8'(n + 1)};
      sent.push_back(request);
      push_packet(request);
    end
    ring_wait(200);
    check(ring_in_ready_seen === 1'b0, "ring_in_ready high with the ring stalled");
    check(ring_bytes_in - bytes_before <= 12,
          $sformatf("node took %0d bytes with ring_out_ready low", ring_bytes_in - bytes_before));
    ring_ready_pct = 40;
    foreach (sent[n]) begin
      receive_packet(reply, "packet after back-pressure");
      if (sent[n][0] == 8'h00) begin
        check_reply(sent[n], reply, done, value);
        check(done && value === (sent[n][1][1:0] == CTRL ? 32'h3 : icount_expect),
              $sformatf("read under back-pressure gave %h", reply));
      end else begin
        check(reply === {sent[n][5:1], 8'(sent[n][0] - 8'd1)},
              $sformatf("packet %h forwarded as %h", sent[n], reply));
      end
    end

    $display("ring: random throttling");
    ring_gap = 40;
    ring_ready_pct = 60;
    for (int n = 0; n < 12; n++) begin
      pattern = $urandom();
      reg_write(ICOUNT, pattern);
      expect_reg(ICOUNT, pattern, "ICOUNT under throttling");
    end
    ring_gap = 0;
    ring_ready_pct = 100;
    reg_write(ICOUNT, 32'h0);
    check(ring_packets.size() == 0, "extra packets on the ring");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ring accesses against the events of their core cycle

  // Every trial waits for the clocks to realign, so the run fails if that takes longer than this.
  localparam longint LONGEST_PHASE_PS = 4_000_000;
  localparam int FIRST_D = 2;
  localparam logic [31:0] COUNT_START = 32'h0000_1000;

  // real op on A0 and B0 slot 0, from zero into C1
  localparam logic [31:0] EVENT_OP = 32'h0000_0060;

  longint core_period_ps;
  longint phase_ps;
  int ring_arrival [int];

  // Go through a real variable, because Verilator rounds $realtime to whole nanoseconds inside
  // a cast.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint common_multiple(input longint a, input longint b);
    longint x;
    longint y;
    longint rest;
    x = a;
    y = b;
    while (y != 0) begin
      rest = x % y;
      x = y;
      y = rest;
    end
    return a / x * b;
  endfunction

  // A trial starts a quarter core period after a rising edge, at a time where both clocks
  // stand at the same phase as in every other trial.
  task automatic wait_trial_start();
    longint start_ps;
    start_ps = core_period_ps / 2 + core_period_ps / 4;
    start_ps += ((now_ps() - start_ps) / phase_ps + 1) * phase_ps;
    #((start_ps - now_ps()) / 1000.0);
    check(now_ps() == start_ps, $sformatf("trial started at %0d ps, not %0d ps", now_ps(),
                                          start_ps));
  endtask

  // Offer the op at the d-th core edge and the access at the k-th ring edge after the start,
  // then return the reply and the register once the op has retired.
  task automatic event_trial(input int address, input bit write, input logic [31:0] data,
                             input int k, input int d, output logic [31:0] reply_value,
                             output logic [31:0] final_value);
    packet_t request;
    packet_t reply;
    bit done;
    int op_id;
    int start_cycle;
    int start_ring_cycle;
    int arrival;

    wait_trial_start();
    start_cycle = core_cycle;
    start_ring_cycle = ring_cycle;
    request = access_packet(write, address, data, 4'b0000, 1'b0);
    fork
      begin
        repeat (d - 1) @(posedge core_clk);
        op_id = push_op(EVENT_OP);
      end
      begin
        repeat (k) @(posedge ring_clk);
        push_packet(request);
      end
    join
    receive_packet(reply, "event trial access");
    check_reply(request, reply, done, reply_value);
    check(done, $sformatf("event trial access at K %0d, d %0d not done", k, d));

    // check that the trial ran as timed
    wait_accepted(op_id, "event trial op");
    check(accept_cycle[op_id] == start_cycle + d,
          $sformatf("event trial op accepted at edge %0d, offered at edge %0d",
                    accept_cycle[op_id] - start_cycle, d));
    arrival = ring_in_last_cycle - start_ring_cycle;
    if (!ring_arrival.exists(k))
      ring_arrival[k] = arrival;
    check(arrival == ring_arrival[k],
          $sformatf("packet at K %0d arrived at ring edge %0d, before at %0d", k, arrival,
                    ring_arrival[k]));

    // wait for the retire through the op's C bank, which also checks the invalid element
    void'(push_cr(EVENT_OP[5], 15));
    wait_rows();
    reg_read(address, final_value);
  endtask

  // Read STATUS or ICOUNT in a trial and tell whether the event came before the access
  task automatic event_read(input int address, input int k, input int d, output bit event_first,
                            output logic [31:0] reply_value, output logic [31:0] final_value);
    logic [31:0] count;
    if (address == STATUS)
      reg_write(STATUS, 32'h1);
    count = icount_expect;
    event_trial(address, 1'b0, 32'h0, k, d, reply_value, final_value);
    if (address == STATUS) begin
      event_first = reply_value[0];
      check(reply_value[31:1] == '0, $sformatf("STATUS read %h in a trial", reply_value));
      check(final_value === 32'h1, $sformatf("STATUS %h after an event trial", final_value));
    end else begin
      event_first = reply_value === count + 1;
      check(reply_value === count || event_first,
            $sformatf("ICOUNT read %h in a trial, expected %h or %h", reply_value, count,
                      count + 1));
      check(final_value === count + 1,
            $sformatf("ICOUNT %h after an event trial, expected %h", final_value, count + 1));
    end
    if (address == ICOUNT)
      icount_expect = final_value;
  endtask

  task automatic search_read(input int address, input string name, input int k,
                             output bit event_first);
    logic [31:0] reply_value;
    logic [31:0] final_value;
    string order;
    event_read(address, k, FIRST_D, event_first, reply_value, final_value);
    order = "not before";
    if (event_first)
      order = "before";
    $display("ring events: %s search, K %0d d %0d  read %h (%s)", name, k, FIRST_D, reply_value,
             order);
  endtask

  // Find the smallest K at which the read at FIRST_D sees the event before the access
  task automatic find_offset(input int address, input string name, output int k);
    int k_low;
    int k_high;
    int k_middle;
    bit event_first;

    // bracket K between an access at once and one three instruction lengths later
    k_low = 0;
    k_high = int'((3 * INSTRUCTION_CYCLES * core_period_ps) / RING_PERIOD_PS);
    k = -1;
    search_read(address, name, k_low, event_first);
    if (event_first) begin
      fail($sformatf("%s event before an access at K %0d", name, k_low));
      return;
    end
    search_read(address, name, k_high, event_first);
    if (!event_first) begin
      fail($sformatf("%s event not before an access at K %0d", name, k_high));
      return;
    end

    // halve the interval with read trials
    while (k_high - k_low > 1) begin
      k_middle = (k_low + k_high) / 2;
      search_read(address, name, k_middle, event_first);
      if (event_first)
        k_high = k_middle;
      else
        k_low = k_middle;
    end
    k = k_high;
  endtask

  // Pair a read and a write trial at each d and find the d where event and access share a cycle
  task automatic sweep_events(input int address, input string name, input int k);
    int last_d;
    int coincident_d;
    int changes;
    bit event_first;
    bit previous_first;
    bit start_first;
    logic [31:0] read_value;
    logic [31:0] reply_value;
    logic [31:0] final_value;
    logic [31:0] written;
    logic [31:0] expected;
    string order;

    last_d = FIRST_D + int'((RING_PERIOD_PS + core_period_ps - 1) / core_period_ps) + 1;
    coincident_d = -1;
    changes = 0;
    previous_first = 1'b0;
    start_first = 1'b0;
    $display("ring events: %s sweep at K %0d, d %0d to %0d", name, k, FIRST_D - 1, last_d);
    for (int d = FIRST_D - 1; d <= last_d; d++) begin
      event_read(address, k, d, event_first, read_value, final_value);
      if (d == FIRST_D - 1) begin
        start_first = event_first;
      end else if (event_first != previous_first) begin
        changes++;
        if (!event_first && coincident_d < 0)
          coincident_d = d;
      end
      order = event_first ? "before" : (d == coincident_d ? "same cycle" : "after");

      // repeat the trial with a write
      if (address == STATUS) begin
        written = 32'h1;
        expected = event_first ? 32'h0 : 32'h1;
      end else begin
        written = 32'h7000_0000 + 32'(d) * 32'h100;
        expected = (order == "after") ? written + 1 : written;
      end
      event_trial(address, 1'b1, written, k, d, reply_value, final_value);
      $display("ring events: %s d %0d  read %h (%s)  write %h  final %h  expected %h", name, d,
               read_value, order, written, final_value, expected);
      check(final_value === expected,
            $sformatf("%s %h after a write at d %0d (event %s), expected %h", name,
                      final_value, d, order, expected));
      if (address == STATUS)
        status_expect = final_value[1:0];
      else
        icount_expect = final_value;
      previous_first = event_first;
    end

    // check one change from before to not before
    check(start_first && changes == 1 && !previous_first,
          $sformatf("%s reads did not change once from before to not before over d %0d to %0d",
                    name, FIRST_D - 1, last_d));
    if (coincident_d >= 0)
      $display("ring events: %s event and access share a core cycle at K %0d, d %0d", name, k,
               coincident_d);
  endtask

  task automatic test_ring_events();
    tile_t a_tile;
    tile_t b_tile;
    int k;

    core_period_ps = 2 * longint'(period_ns * 500.0);
    phase_ps = common_multiple(core_period_ps, RING_PERIOD_PS);
    $display("ring events: core_clk %0d ps, ring_clk %0d ps, in phase every %0d ps",
             core_period_ps, RING_PERIOD_PS, phase_ps);
    if (phase_ps > LONGEST_PHASE_PS) begin
      fail($sformatf("clocks realign every %0d ps, over the %0d ps that the trials allow",
                     phase_ps, LONGEST_PHASE_PS));
      return;
    end

    // Raise invalid in element (15, 15) alone, which is in the last column group computed.
    a_tile = filled(32'h3800_3C00);
    a_tile[15][31:0] = 32'h3800_7C00;
    b_tile = filled(32'h3C00_3C00);
    b_tile[0][32*15 +: 32] = 32'h3C00_0000;
    load_a(EVENT_OP[2], a_tile);
    load_b(EVENT_OP[3], EVENT_OP[4], b_tile);
    reg_write(ICOUNT, COUNT_START);
    settle("ring events load");

    $display("ring events: ICOUNT against the retire");
    find_offset(ICOUNT, "ICOUNT", k);
    if (k >= 0)
      sweep_events(ICOUNT, "ICOUNT", k);
    $display("ring events: STATUS.invalid against its flag event");
    find_offset(STATUS, "STATUS", k);
    if (k >= 0)
      sweep_events(STATUS, "STATUS", k);
    settle("ring events");
  endtask

  // ---------------------------------------------------------------------------------------------
  // STATUS.dropped

  function automatic logic [31:0] reserved_word(input int opcode);
    return {25'($urandom()), 5'($urandom()), 2'(opcode)};
  endfunction

  // Send one reserved op into an empty queue and let it leave the head
  task automatic drop_one(input logic [31:0] word);
    int id;
    drain_others(0);
    id = push_op(word);
    wait_accepted(id, op_name(word));
    core_wait(8);
  endtask

  // Offer a reserved op at the d-th core edge and a STATUS access at the k-th ring edge after
  // the start, then return the reply and STATUS once the op has left the queue. A write
  // clears bit 2.
  task automatic drop_trial(input bit write, input int k, input int d,
                            output logic [31:0] reply_value, output logic [31:0] final_value);
    packet_t request;
    packet_t reply;
    bit done;
    int op_id;
    int start_cycle;
    int start_ring_cycle;
    int arrival;
    logic [31:0] word;

    word = reserved_word(2 + d % 2);
    wait_trial_start();
    start_cycle = core_cycle;
    start_ring_cycle = ring_cycle;
    request = access_packet(write, STATUS, write ? 32'h4 : 32'h0, 4'b0000, 1'b0);
    fork
      begin
        repeat (d - 1) @(posedge core_clk);
        op_id = push_op(word);
      end
      begin
        repeat (k) @(posedge ring_clk);
        push_packet(request);
      end
    join
    receive_packet(reply, "drop trial access");
    check_reply(request, reply, done, reply_value);
    check(done, $sformatf("drop trial access at K %0d, d %0d not done", k, d));

    // check that the trial ran as timed
    wait_accepted(op_id, "drop trial op");
    check(accept_cycle[op_id] == start_cycle + d,
          $sformatf("drop trial op accepted at edge %0d, offered at edge %0d",
                    accept_cycle[op_id] - start_cycle, d));
    arrival = ring_in_last_cycle - start_ring_cycle;
    if (!ring_arrival.exists(k))
      ring_arrival[k] = arrival;
    check(arrival == ring_arrival[k],
          $sformatf("packet at K %0d arrived at ring edge %0d, before at %0d", k, arrival,
                    ring_arrival[k]));
    reg_read(STATUS, final_value);
    check(final_value[31:3] == '0 && final_value[1:0] == '0,
          $sformatf("STATUS %h after a drop trial", final_value));
    dropped_expect.value = final_value[2];
  endtask

  // Read STATUS from a clear flag and tell whether the drop came before the access
  task automatic drop_read(input int k, input int d, output bit drop_first);
    logic [31:0] reply_value;
    logic [31:0] final_value;
    reg_write(STATUS, 32'h4);
    drop_trial(1'b0, k, d, reply_value, final_value);
    drop_first = reply_value[2];
    check(reply_value[31:3] == '0 && reply_value[1:0] == '0,
          $sformatf("STATUS read %h in a drop trial", reply_value));
    check(final_value === 32'h4, $sformatf("STATUS %h after a drop trial, expected 4",
                                           final_value));
  endtask

  // Predict STATUS.dropped after a clearing write from a set flag, for a drop before the write,
  // in its cycle (0) or after it
  function automatic bit predict_clear(input int order);
    dropped_flag_t flag;
    flag = new();
    flag.value = 1'b1;
    if (order < 0) begin
      void'(flag.cycle(1'b1, 1'b0));
      void'(flag.cycle(1'b0, 1'b1));
    end else if (order == 0) begin
      void'(flag.cycle(1'b1, 1'b1));
    end else begin
      void'(flag.cycle(1'b0, 1'b1));
      void'(flag.cycle(1'b1, 1'b0));
    end
    return flag.value;
  endfunction

  // Find the first d at which a read at K 0 no longer sees the drop, then sweep reads and
  // clearing writes across it. The drop moves one core cycle with each step of d, so that d is
  // the trial in which the drop and the access share a cycle.
  task automatic sweep_drops();
    int d_low;
    int d_high;
    int d_middle;
    int coincident_d;
    int changes;
    int order;
    bit drop_first;
    bit previous_first;
    bit expected;
    logic [31:0] reply_value;
    logic [31:0] final_value;
    longint reads_before;
    longint clears_before;
    string names [3];

    names = '{"before the access", "in the access cycle", "after the access"};
    d_low = 1;
    d_high = int'((20 * RING_PERIOD_PS) / core_period_ps);
    drop_read(0, d_low, drop_first);
    if (!drop_first) begin
      fail($sformatf("drop at d %0d not before the access at K 0", d_low));
      return;
    end
    drop_read(0, d_high, drop_first);
    if (drop_first) begin
      fail($sformatf("drop at d %0d before the access at K 0", d_high));
      return;
    end
    while (d_high - d_low > 1) begin
      d_middle = (d_low + d_high) / 2;
      drop_read(0, d_middle, drop_first);
      $display("dropped: search, d %0d  drop %s", d_middle, drop_first ? "before" : "not before");
      if (drop_first)
        d_low = d_middle;
      else
        d_high = d_middle;
    end

    // pair a read and a clearing write at each d
    if (drop_probe_on()) begin
      reads_before = drop_counts["read"];
      clears_before = drop_counts["clear"];
    end
    coincident_d = -1;
    changes = 0;
    previous_first = 1'b1;
    $display("dropped: sweep at K 0, d %0d to %0d", d_high - 2, d_high + 2);
    for (int d = d_high - 2; d <= d_high + 2; d++) begin
      drop_read(0, d, drop_first);
      if (drop_first != previous_first) begin
        changes++;
        if (!drop_first && coincident_d < 0)
          coincident_d = d;
      end
      order = drop_first ? -1 : (d == coincident_d ? 0 : 1);
      expected = predict_clear(order);
      drop_trial(1'b1, 0, d, reply_value, final_value);
      $display("dropped: d %0d  drop %s  STATUS after the clearing write %h", d,
               names[order + 1], final_value);
      check(final_value[2] === expected,
            $sformatf("STATUS %h after a clearing write at d %0d (drop %s), expected bit 2 %0d",
                      final_value, d, names[order + 1], expected));
      previous_first = drop_first;
    end
    check(changes == 1 && coincident_d == d_high,
          $sformatf("drop reads did not change once, at d %0d, over d %0d to %0d", d_high,
                    d_high - 2, d_high + 2));
    if (coincident_d >= 0)
      $display("dropped: drop and access share a core cycle at K 0, d %0d", coincident_d);

    // confirm the same-cycle trials inside the design
    if (drop_probe_on()) begin
      $display("dropped: probe saw %0d reads and %0d clearing writes in a drop cycle",
               drop_counts["read"] - reads_before, drop_counts["clear"] - clears_before);
      check(drop_counts["read"] - reads_before == 1 && drop_counts["clear"] - clears_before == 1,
            "probe did not see exactly one read and one clearing write in a drop cycle");
    end
  endtask

  task automatic test_dropped();
    int ids [12];
    int icount_before;
    int stretches_before;
    longint drops_before;
    logic [31:0] word;

    core_period_ps = 2 * longint'(period_ns * 500.0);
    phase_ps = common_multiple(core_period_ps, RING_PERIOD_PS);
    if (phase_ps > LONGEST_PHASE_PS) begin
      fail($sformatf("clocks realign every %0d ps, over the %0d ps that the trials allow",
                     phase_ps, LONGEST_PHASE_PS));
      return;
    end

    $display("dropped: clearing STATUS, loading tiles, A1 full of sNaN and Inf");
    reg_write(STATUS, 32'h7);
    expect_reg(STATUS, 32'h0, "STATUS cleared");
    load_a(0, random_pairs(0));
    load_a(1, filled(32'h7D00_7C01));
    load_b(0, 0, random_pairs(0));
    load_b(0, 1, random_pairs(0));
    load_b(1, 0, filled(32'h0000_0000));
    load_b(1, 1, random_pairs(0));
    load_c(0, random_c(0));
    load_c(1, random_c(3));
    settle("dropped load");

    // drop one op of each reserved opcode, naming the sNaN tile
    for (int opcode = 2; opcode < 4; opcode++) begin
      word = reserved_word(opcode) | 32'h0000_0004;
      $display("dropped: one %s, opcode %0d", op_name(word), opcode);
      icount_before = icount_expect;
      drop_one(word);
      expect_reg(STATUS, 32'h4, $sformatf("STATUS after a drop of opcode %0d", opcode));
      expect_reg(ICOUNT, icount_before, $sformatf("ICOUNT after a drop of opcode %0d", opcode));
      read_c(0);
      read_c(1);
      wait_rows();
      if (opcode == 2) begin
        $display("dropped: writes that leave bit 2");
        reg_write(STATUS, 32'h0);
        expect_reg(STATUS, 32'h4, "STATUS after writing 0");
        reg_write(STATUS, 32'h3);
        expect_reg(STATUS, 32'h4, "STATUS after writing 1 to invalid and overflow");
        reg_write(STATUS, 32'hFFFF_FFFB);
        expect_reg(STATUS, 32'h4, "STATUS after writing 1 to every bit but 2");
      end
      reg_write(STATUS, 32'h4);
      expect_reg(STATUS, 32'h0, $sformatf("STATUS after writing 1 to bit 2, opcode %0d", opcode));
    end

    // raise invalid beside the drop, then clear the flags one at a time
    $display("dropped: an op that raises invalid, then a reserved op");
    send_op(op_word(0, 1, 1, 0, 1, 1'b1));
    drop_one(reserved_word(3));
    settle("invalid and dropped");
    check(status_expect == 2'b01 && dropped_expect.value, "bench model missed invalid or dropped");
    reg_write(STATUS, 32'h1);
    expect_reg(STATUS, 32'h4, "STATUS after clearing invalid beside dropped");
    reg_write(STATUS, 32'h4);
    expect_reg(STATUS, 32'h0, "STATUS after clearing dropped");

    // hold reserved ops at the head with CTRL.enable clear, two in the queue and one offered
    $display("dropped: three reserved ops offered with CTRL.enable clear");
    reg_write(CTRL, 32'h2);
    icount_before = icount_expect;
    for (int n = 0; n < 3; n++)
      ids[n] = push_op(reserved_word(2 + n % 2));
    core_wait(60);
    check(accept_cycle.exists(ids[0]) && accept_cycle.exists(ids[1]),
          "op queue did not take two reserved ops");
    check(!accept_cycle.exists(ids[2]), "reserved op left the head with enable clear");
    expect_reg(STATUS, 32'h0, "STATUS with reserved ops waiting at the head");
    core_wait(200);
    expect_reg(STATUS, 32'h0, "STATUS 200 cycles later with enable clear");
    check(!accept_cycle.exists(ids[2]), "reserved op left the head with enable clear");
    $display("dropped: CTRL.enable set, the queued reserved ops leave");
    reg_write(CTRL, 32'h3);
    wait_accepted(ids[2], "third reserved op after enable set");
    core_wait(8);
    expect_reg(STATUS, 32'h4, "STATUS after enable set");
    expect_reg(ICOUNT, icount_before, "ICOUNT after the held reserved ops");
    reg_write(STATUS, 32'h4);

    // a reserved op at the head and a real op behind it, with enable clear
    $display("dropped: reserved op ahead of a real op with CTRL.enable clear");
    reg_write(CTRL, 32'h2);
    ids[0] = push_op(reserved_word(2));
    ids[1] = push_op(op_word(1, 0, 0, 1, 0, 1'b0));
    wait_accepted(ids[1], "real op behind a held reserved op");
    core_wait(20);
    expect_reg(STATUS, 32'h0, "STATUS with a reserved op held ahead of a real op");
    reg_write(CTRL, 32'h3);
    read_c(0);
    settle("reserved op ahead of a real op");
    reg_write(STATUS, 32'h4);

    // A reserved op behind a real op that waits for the reads of the op before it reaches the
    // head only when that op issues.
    $display("dropped: reserved op behind a real op that waits for the feeder");
    send_op(op_word(0, 0, 0, 0, 0, 1'b1));
    send_op(op_word(1, 0, 0, 0, 1, 1'b0));
    ids[0] = push_op(reserved_word(3));
    wait_accepted(ids[0], "reserved op behind a waiting real op");
    expect_reg(STATUS, 32'h0, "STATUS with a reserved op behind a waiting real op");
    read_c(0);
    read_c(1);
    settle("reserved op behind a waiting real op");

    // keep the flag over a ring reset, clear it with a core reset
    $display("dropped: ring reset keeps the flag");
    check(dropped_expect.value, "bench model lost the flag");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(5);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(4);
    expect_reg(STATUS, 32'h4, "STATUS after a ring reset");
    $display("dropped: core reset clears the flag");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_wait(4);
    expect_reg(STATUS, 32'h0, "STATUS after a core reset");
    expect_reg(CTRL, 32'h3, "CTRL after a core reset");
    $display("dropped: core reset discards a reserved op held at the head");
    reg_write(CTRL, 32'h2);
    ids[0] = push_op(reserved_word(2));
    wait_accepted(ids[0], "reserved op before a core reset");
    core_wait(8);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_wait(40);
    expect_reg(STATUS, 32'h0, "STATUS after a core reset with a reserved op held");
    expect_reg(CTRL, 32'h3, "CTRL after a core reset with a reserved op held");

    // sweep the drop across a read and a clearing write
    $display("dropped: drops swept across STATUS reads and clearing writes");
    sweep_drops();
    reg_write(STATUS, 32'h4);
    settle("drop sweep");

    // Run the last part between two idle points with gating set throughout, so that G2 and the
    // macro counts cover reserved ops beside real ones.
    $display("dropped: waiting for an idle point");
    core_wait(IDLE_CYCLES + 32);
    check(!(macros_on || gates_on) || stretch_closed, "block not idle before the last stretch");
    stretches_before = feeder_stretches;
    drops_before = drop_probe_on() ? drop_counts["drop"] : 0;
    $display("dropped: 12 reserved ops back to back");
    for (int n = 0; n < 12; n++)
      ids[n] = push_op(reserved_word(2 + n % 2));
    wait_accepted(ids[11], "burst of reserved ops");
    for (int n = 1; n < 12; n++)
      check(accept_cycle[ids[n]] == accept_cycle[ids[0]] + n,
            $sformatf("reserved op %0d of a burst accepted %0d edges after the first", n,
                      accept_cycle[ids[n]] - accept_cycle[ids[0]]));
    core_wait(8);
    expect_reg(STATUS, 32'h4, "STATUS after a burst of reserved ops");
    reg_write(STATUS, 32'h4);
    $display("dropped: real and reserved ops mixed");
    void'(push_op(op_word(0, 0, 0, 0, 0, 1'b0)));
    void'(push_op(reserved_word(2)));
    void'(push_op(reserved_word(3)));
    void'(push_op(op_word(1, 0, 1, 1, 1, 1'b1)));
    void'(push_op(reserved_word(3) | 32'h0000_0020));
    void'(push_op(op_word(0, 0, 0, 1, 0, 1'b0)));
    void'(push_op(reserved_word(2)));
    read_c(0);
    read_c(1);
    settle("real and reserved ops mixed");
    if (drop_probe_on())
      check(drop_counts["drop"] - drops_before == 16,
            $sformatf("%0d drop cycles for 16 reserved ops", drop_counts["drop"] - drops_before));
    $display("dropped: waiting for the idle point that closes the stretch");
    core_wait(IDLE_CYCLES + 32);
    if (gates_on)
      check(feeder_stretches == stretches_before + 1 && stretch_closed,
            "G2 did not cover the stretch of reserved ops");
    expect_reg(STATUS, {29'd0, dropped_expect.value, status_expect}, "STATUS at the end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  typedef string names_t [$];

  // Chain the tests of a run that are joined by '+' (ring_events+dropped), since sign-off
  // allows a bench 12 runs
  function automatic names_t split_tests(input string list);
    names_t names;
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    return names;
  endfunction

  // Give each test about four times its own length in simulated time
  function automatic real test_budget_us(input string name);
    case (name)
      "vectors", "ring_events": return 300.0;
      "ordering", "dropped": return 120.0;
      "core_reset": return 80.0;
      "random", "ring": return 60.0;
      default: return 30.0;
    endcase
  endfunction

  initial begin
    names_t tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gating=%d", gating));
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
    power_up();

    tests = split_tests(test_name);
    foreach (tests[n])
      case (tests[n])
        "workload": test_workload();
        "random": test_random();
        "accumulate": test_accumulate();
        "vectors": test_vectors();
        "ordering": test_ordering();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "reset_edges": test_reset_edges();
        "ring": test_ring();
        "ring_events": test_ring_events();
        "dropped": test_dropped();
        default: fail($sformatf("unknown test %s", tests[n]));
      endcase
    idle_window();

    check(op_queue.size() == 0 && tw_queue.size() == 0 && cr_queue.size() == 0 &&
          !op_busy && !tw_busy && !cr_busy, "core transfers left over");
    check(row_expect.size() == 0, "C rows outstanding at the end");
    check(ring_packets.size() == 0 && ring_queue.size() == 0 && !ring_busy,
          "ring bytes left over");
    $display("checked %0d C rows, %0d rows of unknown contents skipped", rows_checked,
             rows_skipped);
    power_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Add up the budgets of the tests of the run
  initial begin
    string name;
    names_t tests;
    real budget;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    tests = split_tests(name);
    budget = 0.0;
    foreach (tests[n])
      budget += test_budget_us(tests[n]);
    watchdog_us = budget;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $error("BENCH FAIL watchdog after %0.1f us in test %s", watchdog_us, test_name);
    $finish;
  end

endmodule
