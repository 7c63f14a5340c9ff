// Top of the queue manager tile.
module qm_tile
  import qm_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 clk_reg,
  input  logic                                 rst_core_n,
  input  logic                                 rst_reg_n,
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  output logic [SCAN_CHAINS-1:0]               scan_out,

  // RECEIVE LINK 0
  input  logic                                     rx0_valid,
  input  logic [VC_BITS-1:0]                       rx0_vc,
  input  logic                                     rx0_head,
  input  logic                                     rx0_tail,
  input  logic                                     rx0_error,
  input  logic [FLIT_BITS-1:0]                     rx0_data,
  input  logic                                     rx0_link_up,
  output logic                                     rx0_ready,
  output logic [VCS-1:0]                           rx0_credit,
  output logic                                     rx0_msg_valid,
  output logic [MSG_BITS-1:0]                      rx0_msg,
  input  logic                                     rx0_msg_ready,

  // RECEIVE LINK 1
  input  logic                                     rx1_valid,
  input  logic [VC_BITS-1:0]                       rx1_vc,
  input  logic                                     rx1_head,
  input  logic                                     rx1_tail,
  input  logic                                     rx1_error,
  input  logic [FLIT_BITS-1:0]                     rx1_data,
  input  logic                                     rx1_link_up,
  output logic                                     rx1_ready,
  output logic [VCS-1:0]                           rx1_credit,
  output logic                                     rx1_msg_valid,
  output logic [MSG_BITS-1:0]                      rx1_msg,
  input  logic                                     rx1_msg_ready,

  // RECEIVE LINK 2
  input  logic                                     rx2_valid,
  input  logic [VC_BITS-1:0]                       rx2_vc,
  input  logic                                     rx2_head,
  input  logic                                     rx2_tail,
  input  logic                                     rx2_error,
  input  logic [FLIT_BITS-1:0]                     rx2_data,
  input  logic                                     rx2_link_up,
  output logic                                     rx2_ready,
  output logic [VCS-1:0]                           rx2_credit,
  output logic                                     rx2_msg_valid,
  output logic [MSG_BITS-1:0]                      rx2_msg,
  input  logic                                     rx2_msg_ready,

  // RECEIVE LINK 3
  input  logic                                     rx3_valid,
  input  logic [VC_BITS-1:0]                       rx3_vc,
  input  logic                                     rx3_head,
  input  logic                                     rx3_tail,
  input  logic                                     rx3_error,
  input  logic [FLIT_BITS-1:0]                     rx3_data,
  input  logic                                     rx3_link_up,
  output logic                                     rx3_ready,
  output logic [VCS-1:0]                           rx3_credit,
  output logic                                     rx3_msg_valid,
  output logic [MSG_BITS-1:0]                      rx3_msg,
  input  logic                                     rx3_msg_ready,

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

  // REGISTER PORT
  input  logic                                     reg_req,
  input  logic                                     reg_write,
  input  logic [15:0]                              reg_addr,
  input  logic [31:0]                              reg_wdata,
  output logic                                     reg_ack,
  output logic [31:0]                              reg_rdata
);

  logic                                 core_reset_sync_n;  // toward the partitions
  logic                                 core_reset_n;
  logic                                 reg_reset_n;

  logic                                 request_level;
  logic                                 held_write;
  logic [15:0]                          held_address;
  logic [31:0]                          held_wdata;
  logic                                 acknowledge_level;
  logic [31:0]                          held_rdata;

  logic [PORTS:0]                       cfg_valid;
  logic                                 cfg_write;
  logic [CFG_ADDRESS_BITS-1:0]          cfg_address;
  logic [31:0]                          cfg_wdata;
  logic [PORTS:0]                       cfg_ack;
  logic [PORTS:0][31:0]                 cfg_rdata;

  logic [OUTPUTS-1:0]                   xq0_req_valid;
  logic [OUTPUTS*VC_BITS-1:0]           xq0_req_vc;
  logic [OUTPUTS*LENGTH_BITS-1:0]       xq0_req_length;
  logic [OUTPUTS-1:0]                   xq0_req_whole;
  logic                                 xq0_tail_valid;
  logic [1:0]                           xq0_tail_output;
  logic                                 xq0_read_steady;
  logic [OUTPUTS-1:0]                   xq0_output_whole;
  logic                                 xq0_flit_valid;
  logic [1:0]                           xq0_flit_output;
  logic [VC_BITS-1:0]                   xq0_flit_vc;
  logic                                 xq0_flit_head;
  logic                                 xq0_flit_tail;
  logic                                 xq0_flit_error;
  logic [HOP_BITS-1:0]                  xq0_flit_egress;
  logic [FLIT_BITS-1:0]                 xq0_flit_data;
  logic                                 xq0_enqueue_valid;
  logic [HOP_BITS-1:0]                  xq0_enqueue_egress;
  logic [VC_BITS-1:0]                   xq0_enqueue_vc;
  logic                                 xq0_answer_valid;
  logic [1:0]                           xq0_answer_kind;
  logic [HOP_BITS-1:0]                  xq0_answer_egress;
  logic [VC_BITS-1:0]                   xq0_answer_vc;
  logic                                 xq0_release_valid;
  logic [HOP_BITS-1:0]                  xq0_release_egress;
  logic [VC_BITS-1:0]                   xq0_release_vc;
  logic                                 xq0_msg_ready;
  logic                                 xq0_grant_valid;
  logic [1:0]                           xq0_grant_output;
  logic [OUTPUTS*VCS-1:0]               xq0_credit_ok;
  logic                                 xq0_notify_valid;
  logic [HOP_BITS-1:0]                  xq0_notify_egress;
  logic [VC_BITS-1:0]                   xq0_notify_vc;
  logic                                 xq0_msg_valid;
  logic [MSG_BITS-1:0]                  xq0_msg;

  logic [OUTPUTS-1:0]                   xq1_req_valid;
  logic [OUTPUTS*VC_BITS-1:0]           xq1_req_vc;
  logic [OUTPUTS*LENGTH_BITS-1:0]       xq1_req_length;
  logic [OUTPUTS-1:0]                   xq1_req_whole;
  logic                                 xq1_tail_valid;
  logic [1:0]                           xq1_tail_output;
  logic                                 xq1_read_steady;
  logic [OUTPUTS-1:0]                   xq1_output_whole;
  logic                                 xq1_flit_valid;
  logic [1:0]                           xq1_flit_output;
  logic [VC_BITS-1:0]                   xq1_flit_vc;
  logic                                 xq1_flit_head;
  logic                                 xq1_flit_tail;
  logic                                 xq1_flit_error;
  logic [HOP_BITS-1:0]                  xq1_flit_egress;
  logic [FLIT_BITS-1:0]                 xq1_flit_data;
  logic                                 xq1_enqueue_valid;
  logic [HOP_BITS-1:0]                  xq1_enqueue_egress;
  logic [VC_BITS-1:0]                   xq1_enqueue_vc;
  logic                                 xq1_answer_valid;
  logic [1:0]                           xq1_answer_kind;
  logic [HOP_BITS-1:0]                  xq1_answer_egress;
  logic [VC_BITS-1:0]                   xq1_answer_vc;
  logic                                 xq1_release_valid;
  logic [HOP_BITS-1:0]                  xq1_release_egress;
  logic [VC_BITS-1:0]                   xq1_release_vc;
  logic                                 xq1_msg_ready;
  logic                                 xq1_grant_valid;
  logic [1:0]                           xq1_grant_output;
  logic [OUTPUTS*VCS-1:0]               xq1_credit_ok;
  logic                                 xq1_notify_valid;
  logic [HOP_BITS-1:0]                  xq1_notify_egress;
  logic [VC_BITS-1:0]                   xq1_notify_vc;
  logic                                 xq1_msg_valid;
  logic [MSG_BITS-1:0]                  xq1_msg;

  logic [OUTPUTS-1:0]                   xq2_req_valid;
  logic [OUTPUTS*VC_BITS-1:0]           xq2_req_vc;
  logic [OUTPUTS*LENGTH_BITS-1:0]       xq2_req_length;
  logic [OUTPUTS-1:0]                   xq2_req_whole;
  logic                                 xq2_tail_valid;
  logic [1:0]                           xq2_tail_output;
  logic                                 xq2_read_steady;
  logic [OUTPUTS-1:0]                   xq2_output_whole;
  logic                                 xq2_flit_valid;
  logic [1:0]                           xq2_flit_output;
  logic [VC_BITS-1:0]                   xq2_flit_vc;
  logic                                 xq2_flit_head;
  logic                                 xq2_flit_tail;
  logic                                 xq2_flit_error;
  logic [HOP_BITS-1:0]                  xq2_flit_egress;
  logic [FLIT_BITS-1:0]                 xq2_flit_data;
  logic                                 xq2_enqueue_valid;
  logic [HOP_BITS-1:0]                  xq2_enqueue_egress;
  logic [VC_BITS-1:0]                   xq2_enqueue_vc;
  logic                                 xq2_answer_valid;
  logic [1:0]                           xq2_answer_kind;
  logic [HOP_BITS-1:0]                  xq2_answer_egress;
  logic [VC_BITS-1:0]                   xq2_answer_vc;
  logic                                 xq2_release_valid;
  logic [HOP_BITS-1:0]                  xq2_release_egress;
  logic [VC_BITS-1:0]                   xq2_release_vc;
  logic                                 xq2_msg_ready;
  logic                                 xq2_grant_valid;
  logic [1:0]                           xq2_grant_output;
  logic [OUTPUTS*VCS-1:0]               xq2_credit_ok;
  logic                                 xq2_notify_valid;
  logic [HOP_BITS-1:0]                  xq2_notify_egress;
  logic [VC_BITS-1:0]                   xq2_notify_vc;
  logic                                 xq2_msg_valid;
  logic [MSG_BITS-1:0]                  xq2_msg;

  logic [OUTPUTS-1:0]                   xq3_req_valid;
  logic [OUTPUTS*VC_BITS-1:0]           xq3_req_vc;
  logic [OUTPUTS*LENGTH_BITS-1:0]       xq3_req_length;
  logic [OUTPUTS-1:0]                   xq3_req_whole;
  logic                                 xq3_tail_valid;
  logic [1:0]                           xq3_tail_output;
  logic                                 xq3_read_steady;
  logic [OUTPUTS-1:0]                   xq3_output_whole;
  logic                                 xq3_flit_valid;
  logic [1:0]                           xq3_flit_output;
  logic [VC_BITS-1:0]                   xq3_flit_vc;
  logic                                 xq3_flit_head;
  logic                                 xq3_flit_tail;
  logic                                 xq3_flit_error;
  logic [HOP_BITS-1:0]                  xq3_flit_egress;
  logic [FLIT_BITS-1:0]                 xq3_flit_data;
  logic                                 xq3_enqueue_valid;
  logic [HOP_BITS-1:0]                  xq3_enqueue_egress;
  logic [VC_BITS-1:0]                   xq3_enqueue_vc;
  logic                                 xq3_answer_valid;
  logic [1:0]                           xq3_answer_kind;
  logic [HOP_BITS-1:0]                  xq3_answer_egress;
  logic [VC_BITS-1:0]                   xq3_answer_vc;
  logic                                 xq3_release_valid;
  logic [HOP_BITS-1:0]                  xq3_release_egress;
  logic [VC_BITS-1:0]                   xq3_release_vc;
  logic                                 xq3_msg_ready;
  logic                                 xq3_grant_valid;
  logic [1:0]                           xq3_grant_output;
  logic [OUTPUTS*VCS-1:0]               xq3_credit_ok;
  logic                                 xq3_notify_valid;
  logic [HOP_BITS-1:0]                  xq3_notify_egress;
  logic [VC_BITS-1:0]                   xq3_notify_vc;
  logic                                 xq3_msg_valid;
  logic [MSG_BITS-1:0]                  xq3_msg;

  logic                                 central_tx0_valid;
  logic [VC_BITS-1:0]                   central_tx0_vc;
  logic                                 central_tx0_head;
  logic                                 central_tx0_tail;
  logic                                 central_tx0_error;
  logic [FLIT_BITS-1:0]                 central_tx0_data;
  logic                                 central_tx0_link_up;
  logic                                 tx0_ready_q;
  logic [VCS-1:0]                       tx0_credit_q;
  logic                                 tx0_msg_valid_q;
  logic [MSG_BITS-1:0]                  tx0_msg_q;
  logic                                 central_tx0_msg_ready;

  logic                                 central_tx1_valid;
  logic [VC_BITS-1:0]                   central_tx1_vc;
  logic                                 central_tx1_head;
  logic                                 central_tx1_tail;
  logic                                 central_tx1_error;
  logic [FLIT_BITS-1:0]                 central_tx1_data;
  logic                                 central_tx1_link_up;
  logic                                 tx1_ready_q;
  logic [VCS-1:0]                       tx1_credit_q;
  logic                                 tx1_msg_valid_q;
  logic [MSG_BITS-1:0]                  tx1_msg_q;
  logic                                 central_tx1_msg_ready;

  logic                                 central_tx2_valid;
  logic [VC_BITS-1:0]                   central_tx2_vc;
  logic                                 central_tx2_head;
  logic                                 central_tx2_tail;
  logic                                 central_tx2_error;
  logic [FLIT_BITS-1:0]                 central_tx2_data;
  logic                                 central_tx2_link_up;
  logic                                 tx2_ready_q;
  logic [VCS-1:0]                       tx2_credit_q;
  logic                                 tx2_msg_valid_q;
  logic [MSG_BITS-1:0]                  tx2_msg_q;
  logic                                 central_tx2_msg_ready;

  logic                                 central_tx3_valid;
  logic [VC_BITS-1:0]                   central_tx3_vc;
  logic                                 central_tx3_head;
  logic                                 central_tx3_tail;
  logic                                 central_tx3_error;
  logic [FLIT_BITS-1:0]                 central_tx3_data;
  logic                                 central_tx3_link_up;
  logic                                 tx3_ready_q;
  logic [VCS-1:0]                       tx3_credit_q;
  logic                                 tx3_msg_valid_q;
  logic [MSG_BITS-1:0]                  tx3_msg_q;
  logic                                 central_tx3_msg_ready;

  // RESET SYNCHRONIZERS
  qm_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .rst_sync_n (core_reset_sync_n)
  );

  qm_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_pin_n  (rst_reg_n),
    .rst_sync_n (reg_reset_n)
  );

  // Pass the reset of the top's core flops through one more register, as the
  // partitions do, so that they leave reset in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!core_reset_sync_n) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  // REGISTER PORT
  qm_register_port u_register_port (
    .clk_reg           (clk_reg),
    .rst_reg_n         (reg_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .held_rdata        (held_rdata)
  );

  qm_config_bus u_config_bus (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .held_rdata        (held_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // PORT PARTITIONS
  qm_port u_port0 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .rx_valid          (rx0_valid),
    .rx_vc             (rx0_vc),
    .rx_head           (rx0_head),
    .rx_tail           (rx0_tail),
    .rx_error          (rx0_error),
    .rx_data           (rx0_data),
    .rx_link_up        (rx0_link_up),
    .rx_ready          (rx0_ready),
    .rx_credit         (rx0_credit),
    .rx_msg_valid      (rx0_msg_valid),
    .rx_msg            (rx0_msg),
    .rx_msg_ready      (rx0_msg_ready),
    .xq_req_valid      (xq0_req_valid),
    .xq_req_vc         (xq0_req_vc),
    .xq_req_length     (xq0_req_length),
    .xq_req_whole      (xq0_req_whole),
    .xq_tail_valid     (xq0_tail_valid),
    .xq_tail_output    (xq0_tail_output),
    .xq_read_steady    (xq0_read_steady),
    .xq_output_whole   (xq0_output_whole),
    .xq_flit_valid     (xq0_flit_valid),
    .xq_flit_output    (xq0_flit_output),
    .xq_flit_vc        (xq0_flit_vc),
    .xq_flit_head      (xq0_flit_head),
    .xq_flit_tail      (xq0_flit_tail),
    .xq_flit_error     (xq0_flit_error),
    .xq_flit_egress    (xq0_flit_egress),
    .xq_flit_data      (xq0_flit_data),
    .xq_enqueue_valid  (xq0_enqueue_valid),
    .xq_enqueue_egress (xq0_enqueue_egress),
    .xq_enqueue_vc     (xq0_enqueue_vc),
    .xq_answer_valid   (xq0_answer_valid),
    .xq_answer_kind    (xq0_answer_kind),
    .xq_answer_egress  (xq0_answer_egress),
    .xq_answer_vc      (xq0_answer_vc),
    .xq_release_valid  (xq0_release_valid),
    .xq_release_egress (xq0_release_egress),
    .xq_release_vc     (xq0_release_vc),
    .xq_msg_ready      (xq0_msg_ready),
    .xq_grant_valid    (xq0_grant_valid),
    .xq_grant_output   (xq0_grant_output),
    .xq_credit_ok      (xq0_credit_ok),
    .xq_notify_valid   (xq0_notify_valid),
    .xq_notify_egress  (xq0_notify_egress),
    .xq_notify_vc      (xq0_notify_vc),
    .xq_msg_valid      (xq0_msg_valid),
    .xq_msg            (xq0_msg),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[0])
  );

  qm_port u_port1 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .rx_valid          (rx1_valid),
    .rx_vc             (rx1_vc),
    .rx_head           (rx1_head),
    .rx_tail           (rx1_tail),
    .rx_error          (rx1_error),
    .rx_data           (rx1_data),
    .rx_link_up        (rx1_link_up),
    .rx_ready          (rx1_ready),
    .rx_credit         (rx1_credit),
    .rx_msg_valid      (rx1_msg_valid),
    .rx_msg            (rx1_msg),
    .rx_msg_ready      (rx1_msg_ready),
    .xq_req_valid      (xq1_req_valid),
    .xq_req_vc         (xq1_req_vc),
    .xq_req_length     (xq1_req_length),
    .xq_req_whole      (xq1_req_whole),
    .xq_tail_valid     (xq1_tail_valid),
    .xq_tail_output    (xq1_tail_output),
    .xq_read_steady    (xq1_read_steady),
    .xq_output_whole   (xq1_output_whole),
    .xq_flit_valid     (xq1_flit_valid),
    .xq_flit_output    (xq1_flit_output),
    .xq_flit_vc        (xq1_flit_vc),
    .xq_flit_head      (xq1_flit_head),
    .xq_flit_tail      (xq1_flit_tail),
    .xq_flit_error     (xq1_flit_error),
    .xq_flit_egress    (xq1_flit_egress),
    .xq_flit_data      (xq1_flit_data),
    .xq_enqueue_valid  (xq1_enqueue_valid),
    .xq_enqueue_egress (xq1_enqueue_egress),
    .xq_enqueue_vc     (xq1_enqueue_vc),
    .xq_answer_valid   (xq1_answer_valid),
    .xq_answer_kind    (xq1_answer_kind),
    .xq_answer_egress  (xq1_answer_egress),
    .xq_answer_vc      (xq1_answer_vc),
    .xq_release_valid  (xq1_release_valid),
    .xq_release_egress (xq1_release_egress),
    .xq_release_vc     (xq1_release_vc),
    .xq_msg_ready      (xq1_msg_ready),
    .xq_grant_valid    (xq1_grant_valid),
    .xq_grant_output   (xq1_grant_output),
    .xq_credit_ok      (xq1_credit_ok),
    .xq_notify_valid   (xq1_notify_valid),
    .xq_notify_egress  (xq1_notify_egress),
    .xq_notify_vc      (xq1_notify_vc),
    .xq_msg_valid      (xq1_msg_valid),
    .xq_msg            (xq1_msg),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[1])
  );

  qm_port u_port2 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .rx_valid          (rx2_valid),
    .rx_vc             (rx2_vc),
    .rx_head           (rx2_head),
    .rx_tail           (rx2_tail),
    .rx_error          (rx2_error),
    .rx_data           (rx2_data),
    .rx_link_up        (rx2_link_up),
    .rx_ready          (rx2_ready),
    .rx_credit         (rx2_credit),
    .rx_msg_valid      (rx2_msg_valid),
    .rx_msg            (rx2_msg),
    .rx_msg_ready      (rx2_msg_ready),
    .xq_req_valid      (xq2_req_valid),
    .xq_req_vc         (xq2_req_vc),
    .xq_req_length     (xq2_req_length),
    .xq_req_whole      (xq2_req_whole),
    .xq_tail_valid     (xq2_tail_valid),
    .xq_tail_output    (xq2_tail_output),
    .xq_read_steady    (xq2_read_steady),
    .xq_output_whole   (xq2_output_whole),
    .xq_flit_valid     (xq2_flit_valid),
    .xq_flit_output    (xq2_flit_output),
    .xq_flit_vc        (xq2_flit_vc),
    .xq_flit_head      (xq2_flit_head),
    .xq_flit_tail      (xq2_flit_tail),
    .xq_flit_error     (xq2_flit_error),
    .xq_flit_egress    (xq2_flit_egress),
    .xq_flit_data      (xq2_flit_data),
    .xq_enqueue_valid  (xq2_enqueue_valid),
    .xq_enqueue_egress (xq2_enqueue_egress),
    .xq_enqueue_vc     (xq2_enqueue_vc),
    .xq_answer_valid   (xq2_answer_valid),
    .xq_answer_kind    (xq2_answer_kind),
    .xq_answer_egress  (xq2_answer_egress),
    .xq_answer_vc      (xq2_answer_vc),
    .xq_release_valid  (xq2_release_valid),
    .xq_release_egress (xq2_release_egress),
    .xq_release_vc     (xq2_release_vc),
    .xq_msg_ready      (xq2_msg_ready),
    .xq_grant_valid    (xq2_grant_valid),
    .xq_grant_output   (xq2_grant_output),
    .xq_credit_ok      (xq2_credit_ok),
    .xq_notify_valid   (xq2_notify_valid),
    .xq_notify_egress  (xq2_notify_egress),
    .xq_notify_vc      (xq2_notify_vc),
    .xq_msg_valid      (xq2_msg_valid),
    .xq_msg            (xq2_msg),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[2])
  );

  qm_port u_port3 (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .rx_valid          (rx3_valid),
    .rx_vc             (rx3_vc),
    .rx_head           (rx3_head),
    .rx_tail           (rx3_tail),
    .rx_error          (rx3_error),
    .rx_data           (rx3_data),
    .rx_link_up        (rx3_link_up),
    .rx_ready          (rx3_ready),
    .rx_credit         (rx3_credit),
    .rx_msg_valid      (rx3_msg_valid),
    .rx_msg            (rx3_msg),
    .rx_msg_ready      (rx3_msg_ready),
    .xq_req_valid      (xq3_req_valid),
    .xq_req_vc         (xq3_req_vc),
    .xq_req_length     (xq3_req_length),
    .xq_req_whole      (xq3_req_whole),
    .xq_tail_valid     (xq3_tail_valid),
    .xq_tail_output    (xq3_tail_output),
    .xq_read_steady    (xq3_read_steady),
    .xq_output_whole   (xq3_output_whole),
    .xq_flit_valid     (xq3_flit_valid),
    .xq_flit_output    (xq3_flit_output),
    .xq_flit_vc        (xq3_flit_vc),
    .xq_flit_head      (xq3_flit_head),
    .xq_flit_tail      (xq3_flit_tail),
    .xq_flit_error     (xq3_flit_error),
    .xq_flit_egress    (xq3_flit_egress),
    .xq_flit_data      (xq3_flit_data),
    .xq_enqueue_valid  (xq3_enqueue_valid),
    .xq_enqueue_egress (xq3_enqueue_egress),
    .xq_enqueue_vc     (xq3_enqueue_vc),
    .xq_answer_valid   (xq3_answer_valid),
    .xq_answer_kind    (xq3_answer_kind),
    .xq_answer_egress  (xq3_answer_egress),
    .xq_answer_vc      (xq3_answer_vc),
    .xq_release_valid  (xq3_release_valid),
    .xq_release_egress (xq3_release_egress),
    .xq_release_vc     (xq3_release_vc),
    .xq_msg_ready      (xq3_msg_ready),
    .xq_grant_valid    (xq3_grant_valid),
    .xq_grant_output   (xq3_grant_output),
    .xq_credit_ok      (xq3_credit_ok),
    .xq_notify_valid   (xq3_notify_valid),
    .xq_notify_egress  (xq3_notify_egress),
    .xq_notify_vc      (xq3_notify_vc),
    .xq_msg_valid      (xq3_msg_valid),
    .xq_msg            (xq3_msg),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[3])
  );

  // CENTRAL PARTITION
  qm_central u_central (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_sync_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8]),
    .xq0_req_valid      (xq0_req_valid),
    .xq0_req_vc         (xq0_req_vc),
    .xq0_req_length     (xq0_req_length),
    .xq0_req_whole      (xq0_req_whole),
    .xq0_tail_valid     (xq0_tail_valid),
    .xq0_tail_output    (xq0_tail_output),
    .xq0_read_steady    (xq0_read_steady),
    .xq0_output_whole   (xq0_output_whole),
    .xq0_flit_valid     (xq0_flit_valid),
    .xq0_flit_output    (xq0_flit_output),
    .xq0_flit_vc        (xq0_flit_vc),
    .xq0_flit_head      (xq0_flit_head),
    .xq0_flit_tail      (xq0_flit_tail),
    .xq0_flit_error     (xq0_flit_error),
    .xq0_flit_egress    (xq0_flit_egress),
    .xq0_flit_data      (xq0_flit_data),
    .xq0_enqueue_valid  (xq0_enqueue_valid),
    .xq0_enqueue_egress (xq0_enqueue_egress),
    .xq0_enqueue_vc     (xq0_enqueue_vc),
    .xq0_answer_valid   (xq0_answer_valid),
    .xq0_answer_kind    (xq0_answer_kind),
    .xq0_answer_egress  (xq0_answer_egress),
    .xq0_answer_vc      (xq0_answer_vc),
    .xq0_release_valid  (xq0_release_valid),
    .xq0_release_egress (xq0_release_egress),
    .xq0_release_vc     (xq0_release_vc),
    .xq0_msg_ready      (xq0_msg_ready),
    .xq0_grant_valid    (xq0_grant_valid),
    .xq0_grant_output   (xq0_grant_output),
    .xq0_credit_ok      (xq0_credit_ok),
    .xq0_notify_valid   (xq0_notify_valid),
    .xq0_notify_egress  (xq0_notify_egress),
    .xq0_notify_vc      (xq0_notify_vc),
    .xq0_msg_valid      (xq0_msg_valid),
    .xq0_msg            (xq0_msg),
    .xq1_req_valid      (xq1_req_valid),
    .xq1_req_vc         (xq1_req_vc),
    .xq1_req_length     (xq1_req_length),
    .xq1_req_whole      (xq1_req_whole),
    .xq1_tail_valid     (xq1_tail_valid),
    .xq1_tail_output    (xq1_tail_output),
    .xq1_read_steady    (xq1_read_steady),
    .xq1_output_whole   (xq1_output_whole),
    .xq1_flit_valid     (xq1_flit_valid),
    .xq1_flit_output    (xq1_flit_output),
    .xq1_flit_vc        (xq1_flit_vc),
    .xq1_flit_head      (xq1_flit_head),
    .xq1_flit_tail      (xq1_flit_tail),
    .xq1_flit_error     (xq1_flit_error),
    .xq1_flit_egress    (xq1_flit_egress),
    .xq1_flit_data      (xq1_flit_data),
    .xq1_enqueue_valid  (xq1_enqueue_valid),
    .xq1_enqueue_egress (xq1_enqueue_egress),
    .xq1_enqueue_vc     (xq1_enqueue_vc),
    .xq1_answer_valid   (xq1_answer_valid),
    .xq1_answer_kind    (xq1_answer_kind),
    .xq1_answer_egress  (xq1_answer_egress),
    .xq1_answer_vc      (xq1_answer_vc),
    .xq1_release_valid  (xq1_release_valid),
    .xq1_release_egress (xq1_release_egress),
    .xq1_release_vc     (xq1_release_vc),
    .xq1_msg_ready      (xq1_msg_ready),
    .xq1_grant_valid    (xq1_grant_valid),
    .xq1_grant_output   (xq1_grant_output),
    .xq1_credit_ok      (xq1_credit_ok),
    .xq1_notify_valid   (xq1_notify_valid),
    .xq1_notify_egress  (xq1_notify_egress),
    .xq1_notify_vc      (xq1_notify_vc),
    .xq1_msg_valid      (xq1_msg_valid),
    .xq1_msg            (xq1_msg),
    .xq2_req_valid      (xq2_req_valid),
    .xq2_req_vc         (xq2_req_vc),
    .xq2_req_length     (xq2_req_length),
    .xq2_req_whole      (xq2_req_whole),
    .xq2_tail_valid     (xq2_tail_valid),
    .xq2_tail_output    (xq2_tail_output),
    .xq2_read_steady    (xq2_read_steady),
    .xq2_output_whole   (xq2_output_whole),
    .xq2_flit_valid     (xq2_flit_valid),
    .xq2_flit_output    (xq2_flit_output),
    .xq2_flit_vc        (xq2_flit_vc),
    .xq2_flit_head      (xq2_flit_head),
    .xq2_flit_tail      (xq2_flit_tail),
    .xq2_flit_error     (xq2_flit_error),
    .xq2_flit_egress    (xq2_flit_egress),
    .xq2_flit_data      (xq2_flit_data),
    .xq2_enqueue_valid  (xq2_enqueue_valid),
    .xq2_enqueue_egress (xq2_enqueue_egress),
    .xq2_enqueue_vc     (xq2_enqueue_vc),
    .xq2_answer_valid   (xq2_answer_valid),
    .xq2_answer_kind    (xq2_answer_kind),
    .xq2_answer_egress  (xq2_answer_egress),
    .xq2_answer_vc      (xq2_answer_vc),
    .xq2_release_valid  (xq2_release_valid),
    .xq2_release_egress (xq2_release_egress),
    .xq2_release_vc     (xq2_release_vc),
    .xq2_msg_ready      (xq2_msg_ready),
    .xq2_grant_valid    (xq2_grant_valid),
    .xq2_grant_output   (xq2_grant_output),
    .xq2_credit_ok      (xq2_credit_ok),
    .xq2_notify_valid   (xq2_notify_valid),
    .xq2_notify_egress  (xq2_notify_egress),
    .xq2_notify_vc      (xq2_notify_vc),
    .xq2_msg_valid      (xq2_msg_valid),
    .xq2_msg            (xq2_msg),
    .xq3_req_valid      (xq3_req_valid),
    .xq3_req_vc         (xq3_req_vc),
    .xq3_req_length     (xq3_req_length),
    .xq3_req_whole      (xq3_req_whole),
    .xq3_tail_valid     (xq3_tail_valid),
    .xq3_tail_output    (xq3_tail_output),
    .xq3_read_steady    (xq3_read_steady),
    .xq3_output_whole   (xq3_output_whole),
    .xq3_flit_valid     (xq3_flit_valid),
    .xq3_flit_output    (xq3_flit_output),
    .xq3_flit_vc        (xq3_flit_vc),
    .xq3_flit_head      (xq3_flit_head),
    .xq3_flit_tail      (xq3_flit_tail),
    .xq3_flit_error     (xq3_flit_error),
    .xq3_flit_egress    (xq3_flit_egress),
    .xq3_flit_data      (xq3_flit_data),
    .xq3_enqueue_valid  (xq3_enqueue_valid),
    .xq3_enqueue_egress (xq3_enqueue_egress),
    .xq3_enqueue_vc     (xq3_enqueue_vc),
    .xq3_answer_valid   (xq3_answer_valid),
    .xq3_answer_kind    (xq3_answer_kind),
    .xq3_answer_egress  (xq3_answer_egress),
    .xq3_answer_vc      (xq3_answer_vc),
    .xq3_release_valid  (xq3_release_valid),
    .xq3_release_egress (xq3_release_egress),
    .xq3_release_vc     (xq3_release_vc),
    .xq3_msg_ready      (xq3_msg_ready),
    .xq3_grant_valid    (xq3_grant_valid),
    .xq3_grant_output   (xq3_grant_output),
    .xq3_credit_ok      (xq3_credit_ok),
    .xq3_notify_valid   (xq3_notify_valid),
    .xq3_notify_egress  (xq3_notify_egress),
    .xq3_notify_vc      (xq3_notify_vc),
    .xq3_msg_valid      (xq3_msg_valid),
    .xq3_msg            (xq3_msg),
    .tx0_valid          (central_tx0_valid),
    .tx0_vc             (central_tx0_vc),
    .tx0_head           (central_tx0_head),
    .tx0_tail           (central_tx0_tail),
    .tx0_error          (central_tx0_error),
    .tx0_data           (central_tx0_data),
    .tx0_link_up        (central_tx0_link_up),
    .tx0_ready          (tx0_ready_q),
    .tx0_credit         (tx0_credit_q),
    .tx0_msg_valid      (tx0_msg_valid_q),
    .tx0_msg            (tx0_msg_q),
    .tx0_msg_ready      (central_tx0_msg_ready),
    .tx1_valid          (central_tx1_valid),
    .tx1_vc             (central_tx1_vc),
    .tx1_head           (central_tx1_head),
    .tx1_tail           (central_tx1_tail),
    .tx1_error          (central_tx1_error),
    .tx1_data           (central_tx1_data),
    .tx1_link_up        (central_tx1_link_up),
    .tx1_ready          (tx1_ready_q),
    .tx1_credit         (tx1_credit_q),
    .tx1_msg_valid      (tx1_msg_valid_q),
    .tx1_msg            (tx1_msg_q),
    .tx1_msg_ready      (central_tx1_msg_ready),
    .tx2_valid          (central_tx2_valid),
    .tx2_vc             (central_tx2_vc),
    .tx2_head           (central_tx2_head),
    .tx2_tail           (central_tx2_tail),
    .tx2_error          (central_tx2_error),
    .tx2_data           (central_tx2_data),
    .tx2_link_up        (central_tx2_link_up),
    .tx2_ready          (tx2_ready_q),
    .tx2_credit         (tx2_credit_q),
    .tx2_msg_valid      (tx2_msg_valid_q),
    .tx2_msg            (tx2_msg_q),
    .tx2_msg_ready      (central_tx2_msg_ready),
    .tx3_valid          (central_tx3_valid),
    .tx3_vc             (central_tx3_vc),
    .tx3_head           (central_tx3_head),
    .tx3_tail           (central_tx3_tail),
    .tx3_error          (central_tx3_error),
    .tx3_data           (central_tx3_data),
    .tx3_link_up        (central_tx3_link_up),
    .tx3_ready          (tx3_ready_q),
    .tx3_credit         (tx3_credit_q),
    .tx3_msg_valid      (tx3_msg_valid_q),
    .tx3_msg            (tx3_msg_q),
    .tx3_msg_ready      (central_tx3_msg_ready),
    .cfg_valid          (cfg_valid[PORTS]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[PORTS]),
    .cfg_rdata          (cfg_rdata[PORTS])
  );

  // OUTPUT STATIONS
  qm_station u_station0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .valid_in    (central_tx0_valid),
    .vc_in       (central_tx0_vc),
    .head_in     (central_tx0_head),
    .tail_in     (central_tx0_tail),
    .error_in    (central_tx0_error),
    .data_in     (central_tx0_data),
    .link_up_in  (central_tx0_link_up),
    .valid_out   (tx0_valid),
    .vc_out      (tx0_vc),
    .head_out    (tx0_head),
    .tail_out    (tx0_tail),
    .error_out   (tx0_error),
    .data_out    (tx0_data),
    .link_up_out (tx0_link_up)
  );

  qm_station u_station1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .valid_in    (central_tx1_valid),
    .vc_in       (central_tx1_vc),
    .head_in     (central_tx1_head),
    .tail_in     (central_tx1_tail),
    .error_in    (central_tx1_error),
    .data_in     (central_tx1_data),
    .link_up_in  (central_tx1_link_up),
    .valid_out   (tx1_valid),
    .vc_out      (tx1_vc),
    .head_out    (tx1_head),
    .tail_out    (tx1_tail),
    .error_out   (tx1_error),
    .data_out    (tx1_data),
    .link_up_out (tx1_link_up)
  );

  qm_station u_station2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .valid_in    (central_tx2_valid),
    .vc_in       (central_tx2_vc),
    .head_in     (central_tx2_head),
    .tail_in     (central_tx2_tail),
    .error_in    (central_tx2_error),
    .data_in     (central_tx2_data),
    .link_up_in  (central_tx2_link_up),
    .valid_out   (tx2_valid),
    .vc_out      (tx2_vc),
    .head_out    (tx2_head),
    .tail_out    (tx2_tail),
    .error_out   (tx2_error),
    .data_out    (tx2_data),
    .link_up_out (tx2_link_up)
  );

  qm_station u_station3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .valid_in    (central_tx3_valid),
    .vc_in       (central_tx3_vc),
    .head_in     (central_tx3_head),
    .tail_in     (central_tx3_tail),
    .error_in    (central_tx3_error),
    .data_in     (central_tx3_data),
    .link_up_in  (central_tx3_link_up),
    .valid_out   (tx3_valid),
    .vc_out      (tx3_vc),
    .head_out    (tx3_head),
    .tail_out    (tx3_tail),
    .error_out   (tx3_error),
    .data_out    (tx3_data),
    .link_up_out (tx3_link_up)
  );

  // MESSAGE READY STATIONS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      tx0_msg_ready <= 1'b0;
      tx1_msg_ready <= 1'b0;
      tx2_msg_ready <= 1'b0;
      tx3_msg_ready <= 1'b0;
    end else begin
      tx0_msg_ready <= central_tx0_msg_ready;
      tx1_msg_ready <= central_tx1_msg_ready;
      tx2_msg_ready <= central_tx2_msg_ready;
      tx3_msg_ready <= central_tx3_msg_ready;
    end
  end

  // INPUT STATIONS
  // Take a message only when the pins show both its valid bit and the ready level, so that only
  // transferred messages reach the central partition.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      tx0_credit_q <= '0;
      tx0_ready_q <= 1'b0;
      tx0_msg_valid_q <= 1'b0;
      tx0_msg_q <= '0;
      tx1_credit_q <= '0;
      tx1_ready_q <= 1'b0;
      tx1_msg_valid_q <= 1'b0;
      tx1_msg_q <= '0;
      tx2_credit_q <= '0;
      tx2_ready_q <= 1'b0;
      tx2_msg_valid_q <= 1'b0;
      tx2_msg_q <= '0;
      tx3_credit_q <= '0;
      tx3_ready_q <= 1'b0;
      tx3_msg_valid_q <= 1'b0;
      tx3_msg_q <= '0;
    end else begin
      tx0_credit_q <= tx0_credit;
      tx0_ready_q <= tx0_ready;
      tx0_msg_valid_q <= tx0_msg_valid & tx0_msg_ready;
      tx0_msg_q <= tx0_msg;
      tx1_credit_q <= tx1_credit;
      tx1_ready_q <= tx1_ready;
      tx1_msg_valid_q <= tx1_msg_valid & tx1_msg_ready;
      tx1_msg_q <= tx1_msg;
      tx2_credit_q <= tx2_credit;
      tx2_ready_q <= tx2_ready;
      tx2_msg_valid_q <= tx2_msg_valid & tx2_msg_ready;
      tx2_msg_q <= tx2_msg;
      tx3_credit_q <= tx3_credit;
      tx3_ready_q <= tx3_ready;
      tx3_msg_valid_q <= tx3_msg_valid & tx3_msg_ready;
      tx3_msg_q <= tx3_msg;
    end
  end

  // SCAN
  // top chains stitched in the layout
  assign scan_out[11:10] = '0;

endmodule
