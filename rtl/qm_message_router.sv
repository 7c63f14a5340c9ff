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
  // pin (input station, capture, write) and one arrives in the cycle the pin shows the new level.
  localparam int SKID = 4;

  // MESSAGE CAPTURE
  logic [OUTPUTS-1:0]                  arrive_valid;
  logic [OUTPUTS-1:0][STORED_BITS-1:0] arrive_data;
  logic [PORTS-1:0]                    ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_data <= '0;
      ready_q <= '0;
    end else begin
      arrive_valid <= tx_msg_valid;
      ready_q <= msg_ready;
      for (int o = 0; o < OUTPUTS; o++) begin
        arrive_data[o] <= tx_msg[o][FIELD_LSB+:STORED_BITS];
      end
    end
  end

  // OUTPUT BUFFERS
  logic [OUTPUTS-1:0]                  head_valid;
  logic [OUTPUTS-1:0][STORED_BITS-1:0] head_data;
  logic [OUTPUTS-1:0][1:0]             head_target;
  logic [OUTPUTS-1:0]                  pop;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [BUFFER_DEPTH-1:0][STORED_BITS-1:0] entry;
    logic [INDEX_BITS-1:0]                    head;
    logic [INDEX_BITS-1:0]                    tail;
    logic [COUNT_BITS-1:0]                    count;
    logic [COUNT_BITS-1:0]                    count_next;

    assign head_valid[o] = count != '0;
    assign head_data[o] = entry[head];
    assign head_target[o] = head_data[o][MSG_TARGET_LSB-FIELD_LSB+:2];
    assign count_next = count + COUNT_BITS'(arrive_valid[o]) - COUNT_BITS'(pop[o]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
        head <= '0;
        tail <= '0;
        count <= '0;
        tx_msg_ready[o] <= 1'b0;
      end else begin
        if (arrive_valid[o]) begin
          entry[tail] <= arrive_data[o];
          tail <= tail + 1'b1;
        end
        if (pop[o]) begin
          head <= head + 1'b1;
        end
        count <= count_next;
        tx_msg_ready[o] <= count_next <= COUNT_BITS'(BUFFER_DEPTH - SKID);
      end
    end
  end

  // PORT ARBITRATION
  // one port per buffer head
  logic [PORTS-1:0][OUTPUTS-1:0] request;
  logic [PORTS-1:0][OUTPUTS-1:0] choice;
  logic [PORTS-1:0][1:0]         pointer;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic found;
      found = 1'b0;
      choice[p] = '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        request[p][o] = head_valid[o] & (head_target[o] == 2'(p)) & ready_q[p];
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
      pop[o] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        pop[o] = pop[o] | choice[p][o];
      end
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
        chosen = '0;
        for (int o = 0; o < OUTPUTS; o++) begin
          chosen = chosen | (choice[p][o] ? head_data[o] : '0);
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
    one_port_per_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0({choice[3][o], choice[2][o], choice[1][o], choice[0][o]}));
  end
`endif

endmodule
