// Registered 4x4 crossbar of 256-bit flits.
module qm_crossbar
  import qm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [PORTS-1:0]                        flit_valid,
  input  logic [PORTS-1:0][1:0]                   flit_output,
  input  logic [PORTS-1:0][VC_BITS-1:0]           flit_vc,
  input  logic [PORTS-1:0]                        flit_head,
  input  logic [PORTS-1:0]                        flit_tail,
  input  logic [PORTS-1:0]                        flit_error,
  input  logic [PORTS-1:0][HOP_BITS-1:0]          flit_egress,
  input  logic [PORTS-1:0][FLIT_BITS-1:0]         flit_data,
  input  logic [OUTPUTS-1:0]                      discard,
  output logic [OUTPUTS-1:0]                      tail_passed,
  output logic [PORTS-1:0]                        passed_valid,
  output logic [PORTS-1:0][HOP_BITS-1:0]          passed_egress,
  output logic [OUTPUTS-1:0]                      tx_valid,
  output logic [OUTPUTS-1:0][VC_BITS-1:0]         tx_vc,
  output logic [OUTPUTS-1:0]                      tx_head,
  output logic [OUTPUTS-1:0]                      tx_tail,
  output logic [OUTPUTS-1:0]                      tx_error,
  output logic [OUTPUTS-1:0]                      discarded,
  output logic [OUTPUTS-1:0][FLIT_BITS-1:0]       tx_data
);

  // INPUT REGISTERS
  logic [PORTS-1:0]                in_valid;
  logic [PORTS-1:0][1:0]           in_output;
  logic [PORTS-1:0][VC_BITS-1:0]   in_vc;
  logic [PORTS-1:0]                in_head;
  logic [PORTS-1:0]                in_tail;
  logic [PORTS-1:0]                in_error;
  logic [PORTS-1:0][HOP_BITS-1:0]  in_egress;
  logic [PORTS-1:0][FLIT_BITS-1:0] in_data;
  logic [OUTPUTS-1:0][PORTS-1:0]   in_select;   // valid flit of the port toward the output

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_select <= '0;
    end else begin
      in_valid <= flit_valid;
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int p = 0; p < PORTS; p++) begin
          in_select[o][p] <= flit_valid[p] && flit_output[p] == 2'(o);
        end
      end
    end
  end

  // Keep the gates open in reset so that the synchronous reset reaches the gated registers.
  for (genvar p = 0; p < PORTS; p++) begin : g_input
    logic input_clk;

    qm_clock_gate u_gate (
      .clk       (clk),
      .enable    (flit_valid[p] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    logic [1:0]           output_q;
    logic [VC_BITS-1:0]   vc_q;
    logic                 head_q;
    logic                 tail_q;
    logic                 error_q;
    logic [HOP_BITS-1:0]  egress_q;
    logic [FLIT_BITS-1:0] data_q;

    always_ff @(posedge input_clk) begin
      if (!rst_n) begin
        output_q <= '0;
        vc_q <= '0;
        head_q <= 1'b0;
        tail_q <= 1'b0;
        error_q <= 1'b0;
        egress_q <= '0;
        data_q <= '0;
      end else begin
        output_q <= flit_output[p];
        vc_q <= flit_vc[p];
        head_q <= flit_head[p];
        tail_q <= flit_tail[p];
        error_q <= flit_error[p] & flit_tail[p];
        egress_q <= flit_egress[p];
        data_q <= flit_data[p];
      end
    end

    assign in_output[p] = output_q;
    assign in_vc[p] = vc_q;
    assign in_head[p] = head_q;
    assign in_tail[p] = tail_q;
    assign in_error[p] = error_q;
    assign in_egress[p] = egress_q;
    assign in_data[p] = data_q;
  end

  // PASSING FLITS
  always_comb begin
    tail_passed = '0;
    for (int p = 0; p < PORTS; p++) begin
      passed_valid[p] = in_valid[p];
      passed_egress[p] = in_egress[p];
      for (int o = 0; o < OUTPUTS; o++) begin
        if (in_valid[p] && in_tail[p] && (in_output[p] == 2'(o))) begin
          tail_passed[o] = 1'b1;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  logic [OUTPUTS-1:0] out_flit;
  logic [OUTPUTS-1:0] out_valid_next;

  // Select per flit, because the port that sends toward an output can change from one cycle to the
  // next.
  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      out_flit[o] = |in_select[o];
      out_valid_next[o] = out_flit[o] & ~discard[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      discarded <= '0;
    end else begin
      tx_valid <= out_valid_next;
      discarded <= out_flit & discard;
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic output_clk;

    qm_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_valid_next[o] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    logic [VC_BITS-1:0]   vc_q;
    logic                 head_q;
    logic                 tail_q;
    logic                 error_q;
    logic [FLIT_BITS-1:0] data_n;   // complement of tx_data
    logic [VC_BITS-1:0]   vc_in;
    logic                 head_in;
    logic                 tail_in;
    logic                 error_in;
    logic [FLIT_BITS-1:0] data_in;

    always_comb begin
      vc_in = '0;
      head_in = 1'b0;
      tail_in = 1'b0;
      error_in = 1'b0;
      data_in = '0;
      for (int p = 0; p < PORTS; p++) begin
        vc_in = vc_in | (in_vc[p] & {VC_BITS{in_select[o][p]}});
        head_in = head_in | (in_head[p] & in_select[o][p]);
        tail_in = tail_in | (in_tail[p] & in_select[o][p]);
        error_in = error_in | (in_error[p] & in_select[o][p]);
        data_in = data_in | (in_data[p] & {FLIT_BITS{in_select[o][p]}});
      end
    end

    // The data register holds the complement, because the kit's flops have an inverted output only. Its
    // output then reaches the partition pins without an inverter on each of the 256 bits.
    always_ff @(posedge output_clk) begin
      if (!rst_n) begin
        vc_q <= '0;
        head_q <= 1'b0;
        tail_q <= 1'b0;
        error_q <= 1'b0;
        data_n <= '1;
      end else begin
        vc_q <= vc_in;
        head_q <= head_in;
        tail_q <= tail_in;
        error_q <= error_in;
        data_n <= ~data_in;
      end
    end

    assign tx_vc[o] = vc_q;
    assign tx_head[o] = head_q;
    assign tx_tail[o] = tail_q;
    assign tx_error[o] = error_q;
    assign tx_data[o] = ~data_n;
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

  // Packets not interleaved at an output
  logic [OUTPUTS-1:0]      packet_open;
  logic [OUTPUTS-1:0][1:0] packet_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= '0;
      packet_port <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (in_select[o][p]) begin
            packet_open[o] <= !in_tail[p];
            packet_port[o] <= 2'(p);
          end
        end
      end
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_check
    one_port_per_output: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0(in_select[o]));
    select_matches_input: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      out_flit[o] == (|(in_valid & {in_output[3] == 2'(o), in_output[2] == 2'(o), in_output[1] == 2'(o),
                                    in_output[0] == 2'(o)})));
    body_from_same_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (out_flit[o] && packet_open[o]) |-> (in_select[o][packet_port[o]] && !(|(in_head & in_select[o]))));
    head_after_tail: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (out_flit[o] && !packet_open[o]) |-> (|(in_head & in_select[o])));
  end
`endif

endmodule
