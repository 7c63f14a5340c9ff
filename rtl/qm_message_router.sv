// Routing of downstream messages from the tile outputs to per-port buffers and on to the ports.
module qm_message_router
  import qm_pkg::*;
#(
  parameter int BUFFER_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [OUTPUTS-1:0]                tx_msg_valid,
  input  logic [OUTPUTS-1:0][MSG_BITS-1:0]  tx_msg,
  input  logic [PORTS-1:0]                  msg_ready,
  output logic [PORTS-1:0]                  msg_valid,
  output logic [PORTS-1:0][MSG_BITS-1:0]    msg,
  output logic [2:0]                        dropped
);

  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // The buffers keep the kind and the fields from the queue number to the egress port. The target is
  // implied by the buffer, and the bits below the egress port are zero in every kind.
  localparam int FIELD_LSB = MSG_EGRESS_LSB;
  localparam int FIELD_BITS = MSG_TARGET_LSB - MSG_EGRESS_LSB;
  localparam int STORED_BITS = 4 + FIELD_BITS;

  // MESSAGE CAPTURE
  logic [OUTPUTS-1:0]               arrive_valid;
  logic [OUTPUTS-1:0][1:0]          arrive_target;
  logic [OUTPUTS-1:0][STORED_BITS-1:0] arrive_data;
  logic [PORTS-1:0]                 ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_target <= '0;
      arrive_data <= '0;
      ready_q <= '0;
    end else begin
      arrive_valid <= tx_msg_valid;
      ready_q <= msg_ready;
      for (int o = 0; o < OUTPUTS; o++) begin
        arrive_target[o] <= tx_msg[o][MSG_TARGET_LSB+:2];
        arrive_data[o] <= {tx_msg[o][MSG_KIND_LSB+:4], tx_msg[o][FIELD_LSB+:FIELD_BITS]};
      end
    end
  end

  // PORT BUFFERS
  logic [PORTS-1:0][2:0] port_dropped;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BUFFER_DEPTH-1:0][STORED_BITS-1:0] entry;
    logic [INDEX_BITS-1:0]                    head;
    logic [INDEX_BITS-1:0]                    tail;
    logic [COUNT_BITS-1:0]                    count;
    logic [1:0]                               pointer;
    logic [OUTPUTS-1:0]                       hit;
    logic [OUTPUTS-1:0]                       accept;
    logic [OUTPUTS-1:0][2:0]                  offset;
    logic [COUNT_BITS-1:0]                    free;
    logic [2:0]                               accepted;
    logic                                     pop;
    logic                                     out_valid;
    logic [STORED_BITS-1:0]                   out_data;

    // Arrivals take the free places in turn from the pointer, which moves on in every cycle that brings
    // messages for this port, so no output always loses when the buffer fills.
    always_comb begin
      logic [2:0] arrivals;
      free = COUNT_BITS'(BUFFER_DEPTH) - count;
      arrivals = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        hit[o] = arrive_valid[o] & (arrive_target[o] == 2'(p));
        arrivals = arrivals + 3'(hit[o]);
      end
      accepted = (COUNT_BITS'(arrivals) < free) ? arrivals : 3'(free);
      for (int o = 0; o < OUTPUTS; o++) begin
        logic [1:0] rank;
        rank = 2'(o) - pointer;
        offset[o] = '0;
        for (int other = 0; other < OUTPUTS; other++) begin
          logic [1:0] other_rank;
          other_rank = 2'(other) - pointer;
          if (hit[other] && (other_rank < rank)) begin
            offset[o] = offset[o] + 3'd1;
          end
        end
        accept[o] = hit[o] & (offset[o] < accepted);
      end
      port_dropped[p] = arrivals - accepted;
      pop = (count != '0) & ready_q[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
        head <= '0;
        tail <= '0;
        count <= '0;
        pointer <= '0;
        out_valid <= 1'b0;
        out_data <= '0;
      end else begin
        for (int o = 0; o < OUTPUTS; o++) begin
          if (accept[o]) begin
            entry[tail + INDEX_BITS'(offset[o])] <= arrive_data[o];
          end
        end
        tail <= tail + INDEX_BITS'(accepted);
        head <= head + INDEX_BITS'(pop);
        count <= count + COUNT_BITS'(accepted) - COUNT_BITS'(pop);
        if (|hit) begin
          pointer <= pointer + 2'd1;
        end
        out_valid <= pop;
        if (pop) begin
          out_data <= entry[head];
        end
      end
    end

    assign msg_valid[p] = out_valid;
    assign msg[p][MSG_KIND_LSB+:4] = out_data[FIELD_BITS+:4];
    assign msg[p][MSG_TARGET_LSB+:2] = 2'(p);
    assign msg[p][FIELD_LSB+:FIELD_BITS] = out_data[FIELD_BITS-1:0];
    assign msg[p][FIELD_LSB-1:0] = '0;
  end

  // DROPS
  always_comb begin
    dropped = '0;
    for (int p = 0; p < PORTS; p++) begin
      dropped = dropped + port_dropped[p];
    end
  end

endmodule
