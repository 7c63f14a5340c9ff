// Router of downstream messages from the tile outputs to the ports.
module qm_message_router
  import qm_pkg::*;
#(
  parameter int BUFFER_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [OUTPUTS-1:0]                tx_msg_valid,
  input  logic [OUTPUTS-1:0][MSG_BITS-1:0]  tx_msg,
  output logic [OUTPUTS-1:0]                tx_msg_ready,
  input  logic [OUTPUTS-1:0]                output_ready,
  input  logic [PORTS-1:0]                  msg_ready,
  output logic [PORTS-1:0]                  msg_valid,
  output logic [PORTS-1:0][MSG_BITS-1:0]    msg
);

  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // Store the kind, the target and the fields from the queue number down to the VC, because the bits
  // below the VC are zero in every kind.
  localparam int FIELD_LSB = MSG_VC_LSB;
  localparam int FIELD_BITS = MSG_KIND_LSB - MSG_VC_LSB;
  localparam int STORED_BITS = 4 + FIELD_BITS;

  // Keep room for four messages after the ready level is computed. Three are in the pipeline from the
  // pin (input station, capture, write) and one arrives in the cycle the pin shows the new level. One
  // place more keeps the buffer from filling, so that the place at which a downstream reset falls due
  // equals the head only when every message before the reset has left.
  localparam int SKID = 5;

  // MESSAGE CAPTURE
  // A fall of tx_ready is captured with the message of the same pin cycle and goes ahead of it. A pin
  // message of the kind that the router uses for a downstream reset is passed on as no message.
  logic [OUTPUTS-1:0]                  arrive_valid;
  logic [OUTPUTS-1:0]                  arrive_reset;
  logic [OUTPUTS-1:0][STORED_BITS-1:0] arrive_data;
  logic [OUTPUTS-1:0]                  output_up;
  logic [PORTS-1:0]                    ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_reset <= '0;
      arrive_data <= '0;
      output_up <= '0;
      ready_q <= '0;
    end else begin
      arrive_valid <= tx_msg_valid;
      arrive_reset <= output_up & ~output_ready;
      output_up <= output_ready;
      ready_q <= msg_ready;
      for (int o = 0; o < OUTPUTS; o++) begin
        arrive_data[o] <= tx_msg[o][FIELD_LSB+:STORED_BITS];
        if (tx_msg[o][MSG_KIND_LSB+:4] == MSG_DOWN_RESET) begin
          arrive_data[o][STORED_BITS-1-:4] <= MSG_NONE;
        end
      end
    end
  end

  // OUTPUT BUFFERS
  // A downstream reset takes no entry. It waits at the tail position of its capture cycle, falls due
  // when the head reaches that position, and holds back the messages behind it until every port has
  // taken it. A second fall before that moves the reset to the new tail, because the messages between
  // the two falls are void.
  logic [OUTPUTS-1:0]                  head_valid;
  logic [OUTPUTS-1:0]                  head_reset;
  logic [OUTPUTS-1:0][STORED_BITS-1:0] head_data;
  logic [OUTPUTS-1:0][1:0]             head_target;
  logic [OUTPUTS-1:0][PORTS-1:0]       reset_taken;   // ports that have the due reset
  logic [OUTPUTS-1:0]                  reset_last;
  logic [OUTPUTS-1:0]                  pop;
  logic [PORTS-1:0][OUTPUTS-1:0]       choice;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [BUFFER_DEPTH-1:0][STORED_BITS-1:0] entry;
    logic [INDEX_BITS-1:0]                    head;
    logic [INDEX_BITS-1:0]                    tail;
    logic [COUNT_BITS-1:0]                    count;
    logic [COUNT_BITS-1:0]                    count_next;
    logic                                     pending;
    logic [INDEX_BITS-1:0]                    reset_position;
    logic [PORTS-1:0]                         taken;

    assign head_valid[o] = count != '0;
    assign head_reset[o] = pending && head == reset_position;
    assign reset_taken[o] = taken;
    assign head_data[o] = entry[head];
    assign head_target[o] = head_data[o][MSG_TARGET_LSB-FIELD_LSB+:2];
    assign count_next = count + COUNT_BITS'(arrive_valid[o]) - COUNT_BITS'(pop[o]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
        head <= '0;
        tail <= '0;
        count <= '0;
        pending <= 1'b0;
        reset_position <= '0;
        taken <= '0;
        tx_msg_ready[o] <= 1'b0;
      end else begin
        if (arrive_valid[o]) begin
          entry[tail] <= arrive_data[o];
          tail <= tail + 1'b1;
        end
        if (pop[o]) begin
          head <= head + 1'b1;
        end

        // reset bookkeeping
        if (arrive_reset[o]) begin
          pending <= 1'b1;
          reset_position <= tail;
        end else if (reset_last[o]) begin
          pending <= 1'b0;
        end
        if (arrive_reset[o] || reset_last[o]) begin
          taken <= '0;
        end else if (head_reset[o]) begin
          for (int p = 0; p < PORTS; p++) begin
            taken[p] <= taken[p] | choice[p][o];
          end
        end

        count <= count_next;
        tx_msg_ready[o] <= count_next <= COUNT_BITS'(BUFFER_DEPTH - SKID);
      end
    end
  end

  // PORT ARBITRATION
  // one port per message, every port for a downstream reset
  logic [PORTS-1:0][OUTPUTS-1:0] request;
  logic [PORTS-1:0][1:0]         pointer;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic found;
      found = 1'b0;
      choice[p] = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        request[p][o] = ready_q[p] & (head_reset[o] ? !reset_taken[o][p]
                                                    : head_valid[o] & (head_target[o] == 2'(p)));
      end
      for (int k = 0; k < OUTPUTS; k++) begin
        logic [1:0] index;
        index = pointer[p] + 2'(k);
        if (request[p][index] && !found) begin
          choice[p][index] = 1'b1;
          found = 1'b1;
        end
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [PORTS-1:0] reached;
      logic             chosen;
      chosen = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        reached[p] = reset_taken[o][p] | choice[p][o];
        chosen = chosen | choice[p][o];
      end
      reset_last[o] = head_reset[o] && reached == '1;
      pop[o] = !head_reset[o] && chosen;
    end
  end

  // PORT OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      msg_valid <= '0;
      msg <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [STORED_BITS-1:0] chosen;
        logic [STORED_BITS-1:0] down_reset;
        chosen = '0;
        for (int o = 0; o < OUTPUTS; o++) begin
          down_reset = '0;
          down_reset[STORED_BITS-1-:4] = MSG_DOWN_RESET;
          down_reset[MSG_EGRESS_LSB-FIELD_LSB+HOP_BITS-2+:2] = 2'(o);
          chosen = chosen | (choice[p][o] ? (head_reset[o] ? down_reset : head_data[o]) : '0);
          if (choice[p][o]) begin
            pointer[p] <= 2'(o + 1);
          end
        end
        msg_valid[p] <= |choice[p];
        if (|choice[p]) begin
          msg[p] <= {chosen, FIELD_LSB'(0)};
        end
      end
    end
  end

  // INVARIANTS
`ifndef SYNTHESIS
  // Start the checks after seven cycles of reset, because a random start can
  // hold the registered reset low for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != '1) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == '1) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_check
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      arrive_valid[o] |-> (g_output[o].count < COUNT_BITS'(BUFFER_DEPTH)) || pop[o]);
    no_full_at_reset: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      arrive_reset[o] |-> g_output[o].count < COUNT_BITS'(BUFFER_DEPTH));
    one_port_per_message: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !head_reset[o] |-> $onehot0({choice[3][o], choice[2][o], choice[1][o], choice[0][o]}));
    reset_once_per_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      head_reset[o] |-> ({choice[3][o], choice[2][o], choice[1][o], choice[0][o]} & reset_taken[o]) == '0);
  end
`endif

endmodule
