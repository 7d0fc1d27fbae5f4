// Ring registers

module tmu_ring_regs (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,

  // access from the ring node
  input  logic        req,
  output logic        ack,
  input  logic        write,
  input  logic [1:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        done,

  // events
  input  logic        set_invalid,
  input  logic        set_overflow,
  input  logic        set_dropped,
  input  logic        retire,

  // control
  output logic        ctrl_enable,
  output logic        ctrl_gating,
  output logic        busy
);

  localparam logic [1:0] ADDR_CTRL = 2'd0;
  localparam logic [1:0] ADDR_STATUS = 2'd1;
  localparam logic [1:0] ADDR_ICOUNT = 2'd2;

  logic        req_sync;
  logic [1:0]  ctrl;
  logic [1:0]  status;
  logic [31:0] icount;

  logic        access;
  logic        perform;
  logic [1:0]  status_clear;
  logic [31:0] read_value;
  logic        dropped;
  logic        dropped_clear;

  tmu_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Let the acknowledge follow the request in every state, reset included
  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  assign access = req_sync && !ack;
  assign perform = access && !rst;
  assign busy = access || set_invalid || set_overflow || set_dropped || retire;
  assign status_clear = (perform && write && addr == ADDR_STATUS) ? wdata[1:0] : 2'b00;
  assign dropped_clear = perform && write && addr == ADDR_STATUS && wdata[2];

  always_comb begin
    case (addr)
      ADDR_CTRL:   read_value = {30'd0, ctrl};
      ADDR_STATUS: read_value = {29'd0, dropped, status};
      ADDR_ICOUNT: read_value = icount;
      default:     read_value = '0;
    endcase
  end

  // Keep CTRL on the free clock, since it holds the gates open
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 2'b11;
    end else if (perform && write && addr == ADDR_CTRL) begin
      ctrl <= wdata[1:0];
    end
  end

  assign ctrl_enable = ctrl[0];
  assign ctrl_gating = ctrl[1];

  // Let a flag set win over its clear, and a write win over a retire. The dropped flag sits
  // behind the gate with the other flags, since a drop opens the gate like their events do.
  always_ff @(posedge gclk) begin
    if (rst) begin
      status <= '0;
      dropped <= 1'b0;
      icount <= '0;
    end else begin
      status <= (status & ~status_clear) | {set_overflow, set_invalid};
      dropped <= (dropped && !dropped_clear) || set_dropped;
      if (perform && write && addr == ADDR_ICOUNT) begin
        icount <= wdata;
      end else if (retire) begin
        icount <= icount + 32'd1;
      end
    end
  end

  // Answer with done clear and zero data while the core is in reset
  always_ff @(posedge gclk) begin
    if (access) begin
      done <= !rst;
      rdata <= rst ? 32'd0 : read_value;
    end
  end

endmodule
