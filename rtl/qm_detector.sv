// Congestion-root detector with backlog counts per egress port, root tokens and notifications to the ports.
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
  input  logic [PORTS-1:0]                            passed_valid,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              passed_egress,
  input  logic [PORTS-1:0]                            answer_valid,
  input  logic [PORTS-1:0][1:0]                       answer_kind,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              answer_egress,
  input  logic [PORTS-1:0]                            release_valid,
  input  logic [PORTS-1:0][HOP_BITS-1:0]              release_egress,
  input  logic                                        detection_enable,
  input  logic [THRESHOLD_BITS-1:0]                   output_threshold,
  output logic [PORTS-1:0]                            notify_valid,
  output logic [PORTS-1:0][HOP_BITS-1:0]              notify_egress,
  output logic [EGRESS_PORTS-1:0][BACKLOG_BITS-1:0]   backlog,
  output logic [EGRESS_PORTS-1:0]                     root
);

  // EVENT CAPTURE
  logic [PORTS-1:0]               enqueue_valid_q;
  logic [PORTS-1:0][HOP_BITS-1:0] enqueue_egress_q;
  logic [PORTS-1:0]               answer_valid_q;
  logic [PORTS-1:0][1:0]          answer_kind_q;
  logic [PORTS-1:0][HOP_BITS-1:0] answer_egress_q;
  logic [PORTS-1:0]               release_valid_q;
  logic [PORTS-1:0][HOP_BITS-1:0] release_egress_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid_q <= '0;
      enqueue_egress_q <= '0;
      answer_valid_q <= '0;
      answer_kind_q <= '0;
      answer_egress_q <= '0;
      release_valid_q <= '0;
      release_egress_q <= '0;
    end else begin
      enqueue_valid_q <= enqueue_valid;
      enqueue_egress_q <= enqueue_egress;
      answer_valid_q <= answer_valid;
      answer_kind_q <= answer_kind;
      answer_egress_q <= answer_egress;
      release_valid_q <= release_valid;
      release_egress_q <= release_egress;
    end
  end

  // BACKLOG COUNTERS

  // The events of a cycle are summed into a delta per counter first and added in the next cycle, to
  // keep the decode and the carry chain in separate cycles.
  logic [PORTS-1:0][EGRESS_PORTS-1:0] enqueue_hot;
  logic [PORTS-1:0][EGRESS_PORTS-1:0] passed_hot;
  logic [EGRESS_PORTS-1:0][3:0]       delta;
  logic [EGRESS_PORTS-1:0][3:0]       delta_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      enqueue_hot[p] = EGRESS_PORTS'(enqueue_valid_q[p]) << enqueue_egress_q[p];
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

  // NOTIFICATIONS
  logic [PORTS-1:0][EGRESS_PORTS-1:0] token;
  logic [PORTS-1:0]                   outstanding;
  logic [PORTS-1:0]                   notify;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      notify[p] = enqueue_valid_q[p] & detection_enable & ~outstanding[p]
                & root[enqueue_egress_q[p]] & ~token[p][enqueue_egress_q[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_valid <= '0;
      notify_egress <= '0;
      outstanding <= '0;
    end else begin
      notify_valid <= notify;
      for (int p = 0; p < PORTS; p++) begin
        if (enqueue_valid_q[p]) begin
          notify_egress[p] <= enqueue_egress_q[p];
        end
        if (notify[p]) begin
          outstanding[p] <= 1'b1;
        end else if (answer_valid_q[p]) begin
          outstanding[p] <= 1'b0;
        end
      end
    end
  end

  // ROOT TOKENS
  // A token set by a notification wins over a release or drop of the same egress port in that cycle,
  // because the notification is the newer event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < EGRESS_PORTS; e++) begin
          if (notify[p] && (enqueue_egress_q[p] == HOP_BITS'(e))) begin
            token[p][e] <= 1'b1;
          end else if (answer_valid_q[p] && (answer_kind_q[p] == ANSWER_DROPPED)
                       && (answer_egress_q[p] == HOP_BITS'(e))) begin
            token[p][e] <= 1'b0;
          end else if (release_valid_q[p] && (release_egress_q[p] == HOP_BITS'(e))) begin
            token[p][e] <= 1'b0;
          end
        end
      end
    end
  end

  // CHECKS
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    answer_needs_notification: assert property (@(posedge clk) disable iff (!rst_n)
      answer_valid_q[p] |-> outstanding[p]);
  end

endmodule
