// Port partition of the tile.
module qm_port
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 8
) (
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]          scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]          scan_out,

  // RECEIVE LINK
  input  logic                                 rx_valid,
  input  logic [VC_BITS-1:0]                   rx_vc,
  input  logic                                 rx_head,
  input  logic                                 rx_tail,
  input  logic                                 rx_error,
  input  logic [FLIT_BITS-1:0]                 rx_data,
  input  logic                                 rx_link_up,
  output logic                                 rx_ready,
  output logic [VCS-1:0]                       rx_credit,
  output logic                                 rx_msg_valid,
  output logic [MSG_BITS-1:0]                  rx_msg,
  input  logic                                 rx_msg_ready,

  // TO CENTRAL
  output logic [OUTPUTS-1:0]                   xq_req_valid,
  output logic [OUTPUTS*VC_BITS-1:0]           xq_req_vc,
  output logic [OUTPUTS*LENGTH_BITS-1:0]       xq_req_length,
  output logic [OUTPUTS-1:0]                   xq_req_whole,
  output logic                                 xq_tail_valid,
  output logic [1:0]                           xq_tail_output,
  output logic                                 xq_read_steady,
  output logic [OUTPUTS-1:0]                   xq_output_whole,
  output logic                                 xq_flit_valid,
  output logic [1:0]                           xq_flit_output,
  output logic [VC_BITS-1:0]                   xq_flit_vc,
  output logic                                 xq_flit_head,
  output logic                                 xq_flit_tail,
  output logic                                 xq_flit_error,
  output logic [HOP_BITS-1:0]                  xq_flit_egress,
  output logic [FLIT_BITS-1:0]                 xq_flit_data,
  output logic                                 xq_enqueue_valid,
  output logic [HOP_BITS-1:0]                  xq_enqueue_egress,
  output logic [VC_BITS-1:0]                   xq_enqueue_vc,
  output logic                                 xq_answer_valid,
  output logic [1:0]                           xq_answer_kind,
  output logic [HOP_BITS-1:0]                  xq_answer_egress,
  output logic [VC_BITS-1:0]                   xq_answer_vc,
  output logic                                 xq_release_valid,
  output logic [HOP_BITS-1:0]                  xq_release_egress,
  output logic [VC_BITS-1:0]                   xq_release_vc,
  output logic                                 xq_msg_ready,

  // FROM CENTRAL
  input  logic                                 xq_grant_valid,
  input  logic [1:0]                           xq_grant_output,
  input  logic [OUTPUTS*VCS-1:0]               xq_credit_ok,
  input  logic                                 xq_notify_valid,
  input  logic [HOP_BITS-1:0]                  xq_notify_egress,
  input  logic [VC_BITS-1:0]                   xq_notify_vc,
  input  logic                                 xq_msg_valid,
  input  logic [MSG_BITS-1:0]                  xq_msg,

  // REGISTER BUS
  input  logic                                 cfg_valid,
  input  logic                                 cfg_write,
  input  logic [CFG_ADDRESS_BITS-1:0]          cfg_address,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata
);

  localparam int QUEUES = VCS + ISO_QUEUES;
  localparam int QUEUE_BITS = $clog2(QUEUES);
  localparam int DESC_BITS = HOP_BITS + VC_BITS + LENGTH_BITS;

  // PARTITION RESET
  logic rst_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  assign scan_out = '0;

  // INTERNAL SIGNALS
  logic [ISO_QUEUES-1:0]               entry_valid;
  logic [ISO_QUEUES*KEY_BITS-1:0]      entry_key;
  logic [ISO_QUEUES*2-1:0]             entry_hops;
  logic [ISO_QUEUES*VC_BITS-1:0]       entry_vc;
  logic [ISO_QUEUES-1:0]               lookup_match;
  logic [VCS-1:0]                      open_valid;
  logic [VCS*QUEUE_BITS-1:0]           open_queue;
  logic                                select_valid;
  logic [QUEUE_BITS-1:0]               select_queue;
  logic                                select_head;
  logic                                select_tail;
  logic [DESC_BITS-1:0]                select_desc;
  logic [QUEUES*QUEUE_COUNT_BITS-1:0]  select_count;
  logic [QUEUES*QUEUE_COUNT_BITS-1:0]  dequeue_count;
  logic                                write_valid;
  logic [QUEUE_BITS-1:0]               write_queue;
  logic                                write_head;
  logic                                write_tail;
  logic                                write_error;
  logic [VC_BITS-1:0]                  write_vc;
  logic [DESC_BITS-1:0]                write_desc;
  logic [FLIT_BITS-1:0]                write_data;
  logic                                free_valid;
  logic [VC_BITS-1:0]                  free_vc;
  logic [QUEUES-1:0]                   refill_valid;
  logic [QUEUES*DESC_BITS-1:0]         refill_desc;
  logic                                write_missing;
  logic [QUEUES-1:0]                   queue_missing;
  logic [QUEUES-1:0]                   queue_full;
  logic [QUEUES-1:0]                   queue_hold;
  logic [QUEUES*UNREQUESTED_BITS-1:0]  queue_unrequested;
  logic [QUEUES-1:0]                   queue_request;
  logic [VCS-1:0]                      front_valid;
  logic [VCS*HOP_BITS-1:0]             front_egress;
  logic                                packet_valid;
  logic [QUEUE_BITS-1:0]               packet_queue;
  logic [HOP_BITS-1:0]                 packet_egress;
  logic                                packet_last;
  logic                                read_issue;
  logic                                bank_room;
  logic                                isolation_enable;
  logic                                detection_enable;
  logic [9:0]                          input_threshold;
  logic [9:0]                          propagate_threshold;
  logic [9:0]                          xoff_level;
  logic [9:0]                          xon_level;
  logic [15:0]                         release_time;
  logic                                link_up;
  logic [VCS-1:0]                      credit_short;
  logic                                link_busy;
  logic                                event_drop;
  logic                                event_closed;
  logic                                event_allocation;
  logic                                event_release;
  logic                                event_dropped_notify;

  // RECEIVE AND LOOKUP
  qm_port_receive #(
    .ISO_QUEUES (ISO_QUEUES)
  ) u_receive (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_vc             (rx_vc),
    .rx_head           (rx_head),
    .rx_tail           (rx_tail),
    .rx_error          (rx_error),
    .rx_data           (rx_data),
    .rx_link_up        (rx_link_up),
    .rx_ready          (rx_ready),
    .rx_credit         (rx_credit),
    .link_up           (link_up),
    .credit_short      (credit_short),
    .link_busy         (link_busy),
    .entry_valid       (entry_valid),
    .entry_key         (entry_key),
    .entry_hops        (entry_hops),
    .entry_vc          (entry_vc),
    .lookup_match      (lookup_match),
    .open_valid        (open_valid),
    .open_queue        (open_queue),
    .select_valid      (select_valid),
    .select_queue      (select_queue),
    .select_head       (select_head),
    .select_tail       (select_tail),
    .select_desc       (select_desc),
    .select_count      (select_count),
    .write_valid       (write_valid),
    .write_queue       (write_queue),
    .write_head        (write_head),
    .write_tail        (write_tail),
    .write_error       (write_error),
    .write_vc          (write_vc),
    .write_desc        (write_desc),
    .write_data        (write_data),
    .free_valid        (free_valid),
    .free_vc           (free_vc),
    .xq_enqueue_valid  (xq_enqueue_valid),
    .xq_enqueue_egress (xq_enqueue_egress),
    .xq_enqueue_vc     (xq_enqueue_vc),
    .event_drop        (event_drop),
    .event_closed      (event_closed)
  );

  // ISOLATION TABLE
  qm_iso_table #(
    .ISO_QUEUES (ISO_QUEUES)
  ) u_table (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .select_count         (select_count),
    .dequeue_count        (dequeue_count),
    .open_valid           (open_valid),
    .open_queue           (open_queue),
    .lookup_match         (lookup_match),
    .credit_short         (credit_short),
    .link_busy            (link_busy),
    .front_valid          (front_valid),
    .front_egress         (front_egress),
    .isolation_enable     (isolation_enable),
    .detection_enable     (detection_enable),
    .input_threshold      (input_threshold),
    .propagate_threshold  (propagate_threshold),
    .xoff_level           (xoff_level),
    .xon_level            (xon_level),
    .release_time         (release_time),
    .entry_valid          (entry_valid),
    .entry_key            (entry_key),
    .entry_hops           (entry_hops),
    .entry_vc             (entry_vc),
    .queue_hold           (queue_hold),
    .queue_unrequested    (queue_unrequested),
    .queue_request        (queue_request),
    .xq_notify_valid      (xq_notify_valid),
    .xq_notify_egress     (xq_notify_egress),
    .xq_notify_vc         (xq_notify_vc),
    .xq_msg_valid         (xq_msg_valid),
    .xq_msg               (xq_msg),
    .xq_answer_valid      (xq_answer_valid),
    .xq_answer_kind       (xq_answer_kind),
    .xq_answer_egress     (xq_answer_egress),
    .xq_answer_vc         (xq_answer_vc),
    .xq_release_valid     (xq_release_valid),
    .xq_release_egress    (xq_release_egress),
    .xq_release_vc        (xq_release_vc),
    .xq_msg_ready         (xq_msg_ready),
    .link_up              (link_up),
    .rx_link_up           (rx_link_up),
    .rx_msg_valid         (rx_msg_valid),
    .rx_msg               (rx_msg),
    .rx_msg_ready         (rx_msg_ready),
    .event_allocation     (event_allocation),
    .event_release        (event_release),
    .event_dropped_notify (event_dropped_notify)
  );

  // DESCRIPTORS, REQUESTS AND GRANTS
  qm_port_request #(
    .ISO_QUEUES (ISO_QUEUES)
  ) u_request (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .select_valid    (select_valid),
    .select_queue    (select_queue),
    .select_head     (select_head),
    .select_tail     (select_tail),
    .select_desc     (select_desc),
    .write_valid     (write_valid),
    .write_queue     (write_queue),
    .write_tail      (write_tail),
    .bank_room       (bank_room),
    .write_missing   (write_missing),
    .refill_valid    (refill_valid),
    .refill_desc     (refill_desc),
    .queue_missing   (queue_missing),
    .queue_full      (queue_full),
    .queue_hold      (queue_hold),
    .queue_vc        (entry_vc),
    .queue_unrequested (queue_unrequested),
    .queue_request   (queue_request),
    .front_valid     (front_valid),
    .front_egress    (front_egress),
    .xq_credit_ok    (xq_credit_ok),
    .xq_grant_valid  (xq_grant_valid),
    .xq_grant_output (xq_grant_output),
    .xq_req_valid    (xq_req_valid),
    .xq_req_vc       (xq_req_vc),
    .xq_req_length   (xq_req_length),
    .xq_req_whole    (xq_req_whole),
    .xq_tail_valid   (xq_tail_valid),
    .xq_tail_output  (xq_tail_output),
    .xq_read_steady  (xq_read_steady),
    .xq_output_whole (xq_output_whole),
    .packet_valid    (packet_valid),
    .packet_queue    (packet_queue),
    .packet_egress   (packet_egress),
    .packet_last     (packet_last),
    .read_issue      (read_issue)
  );

  // QUEUE MEMORY AND READ PATH
  qm_queue_store #(
    .ISO_QUEUES (ISO_QUEUES)
  ) u_store (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_queue    (write_queue),
    .write_head     (write_head),
    .write_tail     (write_tail),
    .write_error    (write_error),
    .write_vc       (write_vc),
    .write_desc     (write_desc),
    .write_missing  (write_missing),
    .write_data     (write_data),
    .packet_valid   (packet_valid),
    .packet_queue   (packet_queue),
    .packet_egress  (packet_egress),
    .packet_last    (packet_last),
    .read_issue     (read_issue),
    .queue_missing  (queue_missing),
    .queue_full     (queue_full),
    .refill_valid   (refill_valid),
    .refill_desc    (refill_desc),
    .free_valid     (free_valid),
    .free_vc        (free_vc),
    .dequeue_count  (dequeue_count),
    .bank_room      (bank_room),
    .xq_flit_valid  (xq_flit_valid),
    .xq_flit_output (xq_flit_output),
    .xq_flit_vc     (xq_flit_vc),
    .xq_flit_head   (xq_flit_head),
    .xq_flit_tail   (xq_flit_tail),
    .xq_flit_error  (xq_flit_error),
    .xq_flit_egress (xq_flit_egress),
    .xq_flit_data   (xq_flit_data)
  );

  // REGISTERS
  qm_port_registers #(
    .ISO_QUEUES (ISO_QUEUES)
  ) u_registers (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .isolation_enable     (isolation_enable),
    .detection_enable     (detection_enable),
    .input_threshold      (input_threshold),
    .propagate_threshold  (propagate_threshold),
    .xoff_level           (xoff_level),
    .xon_level            (xon_level),
    .release_time         (release_time),
    .event_flit_in        (write_valid),
    .event_flit_out       (free_valid),
    .event_drop           (event_drop),
    .event_dropped_notify (event_dropped_notify),
    .event_allocation     (event_allocation),
    .event_release        (event_release),
    .event_closed         (event_closed),
    .active_queues        (entry_valid)
  );

  // INVARIANTS
`ifndef SYNTHESIS
  // Start the checks after seven cycles of reset, because a random start can
  // hold the registered reset low for a cycle or two.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != '1) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == '1) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && reset_seen) begin
      assert (!(xq_flit_valid && xq_flit_error && !xq_flit_tail))
        else $error("error mark on a flit that is not a tail");
    end
  end
`endif

endmodule
