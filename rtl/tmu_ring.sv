// Register ring node

module tmu_ring (
  input  logic        clk,
  input  logic        rst,

  // ring in
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_in_ready,

  // ring out
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,
  input  logic        ring_out_ready,

  // register access in the core clock domain
  output logic        req,
  input  logic        ack,
  output logic        write,
  output logic [1:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        done
);

  typedef enum logic [1:0] {
    RECEIVE,
    ACCESS,
    SEND
  } state_t;

  state_t          state;
  logic [5:0][7:0] packet;
  logic [2:0]      count;
  logic            ready_q;
  logic            ack_sync;

  logic            byte_in;
  logic            byte_out;
  logic            complete;
  logic            answered;

  tmu_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign ring_in_ready = ready_q && !rst;
  assign ring_out_valid = state == SEND && !rst;
  assign ring_out_start = count == 3'd0;
  assign ring_out_data = packet[0];

  assign byte_in = ring_in_valid && ring_in_ready;
  assign byte_out = ring_out_valid && ring_out_ready;
  assign complete = byte_in && !ring_in_start && count == 3'd5;
  assign answered = state == ACCESS && req && ack_sync;

  // Hold the access fields in the packet while the request crosses
  assign write = packet[1][7];
  assign addr = packet[1][1:0];
  assign wdata = packet[5:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      count <= '0;
      ready_q <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          ready_q <= !complete;
          if (byte_in && ring_in_start) begin
            count <= 3'd1;
          end else if (byte_in && count != 3'd0) begin
            count <= complete ? 3'd0 : count + 3'd1;
          end
          if (complete) begin
            state <= packet[0] == 8'd0 ? ACCESS : SEND;
          end
        end
        ACCESS: begin
          // Raise a new request only after the previous acknowledge has fallen
          if (!req && !ack_sync) begin
            req <= 1'b1;
          end
          if (answered) begin
            req <= 1'b0;
            state <= SEND;
          end
        end
        default: begin
          if (byte_out) begin
            count <= count == 3'd5 ? 3'd0 : count + 3'd1;
            if (count == 3'd5) begin
              state <= RECEIVE;
              ready_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // Store a byte, restarting the packet on a start
    if (byte_in && ring_in_start) begin
      packet[0] <= ring_in_data;
    end else if (byte_in && count != 3'd0) begin
      packet[count] <= ring_in_data;
    end

    // Count the hop down and clear done for an access here
    if (complete) begin
      packet[0] <= packet[0] - 8'd1;
      if (packet[0] == 8'd0) begin
        packet[1][6] <= 1'b0;
      end
    end

    // Write the reply into the packet
    if (answered) begin
      packet[1][6] <= done;
      if (!write) begin
        packet[5:2] <= rdata;
      end
    end

    // Shift the packet out a byte at a time
    if (byte_out) begin
      packet <= {8'd0, packet[5:1]};
    end
  end

endmodule
