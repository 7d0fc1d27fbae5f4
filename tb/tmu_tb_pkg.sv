// Entiat-TMU bench operands and packets

package tmu_tb_pkg;

  typedef logic [15:0][511:0] tile_t;
  typedef logic [5:0][7:0] packet_t;

  // These functions stay out of line, because Verilator inlines every call of a function and
  // the bench calls them from many places.

  function automatic logic [31:0] op_word(input int opcode, input int a_bank, input int b_bank,
                                          input int b_slot, input int c_bank, input bit zero);
    /* verilator no_inline_task */
    return {25'd0, zero, 1'(c_bank), 1'(b_slot), 1'(b_bank), 1'(a_bank), 2'(opcode)};
  endfunction

  function automatic string op_name(input logic [31:0] word);
    /* verilator no_inline_task */
    string kind;
    string zero;
    kind = "reserved";
    if (word[1:0] == 2'd0)
      kind = "real";
    if (word[1:0] == 2'd1)
      kind = "imag";
    zero = "";
    if (word[6])
      zero = " from zero";
    return $sformatf("%s A%0d B%0d.%0d C%0d%s", kind, word[2], word[3], word[4], word[5], zero);
  endfunction

  // register access packet for this node
  function automatic packet_t access_packet(input bit write, input int address,
                                            input logic [31:0] data, input logic [3:0] kept,
                                            input bit done);
    /* verilator no_inline_task */
    packet_t packet;
    packet[0] = 8'h00;
    packet[1] = {write, done, kept, 2'(address)};
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    packet[5] = data[31:24];
    return packet;
  endfunction

  // random FP16: 0 moderate, 1 near one, 2 full range with zeros, 3 with specials
  function automatic logic [15:0] random_half(input int style);
    /* verilator no_inline_task */
    int pick;
    logic [15:0] half;
    half = {1'($urandom()), 5'd0, 10'($urandom())};
    pick = $urandom_range(99);
    case (style)
      0: half[14:10] = 5'($urandom_range(20, 10));
      1: half[14:10] = 5'($urandom_range(15, 13));
      2: begin
        if (pick < 8)
          half[14:10] = 5'd0;
        else
          half[14:10] = 5'($urandom_range(30, 1));
      end
      default: begin
        if (pick < 4)
          half[14:0] = 15'h7C00;
        else if (pick < 7)
          half[14:0] = 15'h7E00 | 15'($urandom_range(511));
        else if (pick < 8)
          half[14:0] = 15'h7C01 | 15'($urandom_range(255));
        else if (pick < 16)
          half[14:10] = 5'd0;
        else
          half[14:10] = 5'($urandom_range(22, 8));
      end
    endcase
    return half;
  endfunction

  // random FP32 near the sums of the same style
  function automatic logic [31:0] random_single(input int style);
    /* verilator no_inline_task */
    logic [31:0] single;
    int pick;
    single = {1'($urandom()), 8'd0, 23'($urandom())};
    pick = $urandom_range(99);
    case (style)
      0: single[30:23] = 8'($urandom_range(150, 110));
      1: single[30:23] = 8'($urandom_range(132, 100));
      2: begin
        if (pick < 8)
          single[30:23] = 8'd0;
        else
          single[30:23] = 8'($urandom_range(254, 1));
      end
      default: begin
        if (pick < 3)
          single[30:0] = 31'h7F80_0000;
        else if (pick < 5)
          single[30:0] = 31'h7FC0_0000 | 31'($urandom());
        else if (pick < 6)
          single[30:0] = 31'h7F80_0001 | 31'($urandom_range(4095));
        else
          single[30:23] = 8'($urandom_range(150, 100));
      end
    endcase
    return single;
  endfunction

  function automatic tile_t random_pairs(input int style);
    /* verilator no_inline_task */
    tile_t tile;
    for (int row = 0; row < 16; row++)
      for (int field = 0; field < 16; field++)
        tile[row][32*field +: 32] = {random_half(style), random_half(style)};
    return tile;
  endfunction

  function automatic tile_t random_c(input int style);
    /* verilator no_inline_task */
    tile_t tile;
    for (int row = 0; row < 16; row++)
      for (int field = 0; field < 16; field++)
        tile[row][32*field +: 32] = random_single(style);
    return tile;
  endfunction

  function automatic tile_t filled(input logic [31:0] word);
    /* verilator no_inline_task */
    tile_t tile;
    for (int row = 0; row < 16; row++)
      tile[row] = {16{word}};
    return tile;
  endfunction

  // Clock gates and macros

  // The probes bound into the kit clock gate and the macro models count into these arrays. A
  // probe finds its place from its own instance path, which holds the same names in the RTL and
  // in a flattened netlist (g_lane[3].u_cg_lane.u_icg, or u_u_b0.u_macro after synthesis).
  localparam int GATES = 13;
  localparam int LANE_GATES = 8;
  localparam int FEEDER_GATE = 8;
  localparam int MACROS = 6;

  int gates_bound [GATES] = '{default: 0};
  int macros_bound [MACROS] = '{default: 0};
  longint gate_edges [GATES] = '{default: 0};
  longint macro_reads [MACROS] = '{default: 0};
  longint macro_writes [MACROS] = '{default: 0};
  string stray_probes [$];

  // The STATUS.dropped probe counts here by name: "bound", "drop" (cycles with a drop), "read"
  // and "clear" (a read of STATUS or a write that clears bit 2 in the cycle of a drop) and
  // "lost" (such a write after which the flag was clear). A scalar here would enter the dump of
  // the workload run, which has to stay as it is.
  longint drop_counts [string];

  function automatic string gate_name(input int gate);
    /* verilator no_inline_task */
    string names [GATES];
    names = '{"lane 0", "lane 1", "lane 2", "lane 3", "lane 4", "lane 5", "lane 6", "lane 7",
              "feeder", "completion", "tile write", "C read", "ring registers"};
    return names[gate];
  endfunction

  function automatic string macro_name(input int macro);
    /* verilator no_inline_task */
    string names [MACROS];
    names = '{"A0", "A1", "B0", "B1", "C0", "C1"};
    return names[macro];
  endfunction

  function automatic bit path_has(input string path, input string part);
    /* verilator no_inline_task */
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // find a gate or macro from the path of the probe inside it
  function automatic int gate_index(input string path);
    /* verilator no_inline_task */
    string parts [GATES];
    parts = '{"g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]", "g_lane[4]", "g_lane[5]",
              "g_lane[6]", "g_lane[7]", "u_cg_feeder", "u_cg_complete", "u_cg_tile_write",
              "u_cg_c_read", "u_cg_ring_regs"};
    for (int gate = 0; gate < GATES; gate++)
      if (path_has(path, parts[gate]))
        return gate;
    return -1;
  endfunction

  function automatic int macro_index(input string path);
    /* verilator no_inline_task */
    string parts [MACROS];
    parts = '{"u_a0", "u_a1", "u_b0", "u_b1", "u_c0", "u_c1"};
    for (int macro = 0; macro < MACROS; macro++)
      if (path_has(path, parts[macro]))
        return macro;
    return -1;
  endfunction

endpackage
