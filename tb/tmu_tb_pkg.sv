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

endpackage
