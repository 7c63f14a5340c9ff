// Central partition of the tile.
module qm_central
  import qm_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,
  input  logic [CENTRAL_SCAN_CHAINS-1:0]       scan_in,
  output logic [CENTRAL_SCAN_CHAINS-1:0]       scan_out,

  // PORT 0
  input  logic [OUTPUTS-1:0]                       xq0_req_valid,
  input  logic [OUTPUTS*VC_BITS-1:0]               xq0_req_vc,
  input  logic [OUTPUTS*LENGTH_BITS-1:0]           xq0_req_length,
  input  logic [OUTPUTS-1:0]                       xq0_req_whole,
  input  logic                                     xq0_tail_valid,
  input  logic [1:0]                               xq0_tail_output,
  input  logic                                     xq0_read_steady,
  input  logic [OUTPUTS-1:0]                       xq0_output_whole,
  input  logic                                     xq0_flit_valid,
  input  logic [1:0]                               xq0_flit_output,
  input  logic [VC_BITS-1:0]                       xq0_flit_vc,
  input  logic                                     xq0_flit_head,
  input  logic                                     xq0_flit_tail,
  input  logic                                     xq0_flit_error,
  input  logic [HOP_BITS-1:0]                      xq0_flit_egress,
  input  logic [FLIT_BITS-1:0]                     xq0_flit_data,
  input  logic                                     xq0_enqueue_valid,
  input  logic [HOP_BITS-1:0]                      xq0_enqueue_egress,
  input  logic [VC_BITS-1:0]                       xq0_enqueue_vc,
  input  logic                                     xq0_answer_valid,
  input  logic [1:0]                               xq0_answer_kind,
  input  logic [HOP_BITS-1:0]                      xq0_answer_egress,
  input  logic [VC_BITS-1:0]                       xq0_answer_vc,
  input  logic                                     xq0_release_valid,
  input  logic [HOP_BITS-1:0]                      xq0_release_egress,
  input  logic [VC_BITS-1:0]                       xq0_release_vc,
  input  logic                                     xq0_msg_ready,
  output logic                                     xq0_grant_valid,
  output logic [1:0]                               xq0_grant_output,
  output logic [OUTPUTS*VCS-1:0]                   xq0_credit_ok,
  output logic                                     xq0_notify_valid,
  output logic [HOP_BITS-1:0]                      xq0_notify_egress,
  output logic [VC_BITS-1:0]                       xq0_notify_vc,
  output logic                                     xq0_msg_valid,
  output logic [MSG_BITS-1:0]                      xq0_msg,

  // PORT 1
  input  logic [OUTPUTS-1:0]                       xq1_req_valid,
  input  logic [OUTPUTS*VC_BITS-1:0]               xq1_req_vc,
  input  logic [OUTPUTS*LENGTH_BITS-1:0]           xq1_req_length,
  input  logic [OUTPUTS-1:0]                       xq1_req_whole,
  input  logic                                     xq1_tail_valid,
  input  logic [1:0]                               xq1_tail_output,
  input  logic                                     xq1_read_steady,
  input  logic [OUTPUTS-1:0]                       xq1_output_whole,
  input  logic                                     xq1_flit_valid,
  input  logic [1:0]                               xq1_flit_output,
  input  logic [VC_BITS-1:0]                       xq1_flit_vc,
  input  logic                                     xq1_flit_head,
  input  logic                                     xq1_flit_tail,
  input  logic                                     xq1_flit_error,
  input  logic [HOP_BITS-1:0]                      xq1_flit_egress,
  input  logic [FLIT_BITS-1:0]                     xq1_flit_data,
  input  logic                                     xq1_enqueue_valid,
  input  logic [HOP_BITS-1:0]                      xq1_enqueue_egress,
  input  logic [VC_BITS-1:0]                       xq1_enqueue_vc,
  input  logic                                     xq1_answer_valid,
  input  logic [1:0]                               xq1_answer_kind,
  input  logic [HOP_BITS-1:0]                      xq1_answer_egress,
  input  logic [VC_BITS-1:0]                       xq1_answer_vc,
  input  logic                                     xq1_release_valid,
  input  logic [HOP_BITS-1:0]                      xq1_release_egress,
  input  logic [VC_BITS-1:0]                       xq1_release_vc,
  input  logic                                     xq1_msg_ready,
  output logic                                     xq1_grant_valid,
  output logic [1:0]                               xq1_grant_output,
  output logic [OUTPUTS*VCS-1:0]                   xq1_credit_ok,
  output logic                                     xq1_notify_valid,
  output logic [HOP_BITS-1:0]                      xq1_notify_egress,
  output logic [VC_BITS-1:0]                       xq1_notify_vc,
  output logic                                     xq1_msg_valid,
  output logic [MSG_BITS-1:0]                      xq1_msg,

  // PORT 2
  input  logic [OUTPUTS-1:0]                       xq2_req_valid,
  input  logic [OUTPUTS*VC_BITS-1:0]               xq2_req_vc,
  input  logic [OUTPUTS*LENGTH_BITS-1:0]           xq2_req_length,
  input  logic [OUTPUTS-1:0]                       xq2_req_whole,
  input  logic                                     xq2_tail_valid,
  input  logic [1:0]                               xq2_tail_output,
  input  logic                                     xq2_read_steady,
  input  logic [OUTPUTS-1:0]                       xq2_output_whole,
  input  logic                                     xq2_flit_valid,
  input  logic [1:0]                               xq2_flit_output,
  input  logic [VC_BITS-1:0]                       xq2_flit_vc,
  input  logic                                     xq2_flit_head,
  input  logic                                     xq2_flit_tail,
  input  logic                                     xq2_flit_error,
  input  logic [HOP_BITS-1:0]                      xq2_flit_egress,
  input  logic [FLIT_BITS-1:0]                     xq2_flit_data,
  input  logic                                     xq2_enqueue_valid,
  input  logic [HOP_BITS-1:0]                      xq2_enqueue_egress,
  input  logic [VC_BITS-1:0]                       xq2_enqueue_vc,
  input  logic                                     xq2_answer_valid,
  input  logic [1:0]                               xq2_answer_kind,
  input  logic [HOP_BITS-1:0]                      xq2_answer_egress,
  input  logic [VC_BITS-1:0]                       xq2_answer_vc,
  input  logic                                     xq2_release_valid,
  input  logic [HOP_BITS-1:0]                      xq2_release_egress,
  input  logic [VC_BITS-1:0]                       xq2_release_vc,
  input  logic                                     xq2_msg_ready,
  output logic                                     xq2_grant_valid,
  output logic [1:0]                               xq2_grant_output,
  output logic [OUTPUTS*VCS-1:0]                   xq2_credit_ok,
  output logic                                     xq2_notify_valid,
  output logic [HOP_BITS-1:0]                      xq2_notify_egress,
  output logic [VC_BITS-1:0]                       xq2_notify_vc,
  output logic                                     xq2_msg_valid,
  output logic [MSG_BITS-1:0]                      xq2_msg,

  // PORT 3
  input  logic [OUTPUTS-1:0]                       xq3_req_valid,
  input  logic [OUTPUTS*VC_BITS-1:0]               xq3_req_vc,
  input  logic [OUTPUTS*LENGTH_BITS-1:0]           xq3_req_length,
  input  logic [OUTPUTS-1:0]                       xq3_req_whole,
  input  logic                                     xq3_tail_valid,
  input  logic [1:0]                               xq3_tail_output,
  input  logic                                     xq3_read_steady,
  input  logic [OUTPUTS-1:0]                       xq3_output_whole,
  input  logic                                     xq3_flit_valid,
  input  logic [1:0]                               xq3_flit_output,
  input  logic [VC_BITS-1:0]                       xq3_flit_vc,
  input  logic                                     xq3_flit_head,
  input  logic                                     xq3_flit_tail,
  input  logic                                     xq3_flit_error,
  input  logic [HOP_BITS-1:0]                      xq3_flit_egress,
  input  logic [FLIT_BITS-1:0]                     xq3_flit_data,
  input  logic                                     xq3_enqueue_valid,
  input  logic [HOP_BITS-1:0]                      xq3_enqueue_egress,
  input  logic [VC_BITS-1:0]                       xq3_enqueue_vc,
  input  logic                                     xq3_answer_valid,
  input  logic [1:0]                               xq3_answer_kind,
  input  logic [HOP_BITS-1:0]                      xq3_answer_egress,
  input  logic [VC_BITS-1:0]                       xq3_answer_vc,
  input  logic                                     xq3_release_valid,
  input  logic [HOP_BITS-1:0]                      xq3_release_egress,
  input  logic [VC_BITS-1:0]                       xq3_release_vc,
  input  logic                                     xq3_msg_ready,
  output logic                                     xq3_grant_valid,
  output logic [1:0]                               xq3_grant_output,
  output logic [OUTPUTS*VCS-1:0]                   xq3_credit_ok,
  output logic                                     xq3_notify_valid,
  output logic [HOP_BITS-1:0]                      xq3_notify_egress,
  output logic [VC_BITS-1:0]                       xq3_notify_vc,
  output logic                                     xq3_msg_valid,
  output logic [MSG_BITS-1:0]                      xq3_msg,

  // TILE OUTPUT 0
  output logic                                     tx0_valid,
  output logic [VC_BITS-1:0]                       tx0_vc,
  output logic                                     tx0_head,
  output logic                                     tx0_tail,
  output logic                                     tx0_error,
  output logic [FLIT_BITS-1:0]                     tx0_data,
  output logic                                     tx0_link_up,
  input  logic                                     tx0_ready,
  input  logic [VCS-1:0]                           tx0_credit,
  input  logic                                     tx0_msg_valid,
  input  logic [MSG_BITS-1:0]                      tx0_msg,
  output logic                                     tx0_msg_ready,

  // TILE OUTPUT 1
  output logic                                     tx1_valid,
  output logic [VC_BITS-1:0]                       tx1_vc,
  output logic                                     tx1_head,
  output logic                                     tx1_tail,
  output logic                                     tx1_error,
  output logic [FLIT_BITS-1:0]                     tx1_data,
  output logic                                     tx1_link_up,
  input  logic                                     tx1_ready,
  input  logic [VCS-1:0]                           tx1_credit,
  input  logic                                     tx1_msg_valid,
  input  logic [MSG_BITS-1:0]                      tx1_msg,
  output logic                                     tx1_msg_ready,

  // TILE OUTPUT 2
  output logic                                     tx2_valid,
  output logic [VC_BITS-1:0]                       tx2_vc,
  output logic                                     tx2_head,
  output logic                                     tx2_tail,
  output logic                                     tx2_error,
  output logic [FLIT_BITS-1:0]                     tx2_data,
  output logic                                     tx2_link_up,
  input  logic                                     tx2_ready,
  input  logic [VCS-1:0]                           tx2_credit,
  input  logic                                     tx2_msg_valid,
  input  logic [MSG_BITS-1:0]                      tx2_msg,
  output logic                                     tx2_msg_ready,

  // TILE OUTPUT 3
  output logic                                     tx3_valid,
  output logic [VC_BITS-1:0]                       tx3_vc,
  output logic                                     tx3_head,
  output logic                                     tx3_tail,
  output logic                                     tx3_error,
  output logic [FLIT_BITS-1:0]                     tx3_data,
  output logic                                     tx3_link_up,
  input  logic                                     tx3_ready,
  input  logic [VCS-1:0]                           tx3_credit,
  input  logic                                     tx3_msg_valid,
  input  logic [MSG_BITS-1:0]                      tx3_msg,
  output logic                                     tx3_msg_ready,

  // REGISTER BUS
  input  logic                                     cfg_valid,
  input  logic                                     cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]              cfg_address,
  input  logic [31:0]                              cfg_wdata,
  output logic                                     cfg_ack,
  output logic [31:0]                              cfg_rdata
);

  localparam int BACKLOG_BITS = 11;     // four ports of 448 slots and their read pipelines
  localparam int THRESHOLD_BITS = 10;

  // RESET
  logic rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // scan chains stitched in the layout
  assign scan_out = '0;

  // PORT BUNDLES
  logic [PORTS-1:0][OUTPUTS-1:0]                  req_valid;
  logic [PORTS-1:0][OUTPUTS-1:0][VC_BITS-1:0]     req_vc;
  logic [PORTS-1:0][OUTPUTS-1:0][LENGTH_BITS-1:0] req_length;
  logic [PORTS-1:0][OUTPUTS-1:0]                  req_whole;
  logic [PORTS-1:0]                               tail_valid;
  logic [PORTS-1:0][1:0]                          tail_output;
  logic [PORTS-1:0]                               read_steady;
  logic [PORTS-1:0][OUTPUTS-1:0]                  output_whole;
  logic [PORTS-1:0]                               flit_valid;
  logic [PORTS-1:0][1:0]                          flit_output;
  logic [PORTS-1:0][VC_BITS-1:0]                  flit_vc;
  logic [PORTS-1:0]                               flit_head;
  logic [PORTS-1:0]                               flit_tail;
  logic [PORTS-1:0]                               flit_error;
  logic [PORTS-1:0][HOP_BITS-1:0]                 flit_egress;
  logic [PORTS-1:0][FLIT_BITS-1:0]                flit_data;
  logic [PORTS-1:0]                               enqueue_valid;
  logic [PORTS-1:0][HOP_BITS-1:0]                 enqueue_egress;
  logic [PORTS-1:0][VC_BITS-1:0]                  enqueue_vc;
  logic [PORTS-1:0]                               answer_valid;
  logic [PORTS-1:0][1:0]                          answer_kind;
  logic [PORTS-1:0][HOP_BITS-1:0]                 answer_egress;
  logic [PORTS-1:0][VC_BITS-1:0]                  answer_vc;
  logic [PORTS-1:0]                               release_valid;
  logic [PORTS-1:0][HOP_BITS-1:0]                 release_egress;
  logic [PORTS-1:0][VC_BITS-1:0]                  release_vc;
  logic [PORTS-1:0]                               msg_ready;
  logic [PORTS-1:0]                               grant_valid;
  logic [PORTS-1:0][1:0]                          grant_output;
  logic [PORTS-1:0]                               notify_valid;
  logic [PORTS-1:0][HOP_BITS-1:0]                 notify_egress;
  logic [PORTS-1:0][VC_BITS-1:0]                  notify_vc;
  logic [PORTS-1:0]                               msg_valid;
  logic [PORTS-1:0][MSG_BITS-1:0]                 msg;

  assign req_valid = {xq3_req_valid, xq2_req_valid, xq1_req_valid, xq0_req_valid};
  assign req_vc = {xq3_req_vc, xq2_req_vc, xq1_req_vc, xq0_req_vc};
  assign req_length = {xq3_req_length, xq2_req_length, xq1_req_length, xq0_req_length};
  assign req_whole = {xq3_req_whole, xq2_req_whole, xq1_req_whole, xq0_req_whole};
  assign tail_valid = {xq3_tail_valid, xq2_tail_valid, xq1_tail_valid, xq0_tail_valid};
  assign tail_output = {xq3_tail_output, xq2_tail_output, xq1_tail_output, xq0_tail_output};
  assign read_steady = {xq3_read_steady, xq2_read_steady, xq1_read_steady, xq0_read_steady};
  assign output_whole = {xq3_output_whole, xq2_output_whole, xq1_output_whole, xq0_output_whole};
  assign flit_valid = {xq3_flit_valid, xq2_flit_valid, xq1_flit_valid, xq0_flit_valid};
  assign flit_output = {xq3_flit_output, xq2_flit_output, xq1_flit_output, xq0_flit_output};
  assign flit_vc = {xq3_flit_vc, xq2_flit_vc, xq1_flit_vc, xq0_flit_vc};
  assign flit_head = {xq3_flit_head, xq2_flit_head, xq1_flit_head, xq0_flit_head};
  assign flit_tail = {xq3_flit_tail, xq2_flit_tail, xq1_flit_tail, xq0_flit_tail};
  assign flit_error = {xq3_flit_error, xq2_flit_error, xq1_flit_error, xq0_flit_error};
  assign flit_egress = {xq3_flit_egress, xq2_flit_egress, xq1_flit_egress, xq0_flit_egress};
  assign flit_data = {xq3_flit_data, xq2_flit_data, xq1_flit_data, xq0_flit_data};
  assign enqueue_valid = {xq3_enqueue_valid, xq2_enqueue_valid, xq1_enqueue_valid, xq0_enqueue_valid};
  assign enqueue_egress = {xq3_enqueue_egress, xq2_enqueue_egress, xq1_enqueue_egress, xq0_enqueue_egress};
  assign enqueue_vc = {xq3_enqueue_vc, xq2_enqueue_vc, xq1_enqueue_vc, xq0_enqueue_vc};
  assign answer_valid = {xq3_answer_valid, xq2_answer_valid, xq1_answer_valid, xq0_answer_valid};
  assign answer_kind = {xq3_answer_kind, xq2_answer_kind, xq1_answer_kind, xq0_answer_kind};
  assign answer_egress = {xq3_answer_egress, xq2_answer_egress, xq1_answer_egress, xq0_answer_egress};
  assign answer_vc = {xq3_answer_vc, xq2_answer_vc, xq1_answer_vc, xq0_answer_vc};
  assign release_valid = {xq3_release_valid, xq2_release_valid, xq1_release_valid, xq0_release_valid};
  assign release_egress = {xq3_release_egress, xq2_release_egress, xq1_release_egress, xq0_release_egress};
  assign release_vc = {xq3_release_vc, xq2_release_vc, xq1_release_vc, xq0_release_vc};
  assign msg_ready = {xq3_msg_ready, xq2_msg_ready, xq1_msg_ready, xq0_msg_ready};

  assign xq0_grant_valid = grant_valid[0];
  assign xq1_grant_valid = grant_valid[1];
  assign xq2_grant_valid = grant_valid[2];
  assign xq3_grant_valid = grant_valid[3];
  assign xq0_grant_output = grant_output[0];
  assign xq1_grant_output = grant_output[1];
  assign xq2_grant_output = grant_output[2];
  assign xq3_grant_output = grant_output[3];
  assign xq0_notify_valid = notify_valid[0];
  assign xq1_notify_valid = notify_valid[1];
  assign xq2_notify_valid = notify_valid[2];
  assign xq3_notify_valid = notify_valid[3];
  assign xq0_notify_egress = notify_egress[0];
  assign xq1_notify_egress = notify_egress[1];
  assign xq2_notify_egress = notify_egress[2];
  assign xq3_notify_egress = notify_egress[3];
  assign xq0_notify_vc = notify_vc[0];
  assign xq1_notify_vc = notify_vc[1];
  assign xq2_notify_vc = notify_vc[2];
  assign xq3_notify_vc = notify_vc[3];
  assign xq0_msg_valid = msg_valid[0];
  assign xq1_msg_valid = msg_valid[1];
  assign xq2_msg_valid = msg_valid[2];
  assign xq3_msg_valid = msg_valid[3];
  assign xq0_msg = msg[0];
  assign xq1_msg = msg[1];
  assign xq2_msg = msg[2];
  assign xq3_msg = msg[3];

  // OUTPUT BUNDLES
  logic [OUTPUTS-1:0][VCS-1:0]           credit_return;
  logic [OUTPUTS-1:0]                    output_ready;
  logic [OUTPUTS-1:0]                    tx_msg_valid;
  logic [OUTPUTS-1:0][MSG_BITS-1:0]      tx_msg;
  logic [OUTPUTS-1:0]                    tx_msg_ready;
  logic [OUTPUTS-1:0][VCS-1:0]           credit_ok;
  logic                                  link_up;
  logic [OUTPUTS-1:0]                    tx_valid;
  logic [OUTPUTS-1:0][VC_BITS-1:0]       tx_vc;
  logic [OUTPUTS-1:0]                    tx_head;
  logic [OUTPUTS-1:0]                    tx_tail;
  logic [OUTPUTS-1:0]                    tx_error;
  logic [OUTPUTS-1:0][FLIT_BITS-1:0]     tx_data;

  assign credit_return = {tx3_credit, tx2_credit, tx1_credit, tx0_credit};
  assign output_ready = {tx3_ready, tx2_ready, tx1_ready, tx0_ready};
  assign tx_msg_valid = {tx3_msg_valid, tx2_msg_valid, tx1_msg_valid, tx0_msg_valid};
  assign tx_msg = {tx3_msg, tx2_msg, tx1_msg, tx0_msg};

  assign xq0_credit_ok = credit_ok;
  assign xq1_credit_ok = credit_ok;
  assign xq2_credit_ok = credit_ok;
  assign xq3_credit_ok = credit_ok;

  assign tx0_valid = tx_valid[0];
  assign tx1_valid = tx_valid[1];
  assign tx2_valid = tx_valid[2];
  assign tx3_valid = tx_valid[3];
  assign tx0_vc = tx_vc[0];
  assign tx1_vc = tx_vc[1];
  assign tx2_vc = tx_vc[2];
  assign tx3_vc = tx_vc[3];
  assign tx0_head = tx_head[0];
  assign tx1_head = tx_head[1];
  assign tx2_head = tx_head[2];
  assign tx3_head = tx_head[3];
  assign tx0_tail = tx_tail[0];
  assign tx1_tail = tx_tail[1];
  assign tx2_tail = tx_tail[2];
  assign tx3_tail = tx_tail[3];
  assign tx0_error = tx_error[0];
  assign tx1_error = tx_error[1];
  assign tx2_error = tx_error[2];
  assign tx3_error = tx_error[3];
  assign tx0_data = tx_data[0];
  assign tx1_data = tx_data[1];
  assign tx2_data = tx_data[2];
  assign tx3_data = tx_data[3];
  assign tx0_link_up = link_up;
  assign tx1_link_up = link_up;
  assign tx2_link_up = link_up;
  assign tx3_link_up = link_up;
  assign tx0_msg_ready = tx_msg_ready[0];
  assign tx1_msg_ready = tx_msg_ready[1];
  assign tx2_msg_ready = tx_msg_ready[2];
  assign tx3_msg_ready = tx_msg_ready[3];

  // ALLOCATOR AND CREDITS
  logic [OUTPUTS-1:0]      tail_passed;
  logic [OUTPUTS-1:0]      discard;
  logic [PORTS-1:0]        passed_valid;

  qm_allocator u_allocator (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_vc        (req_vc),
    .req_length    (req_length),
    .req_whole     (req_whole),
    .tail_valid    (tail_valid),
    .tail_output   (tail_output),
    .read_steady   (read_steady),
    .output_whole  (output_whole),
    .credit_return (credit_return),
    .tail_passed   (tail_passed),
    .flit_passed   (passed_valid),
    .output_ready  (output_ready),
    .grant_valid   (grant_valid),
    .grant_output  (grant_output),
    .credit_ok     (credit_ok),
    .discard       (discard),
    .link_up       (link_up)
  );

  // CROSSBAR
  logic [PORTS-1:0][HOP_BITS-1:0] passed_egress;
  logic [OUTPUTS-1:0]             discarded;

  qm_crossbar u_crossbar (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flit_valid    (flit_valid),
    .flit_output   (flit_output),
    .flit_vc       (flit_vc),
    .flit_head     (flit_head),
    .flit_tail     (flit_tail),
    .flit_error    (flit_error),
    .flit_egress   (flit_egress),
    .flit_data     (flit_data),
    .discard       (discard),
    .tail_passed   (tail_passed),
    .passed_valid  (passed_valid),
    .passed_egress (passed_egress),
    .tx_valid      (tx_valid),
    .tx_vc         (tx_vc),
    .tx_head       (tx_head),
    .tx_tail       (tx_tail),
    .tx_error      (tx_error),
    .discarded     (discarded),
    .tx_data       (tx_data)
  );

  // DETECTOR
  logic                                      detection_enable;
  logic [THRESHOLD_BITS-1:0]                 output_threshold;
  logic [EGRESS_PORTS-1:0][BACKLOG_BITS-1:0] backlog;
  logic [EGRESS_PORTS-1:0]                   root;

  qm_detector #(
    .BACKLOG_BITS   (BACKLOG_BITS),
    .THRESHOLD_BITS (THRESHOLD_BITS)
  ) u_detector (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .enqueue_valid    (enqueue_valid),
    .enqueue_egress   (enqueue_egress),
    .enqueue_vc       (enqueue_vc),
    .passed_valid     (passed_valid),
    .passed_egress    (passed_egress),
    .answer_valid     (answer_valid),
    .answer_kind      (answer_kind),
    .answer_egress    (answer_egress),
    .answer_vc        (answer_vc),
    .release_valid    (release_valid),
    .release_egress   (release_egress),
    .release_vc       (release_vc),
    .detection_enable (detection_enable),
    .output_threshold (output_threshold),
    .notify_valid     (notify_valid),
    .notify_egress    (notify_egress),
    .notify_vc        (notify_vc),
    .backlog          (backlog),
    .root             (root)
  );

  // MESSAGE ROUTING
  qm_message_router u_message_router (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .tx_msg_valid (tx_msg_valid),
    .tx_msg       (tx_msg),
    .tx_msg_ready (tx_msg_ready),
    .output_ready (output_ready),
    .msg_ready    (msg_ready),
    .msg_valid    (msg_valid),
    .msg          (msg)
  );

  // REGISTERS
  qm_central_registers #(
    .BACKLOG_BITS   (BACKLOG_BITS),
    .THRESHOLD_BITS (THRESHOLD_BITS)
  ) u_registers (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .notifications    (notify_valid),
    .discarded_flits  (discarded),
    .flits_out        (tx_valid),
    .root             (root),
    .backlog          (backlog),
    .detection_enable (detection_enable),
    .output_threshold (output_threshold)
  );

endmodule
