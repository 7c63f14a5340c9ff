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
  localparam int LANES = OUTPUTS;

  // The buffers keep the kind and the fields from the queue number down to the VC. The target is implied
  // by the buffer, and the bits below the VC are zero in every kind.
  localparam int FIELD_LSB = MSG_VC_LSB;
  localparam int FIELD_BITS = MSG_TARGET_LSB - MSG_VC_LSB;
  localparam int STORED_BITS = 4 + FIELD_BITS;

  // MESSAGE CAPTURE
  // The arrivals for each port and their number are decoded on the way in.
  logic [PORTS-1:0][OUTPUTS-1:0]       arrive_hit;
  logic [PORTS-1:0][2:0]               arrive_count;
  logic [OUTPUTS-1:0][STORED_BITS-1:0] arrive_data;
  logic [PORTS-1:0]                    ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_hit <= '0;
      arrive_count <= '0;
      arrive_data <= '0;
      ready_q <= '0;
    end else begin
      ready_q <= msg_ready;
      for (int p = 0; p < PORTS; p++) begin
        logic [OUTPUTS-1:0] target_hit;
        for (int o = 0; o < OUTPUTS; o++) begin
          target_hit[o] = tx_msg_valid[o] & (tx_msg[o][MSG_TARGET_LSB+:2] == 2'(p));
        end
        arrive_hit[p] <= target_hit;
        arrive_count[p] <= 3'(target_hit[0]) + 3'(target_hit[1]) + 3'(target_hit[2]) + 3'(target_hit[3]);
      end
      for (int o = 0; o < OUTPUTS; o++) begin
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
    logic [COUNT_BITS-1:0]                    free;
    logic [1:0]                               pointer;
    logic [OUTPUTS-1:0]                       hit;
    logic [OUTPUTS-1:0]                       accept;
    logic [OUTPUTS-1:0][INDEX_BITS-1:0]       place;
    logic [LANES-1:0][STORED_BITS-1:0]        lane_data;
    logic [BUFFER_DEPTH-1:0]                  write;
    logic [2:0]                               accepted;
    logic [2:0]                               refused;
    logic [COUNT_BITS-1:0]                    left;
    logic                                     pop;
    logic                                     out_valid;
    logic [MSG_BITS-1:0]                      out_msg;

    // Arrivals take the free places in turn from the pointer, which moves on in every cycle that brings
    // messages for this port, so no output always loses when the buffer fills. Consecutive places fall
    // in different lanes, so each lane takes at most one arrival and an entry has a single source.
    always_comb begin
      hit = arrive_hit[p];
      if (free > COUNT_BITS'(arrive_count[p])) begin
        accepted = arrive_count[p];
        left = free - COUNT_BITS'(arrive_count[p]);
      end else begin
        accepted = 3'(free);
        left = '0;
      end
      refused = arrive_count[p] - accepted;
      for (int o = 0; o < OUTPUTS; o++) begin
        logic [1:0] rank;
        logic [2:0] offset;
        rank = 2'(o) - pointer;
        offset = '0;
        for (int other = 0; other < OUTPUTS; other++) begin
          logic [1:0] other_rank;
          other_rank = 2'(other) - pointer;
          if (hit[other] && (other_rank < rank)) begin
            offset = offset + 3'd1;
          end
        end
        accept[o] = hit[o] & (COUNT_BITS'(offset) < free);
        place[o] = tail + INDEX_BITS'(offset);
      end
      lane_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          if (hit[o] && (place[o][1:0] == 2'(lane))) begin
            lane_data[lane] = lane_data[lane] | arrive_data[o];
          end
        end
      end
      write = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        write = write | (BUFFER_DEPTH'(accept[o]) << place[o]);
      end
      port_dropped[p] = refused;
      pop = (free != COUNT_BITS'(BUFFER_DEPTH)) & ready_q[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
        head <= '0;
        tail <= '0;
        free <= COUNT_BITS'(BUFFER_DEPTH);
        pointer <= '0;
        out_valid <= 1'b0;
        out_msg <= '0;
      end else begin
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
          if (write[i]) begin
            entry[i] <= lane_data[i % LANES];
          end
        end
        tail <= tail + INDEX_BITS'(accepted);
        head <= head + INDEX_BITS'(pop);
        free <= left + COUNT_BITS'(pop);
        if (|hit) begin
          pointer <= pointer + 2'd1;
        end
        out_valid <= pop;
        if (pop) begin
          out_msg <= {entry[head][FIELD_BITS+:4], 2'(p), entry[head][FIELD_BITS-1:0], FIELD_LSB'(0)};
        end
      end
    end

    assign msg_valid[p] = out_valid;
    assign msg[p] = out_msg;
  end

  // DROPS
  always_comb begin
    dropped = '0;
    for (int p = 0; p < PORTS; p++) begin
      dropped = dropped + port_dropped[p];
    end
  end

  // INVARIANTS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;   // checks start once a reset has been applied

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    free_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      g_port[p].free <= COUNT_BITS'(BUFFER_DEPTH));
  end
`endif

endmodule
