// Congestion-root detector of the central partition.
module qm_detector
  import qm_pkg::*;
#(
  parameter int BACKLOG_BITS = 12,
  parameter int THRESHOLD_BITS = 10
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [PORTS-1:0]                            enqueue_valid,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              enqueue_egress,
  input  logic [PORTS-1:0][VC_BITS-1:0]               enqueue_vc,
  input  logic [PORTS-1:0]                            passed_valid,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              passed_egress,
  input  logic [PORTS-1:0]                            answer_valid,
  input  logic [PORTS-1:0][1:0]                       answer_kind,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              answer_egress,
  input  logic [PORTS-1:0][VC_BITS-1:0]               answer_vc,
  input  logic [PORTS-1:0]                            release_valid,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              release_egress,
  input  logic [PORTS-1:0][VC_BITS-1:0]               release_vc,
  input  logic                                        detection_enable,
  input  logic [THRESHOLD_BITS-1:0]                   output_threshold,
  output logic [PORTS-1:0]                            notify_valid,
  output logic [PORTS-1:0][HOP_BITS-1:0]              notify_egress,
  output logic [PORTS-1:0][VC_BITS-1:0]               notify_vc,
  output logic [EGRESS_PORTS-1:0][BACKLOG_BITS-1:0]   backlog,
  output logic [EGRESS_PORTS-1:0]                     root
);

  localparam int TOKEN_BITS = HOP_BITS + VC_BITS;
  localparam int TOKENS = EGRESS_PORTS * VCS;

  // EVENT CAPTURE
  logic [PORTS-1:0]                 enqueue_valid_q;
  logic [PORTS-1:0][TOKEN_BITS-1:0] enqueue_token_q;
  logic [PORTS-1:0]                 drop_valid_q;
  logic [PORTS-1:0][TOKEN_BITS-1:0] drop_token_q;
  logic [PORTS-1:0]                 answer_valid_q;
  logic [PORTS-1:0]                 release_valid_q;
  logic [PORTS-1:0][TOKEN_BITS-1:0] release_token_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid_q <= '0;
      enqueue_token_q <= '0;
      drop_valid_q <= '0;
      drop_token_q <= '0;
      answer_valid_q <= '0;
      release_valid_q <= '0;
      release_token_q <= '0;
    end else begin
      enqueue_valid_q <= enqueue_valid;
      answer_valid_q <= answer_valid;
      release_valid_q <= release_valid;
      for (int p = 0; p < PORTS; p++) begin
        enqueue_token_q[p] <= {enqueue_egress[p], enqueue_vc[p]};
        drop_valid_q[p] <= answer_valid[p] & (answer_kind[p] == ANSWER_DROPPED);
        drop_token_q[p] <= {answer_egress[p], answer_vc[p]};
        release_token_q[p] <= {release_egress[p], release_vc[p]};
      end
    end
  end

  // BACKLOG COUNTERS
  // Sum the events of a cycle into a delta per counter and add it in the next cycle, to keep the decode
  // and the carry chain in separate cycles.
  logic [PORTS-1:0][EGRESS_PORTS-1:0] enqueue_hot;
  logic [PORTS-1:0][EGRESS_PORTS-1:0] passed_hot;
  logic [EGRESS_PORTS-1:0][3:0]       delta;
  logic [EGRESS_PORTS-1:0][3:0]       delta_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      enqueue_hot[p] = EGRESS_PORTS'(enqueue_valid_q[p]) << enqueue_token_q[p][TOKEN_BITS-1:VC_BITS];
      passed_hot[p] = EGRESS_PORTS'(passed_valid[p]) << passed_egress[p];
    end
    for (int e = 0; e < EGRESS_PORTS; e++) begin
      logic [2:0] up;
      logic [2:0] down;
      up = 3'(enqueue_hot[0][e]) + 3'(enqueue_hot[1][e]) + 3'(enqueue_hot[2][e]) + 3'(enqueue_hot[3][e]);
      down = 3'(passed_hot[0][e]) + 3'(passed_hot[1][e]) + 3'(passed_hot[2][e]) + 3'(passed_hot[3][e]);
      delta_next[e] = 4'(up) - 4'(down);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta <= '0;
      backlog <= '0;
      root <= '0;
    end else begin
      delta <= delta_next;
      for (int e = 0; e < EGRESS_PORTS; e++) begin
        backlog[e] <= backlog[e] + {{(BACKLOG_BITS - 4){delta[e][3]}}, delta[e]};
        root[e] <= (backlog[e] > BACKLOG_BITS'(output_threshold));
      end
    end
  end

  // LOOKUP
  // Look up the root and token of an enqueue event one cycle ahead of the notification. The outstanding
  // notification holds back a second event for the token, and the answer that could clear it comes
  // several cycles later.
  logic [PORTS-1:0][TOKENS-1:0]     token;
  logic [PORTS-1:0]                 candidate;
  logic [PORTS-1:0][TOKEN_BITS-1:0] candidate_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_token <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        candidate[p] <= enqueue_valid_q[p] & root[enqueue_token_q[p][TOKEN_BITS-1:VC_BITS]]
                      & ~token[p][enqueue_token_q[p]];
        candidate_token[p] <= enqueue_token_q[p];
      end
    end
  end

  // NOTIFICATIONS
  logic [PORTS-1:0] outstanding;
  logic [PORTS-1:0] notify;

  assign notify = candidate & ~outstanding & {PORTS{detection_enable}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_valid <= '0;
      notify_egress <= '0;
      notify_vc <= '0;
      outstanding <= '0;
    end else begin
      notify_valid <= notify;
      for (int p = 0; p < PORTS; p++) begin
        if (notify[p]) begin
          notify_egress[p] <= candidate_token[p][TOKEN_BITS-1:VC_BITS];
          notify_vc[p] <= candidate_token[p][VC_BITS-1:0];
          outstanding[p] <= 1'b1;
        end else if (answer_valid_q[p]) begin
          outstanding[p] <= 1'b0;
        end
      end
    end
  end

  // ROOT TOKENS
  // Let a notification win over a release or drop of the same token in that cycle, because it is the
  // newer event.
  logic [PORTS-1:0][TOKENS-1:0] token_set;
  logic [PORTS-1:0][TOKENS-1:0] token_clear;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      token_set[p] = TOKENS'(notify[p]) << candidate_token[p];
      token_clear[p] = (TOKENS'(drop_valid_q[p]) << drop_token_q[p])
                     | (TOKENS'(release_valid_q[p]) << release_token_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        token[p] <= token_set[p] | (token[p] & ~token_clear[p]);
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

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    answer_needs_notification: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      answer_valid_q[p] |-> outstanding[p]);
  end
`endif

endmodule
