// Instruction sequencer

module tmu_sequencer
  import tmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,

  // op port
  input  logic               op_valid,
  input  logic [31:0]        op_data,
  output logic               op_ready,

  // tile write staging
  input  logic               tw_accept,
  input  logic               tw_accept_entry,
  input  logic [1:0]         tw_occupied,
  input  logic [1:0][2:0]    tw_buf,
  input  logic [1:0]         tw_free,
  output logic [1:0]         tw_go,

  // C read staging
  input  logic               cr_accept,
  input  logic               cr_pending,
  input  logic               cr_bank,
  input  logic               cr_free,
  output logic               cr_go,

  // A and B reads
  output logic [1:0]         a_rd_en,
  output logic [7:0]         a_rd_addr,
  output logic [1:0]         b_rd_en,
  output logic [5:0]         b_rd_addr,

  // feeder selects, one cycle after the read
  output logic               feed_enable,
  output logic               feed_a_bank,
  output logic               feed_b_bank,
  output logic [GROUP_W-1:0] feed_group,

  // lane tokens, two cycles after the read
  output logic               lane_valid,
  output logic               lane_first,
  output logic               lane_last,
  output logic               lane_imag,
  output logic               lane_busy,

  // group token to the completion unit
  output logic               grp_valid,
  output logic               grp_zero,
  output logic               grp_cbank,
  output logic [3:0]         grp_row,
  output logic [GROUP_W-1:0] grp_col,
  output logic               grp_last,
  output logic               dropped,
  input  logic               retire
);

  typedef struct packed {
    logic       zero;
    logic       c_bank;
    logic       b_slot;
    logic       b_bank;
    logic       a_bank;
    logic [1:0] opcode;
  } op_t;

  // op positions in the wait masks
  localparam int Q0 = 0;
  localparam int Q1 = 1;
  localparam int RD = 2;
  localparam int CP = 3;

  localparam int GRP_DELAY = LANE_DEPTH + 2;
  localparam int HOLD_W = $clog2(LANE_DEPTH + 1);

  // op queue
  logic [1:0]         q_valid;
  op_t  [1:0]         q_op;
  logic [1:0][1:0]    q_tw_wait;
  logic [1:0]         q_cr_wait;
  logic               op_ready_q;

  // instruction being read
  logic               rd_valid;
  op_t                rd_op;
  logic [3:0]         rd_row;
  logic [GROUP_W-1:0] rd_group;
  logic [3:0]         rd_pair;
  logic               rd_last;

  // instruction past its last read, holding its C bank until retire
  logic               cp_valid;
  logic               cp_c_bank;

  // staging waits on earlier ops and on each other
  logic [1:0][3:0]    tw_op_wait;
  logic [1:0]         tw_cr_wait;
  logic [3:0]         cr_op_wait;
  logic [1:0]         cr_tw_wait;

  // pipeline tokens
  logic               tok_first;
  logic               tok_last;
  logic               tok_imag;
  logic [HOLD_W-1:0]  lane_hold;
  logic [GRP_DELAY-1:0] grp_pipe;

  logic               op_accept;
  logic               q0_go;
  logic               issue;
  logic               drop;
  logic               pop;
  logic               grp_start;
  logic [3:0]         positions;
  logic [1:0]         new_tw_wait;
  logic               new_cr_wait;
  logic [1:0][3:0]    tw_match;
  logic [3:0]         cr_match;
  logic [1:0]         cr_tw_match;
  logic [1:0]         q0_tw_match;

  logic               q_tail;
  logic [1:0]         q_valid_next;
  op_t  [1:0]         q_op_next;
  logic [1:0][1:0]    q_tw_next;
  logic [1:0]         q_cr_next;
  logic [1:0][3:0]    tw_op_next;
  logic [1:0]         tw_cr_next;
  logic [3:0]         cr_op_next;
  logic [1:0]         cr_tw_next;

  // Tell whether an op names a buffer
  function automatic logic op_uses(op_t op, logic [2:0] buffer);
    case (buffer[2:1])
      2'd0:    op_uses = op.a_bank == buffer[0];
      2'd1:    op_uses = op.b_bank == buffer[0];
      default: op_uses = op.c_bank == buffer[0];
    endcase
  endfunction

  // Move a wait mask along with the ops it names
  function automatic logic [3:0] advance(logic [3:0] held, logic popped, logic issued,
                                         logic finished, logic retired);
    logic [3:0] moved;
    moved[Q0] = popped ? held[Q1] : held[Q0];
    moved[Q1] = popped ? 1'b0 : held[Q1];
    moved[RD] = issued ? held[Q0] : (finished ? 1'b0 : held[RD]);
    moved[CP] = finished ? held[RD] : (retired ? 1'b0 : held[CP]);
    return moved;
  endfunction

  assign op_ready = op_ready_q && !rst;
  assign op_accept = op_valid && op_ready;

  // Match staged buffers against the ops ahead of them
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      tw_match[e][Q0] = !q_op[0].opcode[1] && op_uses(q_op[0], tw_buf[e]);
      tw_match[e][Q1] = !q_op[1].opcode[1] && op_uses(q_op[1], tw_buf[e]);
      tw_match[e][RD] = op_uses(rd_op, tw_buf[e]);
      tw_match[e][CP] = tw_buf[e] == {2'b10, cp_c_bank};
      cr_tw_match[e] = tw_buf[e] == {2'b10, cr_bank};
      q0_tw_match[e] = op_uses(q_op[0], tw_buf[e]);
    end
    cr_match[Q0] = !q_op[0].opcode[1] && q_op[0].c_bank == cr_bank;
    cr_match[Q1] = !q_op[1].opcode[1] && q_op[1].c_bank == cr_bank;
    cr_match[RD] = rd_op.c_bank == cr_bank;
    cr_match[CP] = cp_c_bank == cr_bank;
  end

  // Let an item go once nothing accepted before it still holds its buffer
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      tw_go[e] = !(|(tw_op_wait[e] & tw_match[e])) && !(tw_cr_wait[e] && cr_tw_match[e]);
    end
    cr_go = !(|(cr_op_wait & cr_match)) && !(|(cr_tw_wait & cr_tw_match));
    q0_go = !(|(q_tw_wait[0] & q0_tw_match)) && !(q_cr_wait[0] && q_op[0].c_bank == cr_bank);
  end

  // Issue or drop the head op
  always_comb begin
    issue = q_valid[0] && !q_op[0].opcode[1] && enable && q0_go && (!rd_valid || rd_last);
    drop = q_valid[0] && q_op[0].opcode[1] && enable;
    pop = issue || drop;
  end

  assign dropped = drop;

  // Collect what a newly accepted item must wait for
  always_comb begin
    positions = {cp_valid, rd_valid, q_valid[1], q_valid[0]};
    new_tw_wait = (tw_occupied & ~tw_free) | (tw_accept ? (2'b01 << tw_accept_entry) : 2'b00);
    new_cr_wait = (cr_pending && !cr_free) || cr_accept;
  end

  // Shift the queue and append the accepted op
  always_comb begin
    q_valid_next[0] = pop ? q_valid[1] : q_valid[0];
    q_valid_next[1] = pop ? 1'b0 : q_valid[1];
    q_op_next[0] = pop ? q_op[1] : q_op[0];
    q_op_next[1] = q_op[1];
    q_tw_next[0] = (pop ? q_tw_wait[1] : q_tw_wait[0]) & ~tw_free;
    q_tw_next[1] = q_tw_wait[1] & ~tw_free;
    q_cr_next[0] = (pop ? q_cr_wait[1] : q_cr_wait[0]) && !cr_free;
    q_cr_next[1] = q_cr_wait[1] && !cr_free;
    q_tail = q_valid_next[0];
    if (op_accept) begin
      q_valid_next[q_tail] = 1'b1;
      q_op_next[q_tail] = op_t'(op_data[6:0]);
      q_tw_next[q_tail] = new_tw_wait;
      q_cr_next[q_tail] = new_cr_wait;
    end
  end

  // Update the staging waits
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (tw_accept && tw_accept_entry == e[0]) begin
        tw_op_next[e] = advance(positions, pop, issue, rd_last, retire);
        tw_cr_next[e] = cr_pending && !cr_free;
      end else begin
        tw_op_next[e] = advance(tw_op_wait[e], pop, issue, rd_last, retire);
        tw_cr_next[e] = tw_cr_wait[e] && !cr_free;
      end
    end
    if (cr_accept) begin
      cr_op_next = advance(positions, pop, issue, rd_last, retire);
      cr_tw_next = new_tw_wait;
    end else begin
      cr_op_next = advance(cr_op_wait, pop, issue, rd_last, retire);
      cr_tw_next = cr_tw_wait & ~tw_free;
    end
  end

  // Register queue and scoreboard state
  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= '0;
      op_ready_q <= 1'b0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      cp_valid <= 1'b0;
    end else begin
      q_valid <= q_valid_next;
      op_ready_q <= !q_valid_next[1];
      rd_valid <= issue || (rd_valid && !rd_last);
      // Flag the last read a cycle ahead, off the issue path
      rd_last <= rd_valid && rd_row == 4'd15 && rd_group == GROUP_W'(GROUPS - 1) && rd_pair == 4'd14;
      cp_valid <= rd_last || (cp_valid && !retire);
    end
  end

  always_ff @(posedge clk) begin
    q_op <= q_op_next;
    q_tw_wait <= q_tw_next;
    q_cr_wait <= q_cr_next;
    tw_op_wait <= tw_op_next;
    tw_cr_wait <= tw_cr_next;
    cr_op_wait <= cr_op_next;
    cr_tw_wait <= cr_tw_next;
    if (rd_last) begin
      cp_c_bank <= rd_op.c_bank;
    end
  end

  // Step the read loop with the pair innermost
  always_ff @(posedge clk) begin
    if (issue) begin
      rd_op <= q_op[0];
      rd_row <= '0;
      rd_group <= '0;
      rd_pair <= '0;
    end else if (rd_valid) begin
      rd_pair <= rd_pair + 4'd1;
      if (rd_pair == 4'd15) begin
        rd_group <= rd_group + 1'b1;
        if (rd_group == GROUP_W'(GROUPS - 1)) begin
          rd_row <= rd_row + 4'd1;
        end
      end
    end
  end

  // Drive the macro addresses from the loop counters
  always_comb begin
    a_rd_en[0] = rd_valid && !rd_op.a_bank;
    a_rd_en[1] = rd_valid && rd_op.a_bank;
    a_rd_addr = {rd_row, rd_pair};
    b_rd_en[0] = rd_valid && !rd_op.b_bank;
    b_rd_en[1] = rd_valid && rd_op.b_bank;
    b_rd_addr = {rd_op.b_slot, rd_pair, rd_group[GROUP_W-1]};
  end

  // Carry the tokens beside the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_enable <= 1'b0;
      lane_valid <= 1'b0;
      lane_hold <= '0;
    end else begin
      feed_enable <= rd_valid;
      lane_valid <= feed_enable;
      if (lane_valid) begin
        lane_hold <= HOLD_W'(LANE_DEPTH);
      end else if (lane_hold != '0) begin
        lane_hold <= lane_hold - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    feed_a_bank <= rd_op.a_bank;
    feed_b_bank <= rd_op.b_bank;
    feed_group <= rd_group;
    tok_first <= rd_pair == 4'd0;
    tok_last <= rd_pair == 4'd15;
    tok_imag <= rd_op.opcode[0];
    lane_first <= tok_first;
    lane_last <= tok_last;
    lane_imag <= tok_imag;
  end

  // Keep the lane clocks running until the last pair reaches the result register
  assign lane_busy = lane_valid || lane_hold != '0;

  // Announce a group when the lanes' result registers hold it
  assign grp_start = rd_valid && rd_pair == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_pipe <= '0;
    end else begin
      grp_pipe <= {grp_pipe[GRP_DELAY-2:0], grp_start};
    end
  end

  always_ff @(posedge clk) begin
    if (grp_start) begin
      grp_zero <= rd_op.zero;
      grp_cbank <= rd_op.c_bank;
      grp_row <= rd_row;
      grp_col <= rd_group;
      grp_last <= rd_last;
    end
  end

  assign grp_valid = grp_pipe[GRP_DELAY-1];

`ifndef SYNTHESIS
  // Hold the assertions off until the reset has acted once, since the state before it is unknown.
  // The flag serves the assertions alone and, with them, stays out of synthesis, which defines SYNTHESIS.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The previous instruction retires long before the next one finishes its reads
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) rd_last |-> !cp_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) retire |-> cp_valid);
`endif

endmodule
