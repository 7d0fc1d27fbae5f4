STATUS.dropped for reserved opcodes, on the RTL of release 1.2

--- a/rtl/tmu.sv
+++ b/rtl/tmu.sv
@@ -135,6 +135,7 @@
   logic                 complete_clk;
   logic                 set_invalid;
   logic                 set_overflow;
+  logic                 dropped;
   logic                 retire;
 
   // port staging clocks
@@ -201,6 +202,7 @@
     .done         (access_done),
     .set_invalid  (set_invalid),
     .set_overflow (set_overflow),
+    .set_dropped  (dropped),
     .retire       (retire),
     .ctrl_enable  (ctrl_enable),
     .ctrl_gating  (ctrl_gating),
@@ -245,6 +247,7 @@
     .grp_row         (grp_row),
     .grp_col         (grp_col),
     .grp_last        (grp_last),
+    .dropped         (dropped),
     .retire          (retire)
   );
 
--- a/rtl/tmu_ring_regs.sv
+++ b/rtl/tmu_ring_regs.sv
@@ -17,6 +17,7 @@
   // events
   input  logic        set_invalid,
   input  logic        set_overflow,
+  input  logic        set_dropped,
   input  logic        retire,
 
   // control
@@ -38,6 +39,8 @@
   logic        perform;
   logic [1:0]  status_clear;
   logic [31:0] read_value;
+  logic        dropped;
+  logic        dropped_clear;
 
   tmu_sync u_req_sync (
     .clk (clk),
@@ -54,11 +57,12 @@
   assign perform = access && !rst;
   assign busy = access || set_invalid || set_overflow || retire;
   assign status_clear = (perform && write && addr == ADDR_STATUS) ? wdata[1:0] : 2'b00;
+  assign dropped_clear = perform && write && addr == ADDR_STATUS && wdata[2];
 
   always_comb begin
     case (addr)
       ADDR_CTRL:   read_value = {30'd0, ctrl};
-      ADDR_STATUS: read_value = {30'd0, status};
+      ADDR_STATUS: read_value = {29'd0, dropped, status};
       ADDR_ICOUNT: read_value = icount;
       default:     read_value = '0;
     endcase
@@ -73,6 +77,16 @@
     end
   end
 
+  // Keep the dropped flag on the free clock, since the base layers have no spare
+  // flop on the gated one and the gate's enable stays as they built it
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped <= 1'b0;
+    end else begin
+      dropped <= (dropped && !dropped_clear) || set_dropped;
+    end
+  end
+
   assign ctrl_enable = ctrl[0];
   assign ctrl_gating = ctrl[1];
 
--- a/rtl/tmu_sequencer.sv
+++ b/rtl/tmu_sequencer.sv
@@ -53,6 +53,7 @@
   output logic [3:0]         grp_row,
   output logic [GROUP_W-1:0] grp_col,
   output logic               grp_last,
+  output logic               dropped,
   input  logic               retire
 );
 
@@ -185,6 +186,8 @@
     pop = issue || drop;
   end
 
+  assign dropped = drop;
+
   // Collect what a newly accepted item must wait for
   always_comb begin
     positions = {cp_valid, rd_valid, q_valid[1], q_valid[0]};
