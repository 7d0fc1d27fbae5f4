// Tile write port

module tmu_tile_write (
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst,

  // tile write port
  input  logic              tw_valid,
  input  logic [2:0]        tw_buf,
  input  logic              tw_slot,
  input  logic [3:0]        tw_row,
  input  logic [511:0]      tw_data,
  output logic              tw_ready,

  // staging state for the scoreboard
  output logic              accept,
  output logic              accept_entry,
  output logic [1:0]        occupied,
  output logic [1:0][2:0]   entry_buf,
  output logic [1:0]        free,
  input  logic [1:0]        go,
  output logic              busy,

  // write pipeline to the macros
  output logic [1:0]        a_wr_en,
  output logic [7:0]        a_wr_addr,
  output logic [31:0]       a_wr_data,
  output logic [1:0]        b_wr_en,
  output logic [5:0]        b_wr_addr,
  output logic [255:0]      b_wr_data,
  output logic [1:0]        c_wr_en,
  output logic [6:0]        c_wr_addr,
  output logic [63:0]       c_wr_data
);

  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_C = 2'd2;

  logic                 ready_q;
  logic                 head;
  logic                 tail;
  logic [3:0]           word;
  logic                 finishing;
  logic                 finishing_entry;
  logic [1:0]           entry_slot;
  logic [1:0][3:0]      entry_row;
  logic [1:0][511:0]    entry_data;

  logic                 take;
  logic                 step;
  logic                 last_word;
  logic [1:0]           head_kind;
  logic                 head_bank;
  logic [3:0]           head_row;
  logic [511:0]         head_data;
  logic                 half_select;
  logic [1:0]           quarter_select;
  logic [255:0]         half_word;
  logic [63:0]          quarter_word;
  logic [1:0]           occupied_next;

  assign tw_ready = ready_q && !rst;
  assign take = tw_valid && tw_ready;

  // Accept beats to buffers 6 and 7 without storing them
  assign accept = take && tw_buf[2:1] != 2'b11;
  assign accept_entry = tail;

  // Write the head entry one macro word a cycle
  assign head_kind = entry_buf[head][2:1];
  assign head_bank = entry_buf[head][0];
  assign head_row = entry_row[head];
  assign head_data = entry_data[head];
  assign step = occupied[head] && go[head];

  always_comb begin
    case (head_kind)
      KIND_A:  last_word = word == 4'd15;
      KIND_B:  last_word = word == 4'd1;
      default: last_word = word == 4'd7;
    endcase
  end

  // Free an entry once its last word is at the macro pins
  assign free[0] = finishing && !finishing_entry;
  assign free[1] = finishing && finishing_entry;
  assign occupied_next = (occupied & ~free) | (accept ? (2'b01 << tail) : 2'b00);
  assign busy = |occupied || take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      occupied <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      word <= '0;
      finishing <= 1'b0;
      a_wr_en <= '0;
      b_wr_en <= '0;
      c_wr_en <= '0;
    end else begin
      ready_q <= !(&occupied_next);
      occupied <= occupied_next;
      tail <= tail ^ accept;
      finishing <= step && last_word;
      if (step) begin
        word <= last_word ? 4'd0 : word + 4'd1;
        head <= head ^ last_word;
      end
      a_wr_en <= (step && head_kind == KIND_A) ? (2'b01 << head_bank) : 2'b00;
      b_wr_en <= (step && head_kind == KIND_B) ? (2'b01 << head_bank) : 2'b00;
      c_wr_en <= (step && head_kind == KIND_C) ? (2'b01 << head_bank) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (step && last_word) begin
      finishing_entry <= head;
    end
  end

  // Load a beat into the tail entry. The data load leaves out the reset and the buffer number, so
  // that tw_valid meets only registered terms before its 512-bit fan-out. A beat to buffer 6 or 7,
  // or one offered in the first cycle of a core reset, leaves the entry free, so its data does not
  // matter.
  always_ff @(posedge gclk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && tail == e[0]) begin
        entry_buf[e] <= tw_buf;
        entry_slot[e] <= tw_slot;
        entry_row[e] <= tw_row;
      end
      if (tw_valid && ready_q && tail == e[0]) begin
        entry_data[e] <= tw_data;
      end
    end
  end

  // Select the word through one tree, since an A pair lies in a C word and a C word in a B half
  always_comb begin
    case (head_kind)
      KIND_A: begin
        half_select = word[3];
        quarter_select = word[2:1];
      end
      KIND_B: begin
        half_select = word[0];
        quarter_select = word[2:1];
      end
      default: begin
        half_select = word[2];
        quarter_select = word[1:0];
      end
    endcase
  end

  assign half_word = head_data[256*half_select +: 256];
  assign quarter_word = half_word[64*quarter_select +: 64];

`ifndef SYNTHESIS
  // Hold the assertions off until the reset has acted once, since the state before it is unknown.
  // The flag serves the assertions alone and, with them, stays out of synthesis, which defines SYNTHESIS.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The head moves on before its old entry is freed, so it never writes a finishing entry
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) step |-> !(finishing && finishing_entry == head));
`endif

  // Register the word near its macro, where the write enables qualify it
  always_ff @(posedge gclk) begin
    a_wr_addr <= {head_row, word};
    a_wr_data <= quarter_word[32*word[0] +: 32];
    b_wr_addr <= {entry_slot[head], head_row, word[0]};
    b_wr_data <= half_word;
    c_wr_addr <= {head_row, word[2:0]};
    c_wr_data <= quarter_word;
  end

endmodule
