// C read port

module tmu_c_read (
  input  logic          clk,
  input  logic          gclk,
  input  logic          rst,

  // C read port
  input  logic          cr_req_valid,
  input  logic          cr_req_bank,
  input  logic [3:0]    cr_req_row,
  output logic          cr_req_ready,
  output logic          cr_valid,
  output logic [511:0]  cr_data,
  input  logic          cr_ready,

  // staging state for the scoreboard
  output logic          accept,
  output logic          pending,
  output logic          bank,
  output logic          free,
  input  logic          go,
  output logic          busy,

  // C macro reads, data two cycles after the read
  output logic          rd_en,
  output logic          rd_bank,
  output logic [6:0]    rd_addr,
  input  logic [63:0]   c0_data,
  input  logic [63:0]   c1_data
);

  logic        ready_q;
  logic        valid_q;
  logic        row_owned;
  logic        reading;
  logic [2:0]  word;
  logic [3:0]  row;
  logic        captured_valid;
  logic        captured_last;
  logic        captured_bank;
  logic        fill_valid;
  logic        fill_last;
  logic        fill_bank;

  logic        handoff;
  logic        start;
  logic        pending_next;

  assign cr_req_ready = ready_q && !rst;
  assign cr_valid = valid_q && !rst;
  assign accept = cr_req_valid && cr_req_ready;
  assign handoff = cr_valid && cr_ready;

  // Start reading once the request may go and the row register is free by the next cycle
  assign start = pending && go && (!row_owned || handoff);

  // Release the request with its last read at the macro pins
  assign free = reading && word == 3'd7;
  assign pending_next = (pending && !free) || accept;

  assign rd_en = reading;
  assign rd_bank = bank;
  assign rd_addr = {row, word};
  assign busy = fill_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      pending <= 1'b0;
      reading <= 1'b0;
      row_owned <= 1'b0;
      valid_q <= 1'b0;
      captured_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      ready_q <= !pending_next;
      pending <= pending_next;
      reading <= start || (reading && !free);
      row_owned <= start || (row_owned && !handoff);
      valid_q <= (fill_valid && fill_last) || (valid_q && !handoff);
      captured_valid <= reading;
      fill_valid <= captured_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank <= cr_req_bank;
      row <= cr_req_row;
    end
    if (start) begin
      word <= 3'd0;
    end else if (reading) begin
      word <= word + 3'd1;
    end
    captured_last <= word == 3'd7;
    captured_bank <= bank;
    fill_last <= captured_last;
    fill_bank <= captured_bank;
  end

  // Shift each word in from the top, so word 0 ends in bits 63:0
  always_ff @(posedge gclk) begin
    if (fill_valid) begin
      cr_data <= {fill_bank ? c1_data : c0_data, cr_data[511:64]};
    end
  end

endmodule
