// Entiat-TMU clock gate and macro probes

`timescale 1ns/1ps

module tmu_gate_probe (
  input wire gclk
);

  import tmu_tb_pkg::*;

  int gate = -1;

  // Place the probe by its instance path
  initial begin
    gate = gate_index($sformatf("%m"));
    if (gate >= 0)
      gates_bound[gate]++;
    else
      stray_probes.push_back($sformatf("%m"));
  end

  // Count the edges that the gate passes
  always @(posedge gclk)
    if (gate >= 0)
      gate_edges[gate]++;

endmodule

module tmu_ram_probe (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  import tmu_tb_pkg::*;

  int macro = -1;

  initial begin
    macro = macro_index($sformatf("%m"));
    if (macro >= 0)
      macros_bound[macro]++;
    else
      stray_probes.push_back($sformatf("%m"));
  end

  // Count the cycles enabled for read and for write, as the macro samples its pins
  always @(posedge clk) begin
    if (macro >= 0 && ce_in === 1'b1) begin
      if (we_in === 1'b1)
        macro_writes[macro]++;
      else
        macro_reads[macro]++;
    end
  end

endmodule

module tmu_regfile_probe (
  input wire wclk,
  input wire rclk,
  input wire wen_in,
  input wire ren_in
);

  import tmu_tb_pkg::*;

  int macro = -1;

  initial begin
    macro = macro_index($sformatf("%m"));
    if (macro >= 0)
      macros_bound[macro]++;
    else
      stray_probes.push_back($sformatf("%m"));
  end

  always @(posedge wclk)
    if (macro >= 0 && wen_in === 1'b1)
      macro_writes[macro]++;

  always @(posedge rclk)
    if (macro >= 0 && ren_in === 1'b1)
      macro_reads[macro]++;

endmodule

// Count the drops of reserved ops and the STATUS accesses in the same cycle. It binds into the
// ring registers of the RTL, so it runs with the RTL of STATUS.dropped alone.
module tmu_drop_probe (
  input wire        clk,
  input wire        rst,
  input wire        perform,
  input wire        write,
  input wire [1:0]  addr,
  input wire [31:0] wdata,
  input wire        set_dropped,
  input wire        dropped
);

  import tmu_tb_pkg::*;

  bit clear_met = 1'b0;

  initial begin
    string names [5];
    names = '{"bound", "drop", "read", "clear", "lost"};
    foreach (names[i])
      if (!drop_counts.exists(names[i]))
        drop_counts[names[i]] = 0;
    drop_counts["bound"]++;
  end

  // Sample before the edge, and check the flag one edge after a clearing write met a drop
  always @(posedge clk) begin
    if (clear_met && dropped !== 1'b1)
      drop_counts["lost"]++;
    clear_met = 1'b0;
    if (rst === 1'b0 && set_dropped === 1'b1) begin
      drop_counts["drop"]++;
      if (perform === 1'b1 && addr === 2'd1 && write === 1'b0)
        drop_counts["read"]++;
      if (perform === 1'b1 && addr === 2'd1 && write === 1'b1 && wdata[2] === 1'b1) begin
        drop_counts["clear"]++;
        clear_met = 1'b1;
      end
    end
  end

endmodule

// Bind by module, so that every instance gets a probe under any instance name. A gate-level
// netlist has no clock gate cell left, which leaves the gate probes unbound.
bind ICGx1_ASAP7_75t_L tmu_gate_probe probe (.gclk(GCLK));
bind fakeram7_256x32 tmu_ram_probe probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x256 tmu_ram_probe probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 tmu_regfile_probe probe (.wclk(wclk), .rclk(rclk), .wen_in(wen_in),
                                                 .ren_in(ren_in));
bind tmu_ring_regs tmu_drop_probe drop_probe (.clk(clk), .rst(rst), .perform(perform),
                                              .write(write), .addr(addr), .wdata(wdata),
                                              .set_dropped(set_dropped), .dropped(dropped));
