// Entiat-TMU top

module tmu
  import tmu_pkg::*;
(
  // core clock domain
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          op_valid,
  input  logic [31:0]   op_data,
  output logic          op_ready,
  input  logic          tw_valid,
  input  logic [2:0]    tw_buf,
  input  logic          tw_slot,
  input  logic [3:0]    tw_row,
  input  logic [511:0]  tw_data,
  output logic          tw_ready,
  input  logic          cr_req_valid,
  input  logic          cr_req_bank,
  input  logic [3:0]    cr_req_row,
  output logic          cr_req_ready,
  output logic          cr_valid,
  output logic [511:0]  cr_data,
  input  logic          cr_ready,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,

  // ring clock domain
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic          ring_in_start,
  input  logic [7:0]    ring_in_data,
  output logic          ring_in_ready,
  output logic          ring_out_valid,
  output logic          ring_out_start,
  output logic [7:0]    ring_out_data,
  input  logic          ring_out_ready
);

  // resets
  logic                 core_rst;
  logic                 ring_rst;

  // ring registers
  logic                 ctrl_enable;
  logic                 ctrl_gating;
  logic                 ring_regs_busy;
  logic                 ring_regs_clk;
  logic                 access_req;
  logic                 access_ack;
  logic                 access_write;
  logic [1:0]           access_addr;
  logic [31:0]          access_wdata;
  logic [31:0]          access_rdata;
  logic                 access_done;

  // scoreboard links
  logic                 tw_accept;
  logic                 tw_accept_entry;
  logic [1:0]           tw_occupied;
  logic [1:0][2:0]      tw_entry_buf;
  logic [1:0]           tw_free;
  logic [1:0]           tw_go;
  logic                 cr_accept;
  logic                 cr_pending;
  logic                 cr_bank;
  logic                 cr_free;
  logic                 cr_go;

  // A and B macros
  logic [1:0]           a_rd_en;
  logic [7:0]           a_rd_addr;
  logic [1:0]           b_rd_en;
  logic [5:0]           b_rd_addr;
  logic [1:0]           a_wr_en;
  logic [7:0]           a_wr_addr;
  logic [31:0]          a_wr_data;
  logic [1:0]           b_wr_en;
  logic [5:0]           b_wr_addr;
  logic [255:0]         b_wr_data;
  logic [31:0]          a0_data;
  logic [31:0]          a1_data;
  logic [255:0]         b0_data;
  logic [255:0]         b1_data;

  // C macros
  logic [1:0]           tw_c_wr_en;
  logic [6:0]           tw_c_wr_addr;
  logic [63:0]          tw_c_wr_data;
  logic                 cr_rd_en;
  logic                 cr_rd_bank;
  logic [6:0]           cr_rd_addr;
  logic                 comp_rd_en;
  logic                 comp_rd_bank;
  logic [6:0]           comp_rd_addr;
  logic [63:0]          comp_rd_data;
  logic                 comp_wr_en;
  logic                 comp_wr_bank;
  logic [6:0]           comp_wr_addr;
  logic [63:0]          comp_wr_data;
  logic [1:0]           comp_bank_delay;
  logic [1:0][63:0]     c_data;
  logic [1:0]           c_rd_en;
  logic [1:0][6:0]      c_rd_addr;
  logic [1:0]           c_wr_en;
  logic [1:0][6:0]      c_wr_addr;
  logic [1:0][63:0]     c_wr_data;

  // feeder and lanes
  logic                 feed_enable;
  logic                 feed_a_bank;
  logic                 feed_b_bank;
  logic [GROUP_W-1:0]   feed_group;
  logic                 feeder_clk;
  logic [31:0]          lane_a;
  logic [LANES*32-1:0]  lane_b;
  logic                 lane_valid;
  logic                 lane_first;
  logic                 lane_last;
  logic                 lane_imag;
  logic                 lane_busy;
  logic                 chain_shift;
  logic [LANES:0][SUM_W-1:0] chain;

  // completion unit
  logic                 grp_valid;
  logic                 grp_zero;
  logic                 grp_cbank;
  logic [3:0]           grp_row;
  logic [GROUP_W-1:0]   grp_col;
  logic                 grp_last;
  logic                 complete_busy;
  logic                 complete_clk;
  logic                 set_invalid;
  logic                 set_overflow;
  logic                 dropped;
  logic                 retire;

  // port staging clocks
  logic                 tw_busy;
  logic                 tile_write_clk;
  logic                 cr_busy;
  logic                 c_read_clk;

  assign scan_out = '0;

  // Synchronize the resets
  tmu_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  tmu_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Ring node and registers
  tmu_ring u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .req            (access_req),
    .ack            (access_ack),
    .write          (access_write),
    .addr           (access_addr),
    .wdata          (access_wdata),
    .rdata          (access_rdata),
    .done           (access_done)
  );

  tmu_clock_gate u_cg_ring_regs (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .gating_on (ctrl_gating),
    .enable    (ring_regs_busy),
    .gclk      (ring_regs_clk)
  );

  tmu_ring_regs u_ring_regs (
    .clk          (core_clk),
    .gclk         (ring_regs_clk),
    .rst          (core_rst),
    .req          (access_req),
    .ack          (access_ack),
    .write        (access_write),
    .addr         (access_addr),
    .wdata        (access_wdata),
    .rdata        (access_rdata),
    .done         (access_done),
    .set_invalid  (set_invalid),
    .set_overflow (set_overflow),
    .set_dropped  (dropped),
    .retire       (retire),
    .ctrl_enable  (ctrl_enable),
    .ctrl_gating  (ctrl_gating),
    .busy         (ring_regs_busy)
  );

  // Sequencer and scoreboard
  tmu_sequencer u_sequencer (
    .clk             (core_clk),
    .rst             (core_rst),
    .enable          (ctrl_enable),
    .op_valid        (op_valid),
    .op_data         (op_data),
    .op_ready        (op_ready),
    .tw_accept       (tw_accept),
    .tw_accept_entry (tw_accept_entry),
    .tw_occupied     (tw_occupied),
    .tw_buf          (tw_entry_buf),
    .tw_free         (tw_free),
    .tw_go           (tw_go),
    .cr_accept       (cr_accept),
    .cr_pending      (cr_pending),
    .cr_bank         (cr_bank),
    .cr_free         (cr_free),
    .cr_go           (cr_go),
    .a_rd_en         (a_rd_en),
    .a_rd_addr       (a_rd_addr),
    .b_rd_en         (b_rd_en),
    .b_rd_addr       (b_rd_addr),
    .feed_enable     (feed_enable),
    .feed_a_bank     (feed_a_bank),
    .feed_b_bank     (feed_b_bank),
    .feed_group      (feed_group),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_imag       (lane_imag),
    .lane_busy       (lane_busy),
    .grp_valid       (grp_valid),
    .grp_zero        (grp_zero),
    .grp_cbank       (grp_cbank),
    .grp_row         (grp_row),
    .grp_col         (grp_col),
    .grp_last        (grp_last),
    .dropped         (dropped),
    .retire          (retire)
  );

  // Tile write port
  tmu_clock_gate u_cg_tile_write (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .gating_on (ctrl_gating),
    .enable    (tw_busy),
    .gclk      (tile_write_clk)
  );

  tmu_tile_write u_tile_write (
    .clk          (core_clk),
    .gclk         (tile_write_clk),
    .rst          (core_rst),
    .tw_valid     (tw_valid),
    .tw_buf       (tw_buf),
    .tw_slot      (tw_slot),
    .tw_row       (tw_row),
    .tw_data      (tw_data),
    .tw_ready     (tw_ready),
    .accept       (tw_accept),
    .accept_entry (tw_accept_entry),
    .occupied     (tw_occupied),
    .entry_buf    (tw_entry_buf),
    .free         (tw_free),
    .go           (tw_go),
    .busy         (tw_busy),
    .a_wr_en      (a_wr_en),
    .a_wr_addr    (a_wr_addr),
    .a_wr_data    (a_wr_data),
    .b_wr_en      (b_wr_en),
    .b_wr_addr    (b_wr_addr),
    .b_wr_data    (b_wr_data),
    .c_wr_en      (tw_c_wr_en),
    .c_wr_addr    (tw_c_wr_addr),
    .c_wr_data    (tw_c_wr_data)
  );

  // C read port
  tmu_clock_gate u_cg_c_read (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .gating_on (ctrl_gating),
    .enable    (cr_busy),
    .gclk      (c_read_clk)
  );

  tmu_c_read u_c_read (
    .clk          (core_clk),
    .gclk         (c_read_clk),
    .rst          (core_rst),
    .cr_req_valid (cr_req_valid),
    .cr_req_bank  (cr_req_bank),
    .cr_req_row   (cr_req_row),
    .cr_req_ready (cr_req_ready),
    .cr_valid     (cr_valid),
    .cr_data      (cr_data),
    .cr_ready     (cr_ready),
    .accept       (cr_accept),
    .pending      (cr_pending),
    .bank         (cr_bank),
    .free         (cr_free),
    .go           (cr_go),
    .busy         (cr_busy),
    .rd_en        (cr_rd_en),
    .rd_bank      (cr_rd_bank),
    .rd_addr      (cr_rd_addr),
    .c0_data      (c_data[0]),
    .c1_data      (c_data[1])
  );

  // A and B memories
  tmu_sram_a u_a0 (
    .clk     (core_clk),
    .rd_en   (a_rd_en[0]),
    .rd_addr (a_rd_addr),
    .wr_en   (a_wr_en[0]),
    .wr_addr (a_wr_addr),
    .wr_data (a_wr_data),
    .rd_data (a0_data)
  );

  tmu_sram_a u_a1 (
    .clk     (core_clk),
    .rd_en   (a_rd_en[1]),
    .rd_addr (a_rd_addr),
    .wr_en   (a_wr_en[1]),
    .wr_addr (a_wr_addr),
    .wr_data (a_wr_data),
    .rd_data (a1_data)
  );

  tmu_sram_b u_b0 (
    .clk     (core_clk),
    .rd_en   (b_rd_en[0]),
    .rd_addr (b_rd_addr),
    .wr_en   (b_wr_en[0]),
    .wr_addr (b_wr_addr),
    .wr_data (b_wr_data),
    .rd_data (b0_data)
  );

  tmu_sram_b u_b1 (
    .clk     (core_clk),
    .rd_en   (b_rd_en[1]),
    .rd_addr (b_rd_addr),
    .wr_en   (b_wr_en[1]),
    .wr_addr (b_wr_addr),
    .wr_data (b_wr_data),
    .rd_data (b1_data)
  );

  // C memories, shared by bank between the completion unit and the ports
  // Share each C macro between the completion unit and the ports by bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_c_port
    assign c_rd_en[bank] = (comp_rd_en && comp_rd_bank == bank) || (cr_rd_en && cr_rd_bank == bank);
    assign c_rd_addr[bank] = (comp_rd_en && comp_rd_bank == bank) ? comp_rd_addr : cr_rd_addr;
    assign c_wr_en[bank] = (comp_wr_en && comp_wr_bank == bank) || tw_c_wr_en[bank];
    assign c_wr_addr[bank] = (comp_wr_en && comp_wr_bank == bank) ? comp_wr_addr : tw_c_wr_addr;
    assign c_wr_data[bank] = (comp_wr_en && comp_wr_bank == bank) ? comp_wr_data : tw_c_wr_data;
  end

  tmu_sram_c u_c0 (
    .clk     (core_clk),
    .rd_en   (c_rd_en[0]),
    .rd_addr (c_rd_addr[0]),
    .rd_data (c_data[0]),
    .wr_en   (c_wr_en[0]),
    .wr_addr (c_wr_addr[0]),
    .wr_data (c_wr_data[0])
  );

  tmu_sram_c u_c1 (
    .clk     (core_clk),
    .rd_en   (c_rd_en[1]),
    .rd_addr (c_rd_addr[1]),
    .rd_data (c_data[1]),
    .wr_en   (c_wr_en[1]),
    .wr_addr (c_wr_addr[1]),
    .wr_data (c_wr_data[1])
  );

  // Return the completion unit its word from the bank it read two cycles before
  always_ff @(posedge core_clk) begin
    comp_bank_delay <= {comp_bank_delay[0], comp_rd_bank};
  end

  assign comp_rd_data = c_data[comp_bank_delay[1]];

  // Operand feeder
  tmu_clock_gate u_cg_feeder (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .gating_on (ctrl_gating),
    .enable    (feed_enable),
    .gclk      (feeder_clk)
  );

  tmu_feeder u_feeder (
    .gclk    (feeder_clk),
    .a_bank  (feed_a_bank),
    .b_bank  (feed_b_bank),
    .group   (feed_group),
    .a0_data (a0_data),
    .a1_data (a1_data),
    .b0_data (b0_data),
    .b1_data (b1_data),
    .lane_a  (lane_a),
    .lane_b  (lane_b)
  );

  // Lanes, chained from lane 0 to the completion unit
  assign chain[0] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    tmu_clock_gate u_cg_lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .gating_on (ctrl_gating),
      .enable    (lane_busy || chain_shift),
      .gclk      (lane_clk)
    );

    tmu_lane u_lane (
      .clk         (lane_clk),
      .rst         (core_rst),
      .in_valid    (lane_valid),
      .in_first    (lane_first),
      .in_last     (lane_last),
      .in_imag     (lane_imag),
      .in_a        (lane_a),
      .in_b        (lane_b[32*l +: 32]),
      .chain_shift (chain_shift),
      .chain_in    (chain[l]),
      .chain_out   (chain[l+1])
    );
  end

  // Completion unit
  tmu_clock_gate u_cg_complete (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .gating_on (ctrl_gating),
    .enable    (complete_busy || grp_valid),
    .gclk      (complete_clk)
  );

  tmu_complete u_complete (
    .clk          (complete_clk),
    .rst          (core_rst),
    .grp_valid    (grp_valid),
    .grp_zero     (grp_zero),
    .grp_cbank    (grp_cbank),
    .grp_row      (grp_row),
    .grp_col      (grp_col),
    .grp_last     (grp_last),
    .chain_shift  (chain_shift),
    .chain_in     (chain[LANES]),
    .c_rd_en      (comp_rd_en),
    .c_rd_bank    (comp_rd_bank),
    .c_rd_addr    (comp_rd_addr),
    .c_rd_data    (comp_rd_data),
    .c_wr_en      (comp_wr_en),
    .c_wr_bank    (comp_wr_bank),
    .c_wr_addr    (comp_wr_addr),
    .c_wr_data    (comp_wr_data),
    .set_invalid  (set_invalid),
    .set_overflow (set_overflow),
    .retire       (retire),
    .busy         (complete_busy)
  );

`ifndef SYNTHESIS
  // Hold the assertions off until the reset has acted once, since the state before it is unknown.
  // The flag serves the assertions alone and, with them, stays out of synthesis, which defines SYNTHESIS.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The scoreboard keeps the completion unit and the ports on different C banks
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    !(comp_rd_en && cr_rd_en && comp_rd_bank == cr_rd_bank));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    !(comp_wr_en && tw_c_wr_en[comp_wr_bank]));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen) !(|(a_rd_en & a_wr_en)));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen) !(|(b_rd_en & b_wr_en)));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    !(c_rd_en[0] && c_wr_en[0] && c_rd_addr[0] == c_wr_addr[0]));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !reset_seen)
    !(c_rd_en[1] && c_wr_en[1] && c_rd_addr[1] == c_wr_addr[1]));
`endif

endmodule
