`timescale 1ns/1ps
module qm_tile_tb;
  import qm_reference_pkg::*;

  // CLOCKS AND RESETS
  real core_period = 1.023;
  real reg_period = 4.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.2);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(1.3);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // PINS
  logic [3:0]         rx_valid = '0;
  logic [3:0][1:0]    rx_vc = '0;
  logic [3:0]         rx_head = '0;
  logic [3:0]         rx_tail = '0;
  logic [3:0][255:0]  rx_data = '0;
  logic [3:0]         rx_error = '0;
  logic [3:0]         rx_link_up = '1;
  logic [3:0]         rx_ready;
  logic [3:0][3:0]    rx_credit;
  logic [3:0]         rx_msg_valid;
  logic [3:0][63:0]   rx_msg;
  logic [3:0]         rx_msg_ready = '1;

  logic [3:0]         tx_valid;
  logic [3:0][1:0]    tx_vc;
  logic [3:0]         tx_head;
  logic [3:0]         tx_tail;
  logic [3:0][255:0]  tx_data;
  logic [3:0]         tx_error;
  logic [3:0]         tx_link_up;
  logic [3:0]         tx_ready = '1;
  logic [3:0][3:0]    tx_credit = '0;
  logic [3:0]         tx_msg_valid = '0;
  logic [3:0][63:0]   tx_msg = '0;
  logic [3:0]         tx_msg_ready;

  logic               reg_req = 1'b0;
  logic               reg_write = 1'b0;
  logic [15:0]        reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  logic [11:0]        scan_out;

  qm_tile dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .scan_in       (12'h0),
    .scan_out      (scan_out),
    .rx0_valid     (rx_valid[0]),
    .rx0_vc        (rx_vc[0]),
    .rx0_head      (rx_head[0]),
    .rx0_tail      (rx_tail[0]),
    .rx0_error     (rx_error[0]),
    .rx0_data      (rx_data[0]),
    .rx0_link_up   (rx_link_up[0]),
    .rx0_ready     (rx_ready[0]),
    .rx0_credit    (rx_credit[0]),
    .rx0_msg_valid (rx_msg_valid[0]),
    .rx0_msg       (rx_msg[0]),
    .rx0_msg_ready (rx_msg_ready[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_vc        (rx_vc[1]),
    .rx1_head      (rx_head[1]),
    .rx1_tail      (rx_tail[1]),
    .rx1_error     (rx_error[1]),
    .rx1_data      (rx_data[1]),
    .rx1_link_up   (rx_link_up[1]),
    .rx1_ready     (rx_ready[1]),
    .rx1_credit    (rx_credit[1]),
    .rx1_msg_valid (rx_msg_valid[1]),
    .rx1_msg       (rx_msg[1]),
    .rx1_msg_ready (rx_msg_ready[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_vc        (rx_vc[2]),
    .rx2_head      (rx_head[2]),
    .rx2_tail      (rx_tail[2]),
    .rx2_error     (rx_error[2]),
    .rx2_data      (rx_data[2]),
    .rx2_link_up   (rx_link_up[2]),
    .rx2_ready     (rx_ready[2]),
    .rx2_credit    (rx_credit[2]),
    .rx2_msg_valid (rx_msg_valid[2]),
    .rx2_msg       (rx_msg[2]),
    .rx2_msg_ready (rx_msg_ready[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_vc        (rx_vc[3]),
    .rx3_head      (rx_head[3]),
    .rx3_tail      (rx_tail[3]),
    .rx3_error     (rx_error[3]),
    .rx3_data      (rx_data[3]),
    .rx3_link_up   (rx_link_up[3]),
    .rx3_ready     (rx_ready[3]),
    .rx3_credit    (rx_credit[3]),
    .rx3_msg_valid (rx_msg_valid[3]),
    .rx3_msg       (rx_msg[3]),
    .rx3_msg_ready (rx_msg_ready[3]),
    .tx0_valid     (tx_valid[0]),
    .tx0_vc        (tx_vc[0]),
    .tx0_head      (tx_head[0]),
    .tx0_tail      (tx_tail[0]),
    .tx0_error     (tx_error[0]),
    .tx0_data      (tx_data[0]),
    .tx0_link_up   (tx_link_up[0]),
    .tx0_ready     (tx_ready[0]),
    .tx0_credit    (tx_credit[0]),
    .tx0_msg_valid (tx_msg_valid[0]),
    .tx0_msg       (tx_msg[0]),
    .tx0_msg_ready (tx_msg_ready[0]),
    .tx1_valid     (tx_valid[1]),
    .tx1_vc        (tx_vc[1]),
    .tx1_head      (tx_head[1]),
    .tx1_tail      (tx_tail[1]),
    .tx1_error     (tx_error[1]),
    .tx1_data      (tx_data[1]),
    .tx1_link_up   (tx_link_up[1]),
    .tx1_ready     (tx_ready[1]),
    .tx1_credit    (tx_credit[1]),
    .tx1_msg_valid (tx_msg_valid[1]),
    .tx1_msg       (tx_msg[1]),
    .tx1_msg_ready (tx_msg_ready[1]),
    .tx2_valid     (tx_valid[2]),
    .tx2_vc        (tx_vc[2]),
    .tx2_head      (tx_head[2]),
    .tx2_tail      (tx_tail[2]),
    .tx2_error     (tx_error[2]),
    .tx2_data      (tx_data[2]),
    .tx2_link_up   (tx_link_up[2]),
    .tx2_ready     (tx_ready[2]),
    .tx2_credit    (tx_credit[2]),
    .tx2_msg_valid (tx_msg_valid[2]),
    .tx2_msg       (tx_msg[2]),
    .tx2_msg_ready (tx_msg_ready[2]),
    .tx3_valid     (tx_valid[3]),
    .tx3_vc        (tx_vc[3]),
    .tx3_head      (tx_head[3]),
    .tx3_tail      (tx_tail[3]),
    .tx3_error     (tx_error[3]),
    .tx3_data      (tx_data[3]),
    .tx3_link_up   (tx_link_up[3]),
    .tx3_ready     (tx_ready[3]),
    .tx3_credit    (tx_credit[3]),
    .tx3_msg_valid (tx_msg_valid[3]),
    .tx3_msg       (tx_msg[3]),
    .tx3_msg_ready (tx_msg_ready[3]),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // BENCH STATE
  localparam int VICTIM_DRAIN_LIMIT = 4000;  // cycles for the warm-up's cold backlog to leave
  localparam int TURN_LIMIT = 40;           // cycles from a backlog in place to its own detection
  string test_list = "order";
  string test_name = "order";
  int unsigned seed = 1;
  longint cycle = 0;
  longint test_start_cycle = 0;
  longint watchdog_cycles = 400000;
  int errors = 0;
  int test_errors_start = 0;
  bit monitor_on = 0;
  int debug_period = 0;                     // state print period, -1 prints every packet leaving

  qm_scoreboard board = new();
  qm_register_model registers = new();
  qm_link_credits link_credits[4];
  qm_receive_model receive[4];
  qm_message_tracker tracker[4];
  qm_output_credits downstream[4];

  // upstream sending state
  qm_packet sending[4][4];                  // packet in progress per link and VC
  qm_packet open_packet[4][4];              // packet open in the port per link and VC
  int last_vc[4];
  qm_packet stream_fifo[4][8][$];
  qm_raw_flit raw_fifo[4][$];
  longint raw_last[4];
  int next_packet_id = 1;

  // stream generators
  int stream_rate[4][8];                    // flits per 1000 cycles, 0 for none
  int stream_backlog[4][8];                 // packets kept waiting, 0 for none
  int stream_accumulated[4][8];
  int stream_next_length[4][8];
  int stream_output[4][8];                  // -1 for any output
  int stream_output_mask[4][8];             // outputs that -1 draws from
  int stream_egress[4][8];                  // -1 for any egress port of the output
  int stream_vc_mask[4][8];
  int stream_min_length[4][8];
  int stream_max_length[4][8];
  bit stream_cold[4][8];
  int stream_hop1[4][8];                    // -1 for a second hop of 0 or 1
  int stream_span[4][8];                    // egress ports drawn per output
  int stream_avoid[4][8];                   // egress port never drawn, -1 for none
  int stream_max_gap[4][8];                 // idle cycles between flits, drawn up to this
  int stream_pointer[4];
  bit link_interleave[4];
  int link_idle[4];                         // per mille of cycles left idle
  longint stream_offered[4][8];             // flits made by each stream
  longint stream_delivered[4][8];           // flits of each stream seen on a tile output
  longint window_offered[4][8];             // the same when a rate window opened
  longint window_delivered[4][8];

  // upstream view of the port's isolation queues
  bit honour_xoff = 1;
  bit favour_open = 0;                      // start flows without an isolation record first
  bit upstream_valid[4][32];
  logic [17:0] upstream_key[4][32];
  int upstream_hops[4][32];
  int upstream_vc[4][32];
  bit upstream_xoff[4][32];

  // keys and VCs of the packets taken on each link, for the VC of messages
  bit seen_flow[longint];

  // link and downstream behaviour
  int corrupt_per_mille = 0;                // stream packets sent with a corrupt tail
  bit error_noise = 0;                      // rx_error toggles on flits other than tails
  int message_ready_per_mille = 1000;       // cycles in which the upstream takes a message
  bit credit_noise = 0;                     // credit bits while a downstream is in reset
  int drain_period = 1;                     // downstream drain of the outputs that the rate tests measure
  int drain_window = 2000;                  // measured cycles per round of full_port_drain
  bit drain_all_lengths = 0;                // full_port_drain takes every length from 1 to 16
  int one_bank_flits = ALLOTMENT / 2;       // VC0 backlog of stall_one_bank
  int spot_draws = 4;                       // hot egress ports and VCs drawn by hot_spot_drawn
  int spread_draws = 2;                     // the same for hot_spot_spread
  int spread_seed = 0;                      // seed of hot_spot_spread's draws, 0 for +seed
  int three_runs_rounds = 32;               // rounds of stall_three_runs
  int partial_draws = 24;                   // random rounds of partial_load_contention
  int short_runs_rounds = 24;               // rounds of stall_short_runs
  int taken_offer_draws = 16;               // random rounds of contention_taken_offer
  int feed_draws = 2;                       // random rounds of single_feed_rate
  int mixed_seed = 0;                       // seed of hot_spot_cold_mixed's draws, 0 for +seed
  bit upstream_on[4];                       // rx_link_up and tx_ready for the next falling edge
  bit downstream_on[4];

  // pin history
  bit ready_seen[4];
  bit link_up_seen[4];
  bit upstream_up[4];
  longint upstream_change_cycle[4];
  bit message_waiting[4];                   // offered last cycle and not taken
  logic [63:0] message_offered[4];
  bit downstream_up[4];
  longint downstream_fall_cycle[4];
  bit downstream_cut[4];                    // packet in progress cut off after the fall
  bit late_reported[4];                     // one error per stop of an output or link
  bit quiet_reported[4];
  bit message_taken[4];                     // downstream message taken at the last edge
  int message_wait[4];
  longint ready_rise_cycle[4];
  bit credit_watch[4];
  int credit_run[4][4];
  longint burst_cycle[4];                   // rx_link_up rise
  int burst_run[4][4];                      // credits in the first run after it
  bit burst_done[4][4];
  logic [63:0] message_log[4][$];
  longint message_cycle[4][$];
  logic [63:0] downstream_messages[4][$];

  // core reset tracking
  bit core_reset_active = 0;
  longint core_reset_cycle = 0;
  bit flush_pending = 0;
  realtime core_release_time = 0;

  // counts for the model and the figures
  longint link_flits[4];
  longint output_flits[4];
  longint model_in[4];
  longint model_dropped[4];
  longint model_output[4];
  longint model_closed[4];
  longint cold_offered = 0;
  longint cold_delivered = 0;
  int latency_max = 0;
  bit latency_check = 0;
  int reported[4][4];                       // model errors already printed

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void collect_model_errors();
    if (board.errors != reported[0][0]) begin
      reported[0][0] = board.errors;
      fail({"scoreboard: ", board.last_error});
    end
    for (int i = 0; i < 4; i++) begin
      if (link_credits[i].errors != reported[1][i]) begin
        reported[1][i] = link_credits[i].errors;
        fail($sformatf("receive link %0d credits: %s", i, link_credits[i].last_error));
      end
      if (downstream[i].errors != reported[2][i]) begin
        reported[2][i] = downstream[i].errors;
        fail($sformatf("tile output %0d credits: %s", i, downstream[i].last_error));
      end
      if (tracker[i].errors != reported[3][i]) begin
        reported[3][i] = tracker[i].errors;
        fail($sformatf("receive link %0d messages: %s", i, tracker[i].last_error));
      end
    end
  endfunction

  // PACKETS
  function automatic qm_packet make_packet(int link, int vc, int length, int egress);
    qm_packet packet;
    packet = new(next_packet_id, link, vc, length, egress, random_range(0, 7));
    next_packet_id++;
    return packet;
  endfunction

  // Packet whose route key at this tile is the given hops.
  function automatic qm_packet make_routed(int link, int vc, int length, int hop0, int hop1,
                                           int hop2);
    qm_packet packet;
    packet = new(next_packet_id, link, vc, length, hop0, random_range(0, 5));
    next_packet_id++;
    if (hop1 >= 0)
      packet.set_hop(packet.pointer + 1, hop1);
    if (hop2 >= 0)
      packet.set_hop(packet.pointer + 2, hop2);
    return packet;
  endfunction

  function automatic void queue_packet(int link, int stream, qm_packet packet);
    packet.stream = stream;
    stream_fifo[link][stream].push_back(packet);
  endfunction

  function automatic qm_packet send_packet(int link, int vc, int length, int egress);
    qm_packet packet;
    packet = make_packet(link, vc, length, egress);
    queue_packet(link, 0, packet);
    return packet;
  endfunction

  function automatic qm_packet send_routed(int link, int vc, int length, int hop0, int hop1,
                                           int hop2);
    qm_packet packet;
    packet = make_routed(link, vc, length, hop0, hop1, hop2);
    queue_packet(link, 0, packet);
    return packet;
  endfunction

  function automatic void raw_flit(int link, qm_packet packet, int index, bit head, bit tail,
                                   int wait_cycles);
    qm_raw_flit flit;
    flit = new();
    flit.packet = packet;
    flit.index = index;
    flit.head = head;
    flit.tail = tail;
    flit.wait_cycles = wait_cycles;
    raw_fifo[link].push_back(flit);
  endfunction

  function automatic void raw_packet(int link, qm_packet packet, int wait_cycles);
    for (int k = 0; k < packet.length; k++)
      raw_flit(link, packet, k, k == 0, k == packet.length - 1, wait_cycles);
  endfunction

  function automatic void clear_streams();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        stream_rate[p][s] = 0;
        stream_backlog[p][s] = 0;
        stream_accumulated[p][s] = 0;
        stream_next_length[p][s] = 0;
        stream_output[p][s] = -1;
        stream_output_mask[p][s] = 4'hf;
        stream_egress[p][s] = -1;
        stream_vc_mask[p][s] = 4'hf;
        stream_min_length[p][s] = 1;
        stream_max_length[p][s] = 16;
        stream_cold[p][s] = 0;
        stream_hop1[p][s] = -1;
        stream_span[p][s] = 16;
        stream_avoid[p][s] = -1;
        stream_max_gap[p][s] = 0;
      end
      link_interleave[p] = 0;
      link_idle[p] = 0;
    end
  endfunction

  // A VC or output drawn among the set bits of mask.
  function automatic int pick_index(int mask);
    int index;
    if (mask == 0)
      mask = 1;
    do
      index = random_range(0, 3);
    while (!mask[index]);
    return index;
  endfunction

  function automatic qm_packet generate_packet(int p, int s, int length);
    int egress;
    int output_number;
    qm_packet packet;
    output_number = stream_output[p][s] >= 0 ? stream_output[p][s] : pick_index(stream_output_mask[p][s]);
    do
      egress = stream_egress[p][s] >= 0 ? stream_egress[p][s]
               : output_number * 16 + random_range(0, stream_span[p][s] - 1);
    while (egress == stream_avoid[p][s]);
    packet = make_packet(p, pick_index(stream_vc_mask[p][s]), length, egress);
    // few route keys per link and VC, so that the order check meets each key often
    packet.set_hop(packet.pointer + 1, stream_hop1[p][s] >= 0 ? stream_hop1[p][s] : random_range(0, 1));
    packet.set_hop(packet.pointer + 2, random_range(0, 1));
    packet.flit_gap = random_range(0, stream_max_gap[p][s]);
    packet.cold = stream_cold[p][s];
    packet.corrupt = random_chance(corrupt_per_mille);
    if (packet.cold)
      cold_offered += length;
    stream_offered[p][s] += length;
    queue_packet(p, s, packet);
    return packet;
  endfunction

  function automatic void run_generators();
    qm_packet packet;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++) begin
        if (stream_backlog[p][s] > 0)
          while (stream_fifo[p][s].size() < stream_backlog[p][s])
            packet = generate_packet(p, s, random_range(stream_min_length[p][s], stream_max_length[p][s]));
        if (stream_rate[p][s] > 0) begin
          if (stream_next_length[p][s] == 0)
            stream_next_length[p][s] = random_range(stream_min_length[p][s], stream_max_length[p][s]);
          stream_accumulated[p][s] += stream_rate[p][s];
          if (stream_accumulated[p][s] >= 1000 * stream_next_length[p][s]) begin
            stream_accumulated[p][s] -= 1000 * stream_next_length[p][s];
            packet = generate_packet(p, s, stream_next_length[p][s]);
            stream_next_length[p][s] = 0;
          end
        end
      end
  endfunction

  // UPSTREAM ISOLATION RECORDS
  function automatic bit paused(int p, qm_packet packet);
    if (!honour_xoff)
      return 0;
    for (int q = 0; q < ISO_QUEUES; q++)
      if (upstream_valid[p][q] && upstream_xoff[p][q] && upstream_vc[p][q] == packet.vc
          && key_matches(packet.route_key(), upstream_key[p][q], upstream_hops[p][q]))
        return 1;
    return 0;
  endfunction

  function automatic bit isolated(int p, qm_packet packet);
    for (int q = 0; q < ISO_QUEUES; q++)
      if (upstream_valid[p][q] && upstream_vc[p][q] == packet.vc
          && key_matches(packet.route_key(), upstream_key[p][q], upstream_hops[p][q]))
        return 1;
    return 0;
  endfunction

  function automatic void upstream_message(int p, logic [63:0] raw);
    message_t message;
    int q;
    message = raw;
    q = int'(message.queue);
    case (int'(message.kind))
      KIND_ISOLATION: begin
        upstream_valid[p][q] = 1;
        upstream_key[p][q] = message.key;
        upstream_hops[p][q] = int'(message.hops);
        upstream_vc[p][q] = int'(message.vc);
        upstream_xoff[p][q] = 0;
      end
      KIND_XOFF: upstream_xoff[p][q] = 1;
      KIND_XON: upstream_xoff[p][q] = 0;
      KIND_RELEASE: begin
        upstream_valid[p][q] = 0;
        upstream_xoff[p][q] = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void clear_upstream_records();
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 32; q++) begin
        upstream_valid[p][q] = 0;
        upstream_xoff[p][q] = 0;
      end
  endfunction

  function automatic longint flow_name(int p, int vc, logic [17:0] key, int hops);
    return (longint'(p * 4 + vc) << 24) | (longint'(hops) << 20) | longint'(key_prefix(key, hops));
  endfunction

  // An isolation or release message names a key and VC that the link carried.
  function automatic void check_message_vc(int p, logic [63:0] raw);
    message_t message;
    message = raw;
    if (int'(message.kind) != KIND_ISOLATION && int'(message.kind) != KIND_RELEASE)
      return;
    if (!seen_flow.exists(flow_name(p, int'(message.vc), message.key, int'(message.hops))))
      fail($sformatf("receive link %0d: message %h names vc %0d, which carried no flow of its key", p, raw,
                     message.vc));
  endfunction

  // RECEIVE LINK AGENT
  function automatic void transfer(int p, qm_packet packet, int index, bit head, bit tail);
    bit keep;
    bit short;
    short = head && link_credits[p].credits[packet.vc] < packet.length;
    link_credits[p].used(packet.vc);
    keep = receive[p].take(packet.vc, head, tail, short);
    if (keep) begin
      if (head) begin
        board.head_accepted(packet, cycle);
        for (int n = 1; n <= 3; n++)
          seen_flow[flow_name(p, packet.vc, packet.route_key(), n)] = 1;
      end
      open_packet[p][packet.vc] = tail ? null : packet;
      packet.sent++;
      model_in[p]++;
    end else begin
      if (head)
        packet.dropped = 1;
      model_dropped[p]++;
    end
    packet.transferred++;
    packet.last_in_cycle = cycle;
    link_flits[p]++;
    rx_valid[p] = 1'b1;
    rx_vc[p] = 2'(packet.vc);
    rx_head[p] = head;
    rx_tail[p] = tail;
    rx_data[p] = packet.flit(index);
    rx_error[p] = tail ? packet.corrupt : error_noise && random_chance(300);
  endfunction

  function automatic bit can_continue(int p, int v);
    qm_packet packet;
    packet = sending[p][v];
    if (packet == null || link_credits[p].credits[v] == 0)
      return 0;
    return cycle >= packet.last_in_cycle + packet.flit_gap + 1;
  endfunction

  function automatic bit can_start(int p, int s);
    qm_packet packet;
    if (stream_fifo[p][s].size() == 0)
      return 0;
    packet = stream_fifo[p][s][0];
    if (sending[p][packet.vc] != null || link_credits[p].credits[packet.vc] < packet.length)
      return 0;
    return !paused(p, packet);
  endfunction

  function automatic void continue_packet(int p, int v);
    qm_packet packet;
    int index;
    packet = sending[p][v];
    index = packet.transferred;
    transfer(p, packet, index, 1'b0, index == packet.length - 1);
    last_vc[p] = v;
    if (index == packet.length - 1)
      sending[p][v] = null;
  endfunction

  function automatic void start_packet(int p, int s);
    qm_packet packet;
    packet = stream_fifo[p][s].pop_front();
    transfer(p, packet, 0, 1'b1, packet.length == 1);
    last_vc[p] = packet.vc;
    if (packet.length > 1)
      sending[p][packet.vc] = packet;
    stream_pointer[p] = (s + 1) % 8;
  endfunction

  function automatic void drive_link(int p);
    int options;
    int pick;
    int kind[12];
    int which[12];
    int needed;
    bit found;
    qm_raw_flit flit;

    rx_valid[p] = 1'b0;
    rx_error[p] = error_noise && random_chance(300);
    if (rx_ready[p] !== 1'b1 || rx_link_up[p] !== 1'b1)
      return;

    // raw flits go first and alone, in their own order
    if (raw_fifo[p].size() > 0) begin
      flit = raw_fifo[p][0];
      needed = flit.head && !flit.short ? flit.packet.length : 1;
      if (cycle < raw_last[p] + 1 + flit.wait_cycles
          || (!flit.uncredited && link_credits[p].credits[flit.packet.vc] < needed))
        return;
      void'(raw_fifo[p].pop_front());
      raw_last[p] = cycle;
      transfer(p, flit.packet, flit.index, flit.head, flit.tail);
      return;
    end

    if (link_idle[p] > 0 && random_chance(link_idle[p]))
      return;

    if (!link_interleave[p] && can_continue(p, last_vc[p])) begin
      continue_packet(p, last_vc[p]);
      return;
    end

    options = 0;
    for (int v = 0; v < 4; v++)
      if (can_continue(p, v)) begin
        kind[options] = 0;
        which[options] = v;
        options++;
      end
    if (!link_interleave[p] && options > 0) begin
      continue_packet(p, which[0]);
      return;
    end
    // flows without an isolation record first, when favoured
    found = 0;
    for (int pass = favour_open ? 0 : 1; pass < 2 && !found; pass++)
      for (int k = 0; k < 8; k++) begin
        int s;
        s = (stream_pointer[p] + k) % 8;
        if (can_start(p, s) && (pass == 1 || !isolated(p, stream_fifo[p][s][0]))) begin
          kind[options] = 1;
          which[options] = s;
          options++;
          found = 1;
          if (!link_interleave[p])
            break;
        end
      end
    if (options == 0)
      return;
    pick = link_interleave[p] ? random_range(0, options - 1) : options - 1;
    if (kind[pick] == 0)
      continue_packet(p, which[pick]);
    else
      start_packet(p, which[pick]);
  endfunction

  function automatic void link_down(int p);
    link_credits[p].clear();
    for (int v = 0; v < 4; v++)
      if (sending[p][v] != null) begin
        sending[p][v].abandoned = 1;
        sending[p][v] = null;
      end
  endfunction

  // Upstream in reset: its partly sent packets are lost, and the port closes
  // each packet open on the link with filler flits and a corrupt tail.
  function automatic void upstream_down(int p);
    qm_packet packet;
    link_down(p);
    for (int v = 0; v < 4; v++) begin
      packet = open_packet[p][v];
      if (packet != null) begin
        packet.closed = 1;
        packet.filler_from = packet.sent;
        model_in[p] += packet.length - packet.sent;
        packet.sent = packet.length;
        model_closed[p]++;
        open_packet[p][v] = null;
      end
    end
    receive[p].reset();
    tracker[p].reset();
    message_waiting[p] = 0;
    for (int q = 0; q < 32; q++) begin
      upstream_valid[p][q] = 0;
      upstream_xoff[p][q] = 0;
    end
  endfunction

  function automatic void sample_link(int p);
    bit ready;
    bit up;
    bit quiet;
    bit take;
    logic [3:0] bits;
    rx_link_up[p] = upstream_on[p];
    ready = rx_ready[p] === 1'b1;
    up = rx_link_up[p] === 1'b1;
    bits = rx_credit[p];

    if (up != upstream_up[p]) begin
      upstream_change_cycle[p] = cycle;
      upstream_up[p] = up;
      quiet_reported[p] = 0;
      if (!up)
        upstream_down(p);
      burst_cycle[p] = cycle;
      for (int v = 0; v < 4; v++) begin
        burst_run[p][v] = 0;
        burst_done[p][v] = !up;
      end
    end
    quiet = !up && cycle >= upstream_change_cycle[p] + LINK_DOWN_LIMIT;

    if (core_reset_active && cycle > core_reset_cycle + 6) begin
      if (rx_ready[p] !== 1'b0 || rx_credit[p] !== 4'h0 || rx_msg_valid[p] !== 1'b0)
        fail($sformatf("receive link %0d: ready, credit or message not low during the core reset", p));
    end

    if (!ready && ready_seen[p])
      link_down(p);
    if (ready && !ready_seen[p]) begin
      ready_rise_cycle[p] = cycle;
      credit_watch[p] = 1;
      for (int v = 0; v < 4; v++)
        credit_run[p][v] = 0;
    end
    ready_seen[p] = ready;

    // a message is taken at the next edge when the upstream is ready for it
    if (rx_msg_valid[p] === 1'b1) begin
      if (!ready)
        fail($sformatf("receive link %0d: message while the link is down", p));
      if (quiet && !quiet_reported[p])
        fail($sformatf("receive link %0d: message while rx_link_up is low", p));
      if (quiet)
        quiet_reported[p] = 1;
      if (message_waiting[p] && rx_msg[p] !== message_offered[p])
        fail($sformatf("receive link %0d: message %h changed to %h before it was taken", p, message_offered[p],
                       rx_msg[p]));
    end else if (rx_msg_valid[p] !== 1'b0 && ready) begin
      fail($sformatf("receive link %0d: message valid is unknown", p));
    end else if (message_waiting[p] && ready && up) begin
      fail($sformatf("receive link %0d: message %h withdrawn before it was taken", p, message_offered[p]));
    end
    take = up && random_chance(message_ready_per_mille);
    rx_msg_ready[p] = take;
    message_waiting[p] = 0;
    if (rx_msg_valid[p] === 1'b1 && ready && up) begin
      if (take) begin
        tracker[p].observe(rx_msg[p], cycle);
        check_message_vc(p, rx_msg[p]);
        message_log[p].push_back(rx_msg[p]);
        message_cycle[p].push_back(cycle);
        upstream_message(p, rx_msg[p]);
      end else begin
        message_waiting[p] = 1;
        message_offered[p] = rx_msg[p];
      end
    end

    drive_link(p);

    // credits returned in this cycle are usable from the next one
    if (bits !== 4'h0) begin
      if (!ready)
        fail($sformatf("receive link %0d: credit %b while the link is down", p, bits));
      else if (quiet && !quiet_reported[p])
        fail($sformatf("receive link %0d: credit %b while rx_link_up is low", p, bits));
      if (quiet)
        quiet_reported[p] = 1;
      else if (up && ready)
        for (int v = 0; v < 4; v++)
          if (bits[v] === 1'b1)
            link_credits[p].returned(v);
    end

    // first run of credits after rx_link_up rises, for the directed tests
    if (up)
      for (int v = 0; v < 4; v++)
        if (!burst_done[p][v]) begin
          if (bits[v] === 1'b1)
            burst_run[p][v]++;
          else if (burst_run[p][v] > 0 || cycle > burst_cycle[p] + 3)
            burst_done[p][v] = 1;
        end

    // the whole allotment leaves one credit per cycle after the link comes up
    if (credit_watch[p]) begin
      bit done;
      done = 1;
      for (int v = 0; v < 4; v++) begin
        if (bits[v] === 1'b1)
          credit_run[p][v]++;
        else if (credit_run[p][v] > 0 && credit_run[p][v] < ALLOTMENT)
          fail($sformatf("receive link %0d vc %0d: credit return paused after %0d of the allotment", p, v,
                         credit_run[p][v]));
        else if (credit_run[p][v] == 0 && cycle > ready_rise_cycle[p] + 3)
          fail($sformatf("receive link %0d vc %0d: no credit within 3 cycles of the link coming up", p, v));
        if (credit_run[p][v] == 0 && cycle > ready_rise_cycle[p] + 3)
          credit_run[p][v] = ALLOTMENT;
        if (credit_run[p][v] > 0 && credit_run[p][v] < ALLOTMENT && bits[v] !== 1'b1)
          credit_run[p][v] = ALLOTMENT;
        if (credit_run[p][v] < ALLOTMENT)
          done = 0;
      end
      if (done)
        credit_watch[p] = 0;
    end
  endfunction

  // TILE OUTPUT AGENT
  function automatic void sample_output(int o);
    bit up;
    bit ready;
    bit stopped;
    qm_packet packet;
    tx_ready[o] = downstream_on[o];
    up = tx_link_up[o] === 1'b1;
    ready = tx_ready[o] === 1'b1;

    if (core_reset_active && cycle > core_reset_cycle + 6) begin
      if (tx_valid[o] !== 1'b0 || tx_link_up[o] !== 1'b0 || tx_msg_ready[o] !== 1'b0)
        fail($sformatf("tile output %0d: valid, link_up or msg_ready not low during the core reset", o));
    end

    if (!up && link_up_seen[o])
      downstream[o].link_down();
    link_up_seen[o] = up;

    // downstream reset, driven by the test on tx_ready
    if (ready != downstream_up[o]) begin
      downstream_up[o] = ready;
      downstream_fall_cycle[o] = cycle;
      downstream_cut[o] = 0;
      late_reported[o] = 0;
      if (!ready)
        downstream[o].reset();
    end
    stopped = !ready && cycle >= downstream_fall_cycle[o] + OUTPUT_STOP_LIMIT;

    if (tx_valid[o] === 1'b1 && stopped) begin
      if (!late_reported[o])
        fail($sformatf("tile output %0d: flit %0d cycles after tx_ready fell", o, cycle - downstream_fall_cycle[o]));
      late_reported[o] = 1;
    end else if (tx_valid[o] === 1'b1) begin
      if (!up)
        fail($sformatf("tile output %0d: flit while link_up is low", o));
      if (ready)
        downstream[o].flit(int'(tx_vc[o]), tx_head[o], int'(tx_data[o][3:0]) + 1);
      output_flits[o]++;
      model_output[o]++;
      packet = board.flit_out(o, int'(tx_vc[o]), tx_head[o], tx_tail[o], tx_error[o], tx_data[o], cycle);
      if (packet != null) begin
        stream_delivered[packet.link][packet.stream]++;
        if (debug_period < 0 && tx_head[o])
          note($sformatf("out %0d: packet %0d link %0d vc %0d pointer %0d key %h in %0d", o, packet.id, packet.link,
                         packet.vc, packet.pointer, packet.route_key(), packet.head_in_cycle));
        if (packet.cold)
          cold_delivered++;
        if (tx_head[o] && int'(cycle - packet.head_in_cycle) > latency_max)
          latency_max = int'(cycle - packet.head_in_cycle);
        if (tx_head[o] && latency_check && cycle - packet.head_in_cycle > LATENCY_LIMIT)
          fail($sformatf("tile output %0d: packet %0d head left %0d cycles after it was received",
                         o, packet.id, cycle - packet.head_in_cycle));
      end
    end else if (tx_valid[o] !== 1'b0 && up) begin
      fail($sformatf("tile output %0d: valid is unknown", o));
    end

    // the packet in progress is cut off once the output has stopped
    if (stopped && !downstream_cut[o]) begin
      board.discard(o);
      downstream_cut[o] = 1;
    end

    // credits from the cycle after the downstream is up, noise while it is in reset
    if (ready) begin
      downstream[o].drain();
      tx_credit[o] = up && cycle > downstream_fall_cycle[o] ? downstream[o].credit_bits() : 4'h0;
    end else begin
      tx_credit[o] = credit_noise ? 4'(random_word()) : 4'h0;
    end

    // a downstream message is held until the tile takes it
    if (tx_msg_valid[o] === 1'b1 && message_taken[o])
      tx_msg_valid[o] = 1'b0;
    if (tx_msg_valid[o] === 1'b1) begin
      message_wait[o]++;
      if (message_wait[o] == MESSAGE_WAIT_LIMIT)
        fail($sformatf("tile output %0d: message %h not taken in %0d cycles", o, tx_msg[o], MESSAGE_WAIT_LIMIT));
    end else if (downstream_messages[o].size() > 0) begin
      tx_msg_valid[o] = 1'b1;
      tx_msg[o] = downstream_messages[o].pop_front();
      message_wait[o] = 0;
    end
  endfunction

  function automatic void check_flush();
    bit all_down;
    if (!flush_pending)
      return;
    all_down = 1;
    for (int i = 0; i < 4; i++)
      if (ready_seen[i] || link_up_seen[i])
        all_down = 0;
    if (!all_down)
      return;
    flush_pending = 0;
    board.flush();
    for (int p = 0; p < 4; p++) begin
      receive[p].reset();
      tracker[p].reset();
      message_waiting[p] = 0;
      for (int v = 0; v < 4; v++)
        open_packet[p][v] = null;
      model_in[p] = 0;
      model_dropped[p] = 0;
      model_output[p] = 0;
      model_closed[p] = 0;
    end
    clear_upstream_records();
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      $display("BENCH FAIL: %s, watchdog after %0d cycles", test_name, cycle - test_start_cycle);
      $finish;
    end
  end

  // tx_msg_ready as the tile's flops see it at the edge
  always @(posedge clk_core)
    for (int o = 0; o < 4; o++)
      message_taken[o] = tx_msg_valid[o] === 1'b1 && tx_msg_ready[o] === 1'b1;

  always @(negedge clk_core) begin
    if (monitor_on) begin
      run_generators();
      for (int p = 0; p < 4; p++)
        sample_link(p);
      for (int o = 0; o < 4; o++)
        sample_output(o);
      check_flush();
      collect_model_errors();
      if (debug_period > 0 && cycle % debug_period == 0)
        debug_state();
    end
  end


  function automatic void debug_state();
    string text;
    text = $sformatf("state: outstanding %0d;", board.outstanding());
    for (int p = 0; p < 4; p++)
      text = {text, $sformatf(" link %0d credits %0d/%0d/%0d/%0d fifo %0d;", p, link_credits[p].credits[0],
                              link_credits[p].credits[1], link_credits[p].credits[2], link_credits[p].credits[3],
                              stream_fifo[p][0].size())};
    for (int o = 0; o < 4; o++)
      text = {text, $sformatf(" output %0d given %0d/%0d/%0d/%0d;", o, downstream[o].given[0],
                              downstream[o].given[1], downstream[o].given[2], downstream[o].given[3])};
    note(text);
    foreach (board.expected[id])
      if (board.expected[id].head_in_cycle < cycle - 400)
        note($sformatf("  old packet %0d link %0d vc %0d egress %0d length %0d in %0d, %0d of %0d flits out",
                       id, board.expected[id].link, board.expected[id].vc, board.expected[id].egress(),
                       board.expected[id].length, board.expected[id].head_in_cycle, board.expected[id].delivered,
                       board.expected[id].sent));
  endfunction

  // REGISTER PORT AGENT
  int ack_count = 0;
  logic [31:0] ack_data;
  realtime ack_time;
  bit ack_expected = 0;
  bit ack_previous = 0;
  bit reg_monitor_on = 0;

  always @(negedge clk_reg) begin
    if (reg_monitor_on) begin
      if (reg_ack === 1'b1) begin
        ack_count++;
        ack_data = reg_rdata;
        ack_time = $realtime;
        if (ack_previous)
          fail("register port: acknowledge longer than one cycle");
        else if (!ack_expected)
          fail("register port: acknowledge with no request outstanding");
        ack_expected = 0;
      end else if (reg_ack !== 1'b0) begin
        fail("register port: acknowledge is unknown");
      end
      ack_previous = reg_ack === 1'b1;
    end
  end

  // One request pulse. The inputs carry noise outside it.
  task automatic reg_pulse(bit write, logic [15:0] address, logic [31:0] data, bit expect_ack);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (expect_ack)
      ack_expected = 1;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = random_word() % 2;
    reg_addr = 16'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic reg_wait(int start, output logic [31:0] data, input string what);
    int waited;
    waited = 0;
    while (ack_count == start && waited < 400) begin
      @(posedge clk_reg);
      waited++;
    end
    if (ack_count == start) begin
      fail({"register port: no acknowledge for ", what});
      ack_expected = 0;
      data = 'x;
    end else begin
      data = ack_data;
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int start;
    start = ack_count;
    reg_pulse(1'b0, address, 32'h0, 1'b1);
    reg_wait(start, data, $sformatf("read of %h", address));
  endtask

  task automatic reg_write_value(logic [15:0] address, logic [31:0] data);
    int start;
    logic [31:0] answer;
    start = ack_count;
    reg_pulse(1'b1, address, data, 1'b1);
    reg_wait(start, answer, $sformatf("write of %h", address));
    if (answer !== 32'h0)
      fail($sformatf("register port: write of %h acknowledged with data %h", address, answer));
    registers.write(address, data);
    if (register_kind(address) == COUNTER)
      clear_counter_model(address);
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
  endtask

  function automatic void clear_counter_model(logic [15:0] address);
    int target;
    int index;
    target = int'(address[15:12]);
    index = int'(address[7:0]);
    if (target <= 3 && index == 'h10)
      model_in[target] = 0;
    if (target <= 3 && index == 'h12)
      model_dropped[target] = 0;
    if (target <= 3 && index == 'h18)
      model_closed[target] = 0;
    if (target == 4 && index == 'h12)
      board.discarded_flits = 0;
    if (target == 4 && index >= 'h14 && index <= 'h17)
      model_output[index - 'h14] = 0;
  endfunction

  function automatic logic [15:0] port_register(int port, int index);
    return register_address(port, index);
  endfunction

  function automatic logic [15:0] central_register(int index);
    return register_address(4, index);
  endfunction

  function automatic int population(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += value[i];
    return count;
  endfunction

  function automatic int lowest_bit(logic [31:0] value);
    for (int i = 0; i < 32; i++)
      if (value[i])
        return i;
    return -1;
  endfunction

  // RESETS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_links_up();
    int waited;
    bit up;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      up = (rx_ready === 4'hf) && (tx_link_up === 4'hf);
    end while (!up && waited < 200);
    if (!up)
      fail("links and outputs not up 200 cycles after the core reset");
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycle = 0;
    repeat (8) @(posedge clk_core);
    monitor_on = 1;
    repeat (6) @(negedge clk_reg);
    reg_monitor_on = 1;
    rst_reg_n = 1'b1;
    #(0.37);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_reset_active = 0;
    wait_links_up();
    repeat (6) @(negedge clk_reg);
    wait_cycles(140);
  endtask

  // Core reset pin asserted and released at times that fall off the clock edges.
  task automatic core_reset_assert();
    #(0.29);
    rst_core_n = 1'b0;
    core_reset_active = 1;
    core_reset_cycle = cycle;
    flush_pending = 1;
    registers.reset_core();
  endtask

  task automatic core_reset_release();
    #(0.41);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_reset_active = 0;
  endtask

  // DRAIN AND FINAL CHECKS
  function automatic bit upstream_idle();
    for (int p = 0; p < 4; p++) begin
      if (raw_fifo[p].size() > 0)
        return 0;
      for (int s = 0; s < 8; s++)
        if (stream_fifo[p][s].size() > 0)
          return 0;
      for (int v = 0; v < 4; v++)
        if (sending[p][v] != null)
          return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    clear_streams();
    waited = 0;
    while ((!upstream_idle() || board.outstanding() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (board.expected.num() > board.outstanding()) begin
      wait_cycles(300);
      board.settle_discards();
    end
    if (waited >= limit) begin
      fail($sformatf("drain: %0d packets still expected after %0d cycles", board.outstanding(), limit));
      foreach (board.expected[id])
        note($sformatf("  packet %0d link %0d vc %0d egress %0d: %0d of %0d flits in, %0d out",
                       id, board.expected[id].link, board.expected[id].vc, board.expected[id].egress(),
                       board.expected[id].sent, board.expected[id].length, board.expected[id].delivered));
      return;
    end
    waited = 0;
    while (!credits_home() && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (!credits_home())
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < 4; v++)
          if (link_credits[p].credits[v] != ALLOTMENT)
            fail($sformatf("receive link %0d vc %0d: %0d credits held after the drain, expected %0d",
                           p, v, link_credits[p].credits[v], ALLOTMENT));
  endtask

  function automatic bit credits_home();
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 4; v++)
        if (link_credits[p].credits[v] != ALLOTMENT)
          return 0;
    return 1;
  endfunction

  task automatic check_counters();
    for (int p = 0; p < 4; p++) begin
      reg_check(port_register(p, 'h10), 32'(model_in[p]), $sformatf("FLITS_IN of port %0d", p));
      reg_check(port_register(p, 'h11), 32'(model_in[p]), $sformatf("FLITS_OUT of port %0d", p));
      reg_check(port_register(p, 'h12), 32'(model_dropped[p]), $sformatf("DROPPED_BODY of port %0d", p));
      reg_check(port_register(p, 'h17), 32'h0, $sformatf("OCCUPANCY of port %0d", p));
      reg_check(port_register(p, 'h18), 32'(model_closed[p]), $sformatf("CLOSED_PACKETS of port %0d", p));
    end
    for (int o = 0; o < 4; o++)
      reg_check(central_register('h14 + o), 32'(model_output[o]), $sformatf("FLITS_OUT of output %0d", o));
    reg_check(central_register('h12), 32'(board.discarded_flits), "DISCARDED_FLITS");
  endtask

  task automatic end_test();
    collect_model_errors();
    $display("%0d cycles, %0d packets delivered, flits in %0d %0d %0d %0d, out %0d %0d %0d %0d",
             cycle - test_start_cycle, board.packets_out, link_flits[0], link_flits[1], link_flits[2],
             link_flits[3], output_flits[0], output_flits[1], output_flits[2], output_flits[3]);
    if (errors == test_errors_start)
      $display("TEST %s: PASS", test_name);
    else
      $display("TEST %s: FAIL, %0d errors", test_name, errors - test_errors_start);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_list, errors);
    $finish;
  endtask

  // TEST HELPERS
  function automatic int count_messages(int p, int kind, int from);
    int count;
    message_t message;
    count = 0;
    for (int i = from; i < message_log[p].size(); i++) begin
      message = message_log[p][i];
      if (int'(message.kind) == kind)
        count++;
    end
    return count;
  endfunction

  // Waits for a message of a kind on link p, logged at index from or later.
  task automatic wait_message(int p, int kind, int from, int limit, output logic [63:0] found,
                              output longint found_cycle, input int vc = -1);
    message_t message;
    int waited;
    int index;
    waited = 0;
    index = from;
    found = '0;
    found_cycle = -1;
    while (waited <= limit) begin
      while (index < message_log[p].size()) begin
        message = message_log[p][index];
        if (int'(message.kind) == kind && (vc < 0 || int'(message.vc) == vc)) begin
          found = message_log[p][index];
          found_cycle = message_cycle[p][index];
          return;
        end
        index++;
      end
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_messages_taken(int limit, string what);
    int waited;
    bit idle;
    waited = 0;
    do begin
      idle = 1;
      for (int o = 0; o < 4; o++)
        if (downstream_messages[o].size() > 0 || tx_msg_valid[o] === 1'b1)
          idle = 0;
      if (!idle) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!idle && waited < limit);
    if (!idle)
      fail($sformatf("%s: downstream messages not taken within %0d cycles", what, limit));
  endtask

  function automatic void downstream_message(int o, int kind, int target, int queue, int hops,
                                             logic [17:0] key, int egress, int vc = 0);
    downstream_messages[o].push_back(make_message(kind, target, queue, hops, key, egress, vc));
  endfunction

  task automatic wait_delivered(qm_packet packets[$], int limit, string what);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1;
      foreach (packets[i])
        if (packets[i].delivered < packets[i].length)
          done = 0;
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("%s: packets not delivered within %0d cycles", what, limit));
  endtask

  function automatic void expect_held(qm_packet packets[$], string what);
    foreach (packets[i])
      if (packets[i].delivered != 0)
        fail($sformatf("%s: packet %0d left while it had to wait", what, packets[i].id));
  endfunction

  // One 16-flit packet takes the 16 credits of a held output and VC.
  task automatic use_credits(int link, int vc, int egress);
    qm_packet group[$];
    group.push_back(send_routed(link, vc, 16, egress, 0, 0));
    wait_delivered(group, 300, $sformatf("packet using the credits of output %0d vc %0d", egress / 16, vc));
  endtask

  function automatic int held_flits(qm_packet packets[$]);
    int count;
    count = 0;
    foreach (packets[i])
      count += packets[i].sent - packets[i].delivered;
    return count;
  endfunction

  task automatic set_downstream(int o, int vc, int slots, int period);
    downstream[o].configure(vc, slots, period);
  endtask

  // Random traffic over every link, output and VC, with stalls downstream.
  task automatic random_traffic(int cycles, int stall_per_mille);
    for (int p = 0; p < 4; p++) begin
      link_interleave[p] = random_chance(500);
      link_idle[p] = random_range(0, 300);
      for (int s = 0; s < 3; s++) begin
        stream_rate[p][s] = random_range(80, 250);
        stream_output[p][s] = -1;
        stream_span[p][s] = random_chance(500) ? 2 : 16;
        stream_vc_mask[p][s] = random_range(1, 15);
      end
    end
    for (int t = 0; t < cycles; t += 50) begin
      wait_cycles(50);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++) begin
          if (random_chance(stall_per_mille))
            downstream[o].drain_period[v] = random_chance(300) ? 0 : random_range(2, 6);
          else if (random_chance(400))
            downstream[o].drain_period[v] = 1;
          downstream[o].hold_return[v] = random_chance(stall_per_mille / 2);
        end
    end
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++) begin
        downstream[o].drain_period[v] = 1;
        downstream[o].hold_return[v] = 0;
      end
  endtask

  // TESTS

  function automatic real percent(longint part, longint whole);
    if (whole <= 0)
      return 0.0;
    return 100.0 * real'(part) / real'(whole);
  endfunction

  function automatic void discard_unsent();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++)
        stream_fifo[p][s].delete();
  endfunction

  function automatic void start_random_streams();
    corrupt_per_mille = 100;
    error_noise = 1;
    for (int p = 0; p < 4; p++) begin
      link_interleave[p] = random_chance(500);
      link_idle[p] = random_range(0, 300);
      for (int s = 0; s < 3; s++) begin
        stream_rate[p][s] = random_range(80, 250);
        stream_output[p][s] = -1;
        stream_span[p][s] = random_chance(500) ? 2 : 16;
        stream_vc_mask[p][s] = random_range(1, 15);
      end
    end
  endfunction

  task automatic check_message(logic [63:0] raw, int kind, int hops, logic [17:0] key, int vc,
                               string what);
    message_t message;
    message = raw;
    if (int'(message.kind) != kind || int'(message.hops) != hops
        || key_prefix(message.key, hops) != key_prefix(key, hops) || int'(message.vc) != vc)
      fail($sformatf("%s: message %h, expected kind %0d with key %h of %0d hops on vc %0d", what, raw, kind,
                     key_prefix(key, hops), hops, vc));
  endtask

  function automatic longint last_in(qm_packet packets[$]);
    longint last;
    last = 0;
    foreach (packets[i])
      if (packets[i].last_in_cycle > last)
        last = packets[i].last_in_cycle;
    return last;
  endfunction

  function automatic longint last_out(qm_packet packets[$]);
    longint last;
    last = 0;
    foreach (packets[i])
      if (packets[i].last_out_cycle > last)
        last = packets[i].last_out_cycle;
    return last;
  endfunction

  // Release message of a queue: not before RELEASE_TIME unoccupied cycles,
  // and soon after its last flit has left.
  task automatic expect_release(int p, int from, int release_time, qm_packet packets[$],
                                logic [17:0] key, int hops, int vc, string what);
    logic [63:0] message;
    longint when;
    wait_message(p, KIND_RELEASE, from, release_time + 600, message, when, vc);
    if (when < 0) begin
      fail($sformatf("%s: no release message on vc %0d", what, vc));
      return;
    end
    check_message(message, KIND_RELEASE, hops, key, vc, what);
    if (when < last_in(packets) + release_time)
      fail($sformatf("%s: release at cycle %0d, only %0d cycles after the last flit arrived", what, when,
                     when - last_in(packets)));
    if (when > last_out(packets) + release_time + 24)
      fail($sformatf("%s: release at cycle %0d, %0d cycles after the last flit left", what, when,
                     when - last_out(packets)));
  endtask

  // WORKLOAD
  // Cold packets made and not yet delivered, waiting upstream or in the tile.
  function automatic void cold_waiting(ref qm_packet packets[$]);
    packets.delete();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < stream_fifo[p][s].size(); i++)
          if (stream_fifo[p][s][i].cold)
            packets.push_back(stream_fifo[p][s][i]);
      for (int v = 0; v < 4; v++)
        if (sending[p][v] != null && sending[p][v].cold)
          packets.push_back(sending[p][v]);
    end
    foreach (board.expected[id])
      if (board.expected[id].cold)
        packets.push_back(board.expected[id]);
  endfunction

  function automatic bit all_left(ref qm_packet packets[$]);
    foreach (packets[i])
      if (packets[i].delivered < packets[i].length)
        return 0;
    return 1;
  endfunction

  // Egress port 5 is offered four times its drain rate from every link. Cold
  // flows share the links and VCs, and with same_output some also share
  // output 0 on VC1.
  task automatic victim_traffic(output real rate, input int settle, input int window, input bit same_output,
                                input bit steady = 1'b1);
    qm_packet queued[$];
    int waited;
    longint backlog;
    longint offered;
    longint delivered;
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 64, drain_period);
    set_downstream(0, 0, 32, 5);
    for (int p = 0; p < 4; p++) begin
      link_interleave[p] = 0;
      stream_rate[p][0] = 200;
      stream_egress[p][0] = 5;
      stream_output[p][0] = 0;
      stream_vc_mask[p][0] = 4'b0001;
      for (int s = 1; s <= 6; s++) begin
        stream_rate[p][s] = 92;
        stream_output[p][s] = 1 + (s - 1) % 3;
        stream_vc_mask[p][s] = s <= 3 ? 4'b0001 : 4'b0010;
        stream_cold[p][s] = 1;
      end
      stream_rate[p][7] = same_output ? 150 : 0;
      stream_output[p][7] = 0;
      stream_egress[p][7] = 9;
      stream_vc_mask[p][7] = 4'b0010;
      stream_cold[p][7] = 1;
    end
    honour_xoff = 1;
    wait_cycles(settle);

    // Steady state: the window opens once the cold packets of the warm-up
    // have left, because flits that queued before it and leave inside it
    // would lift the rate. Without isolation that backlog never clears.
    if (steady) begin
      cold_waiting(queued);
      waited = 0;
      while (!all_left(queued) && waited < VICTIM_DRAIN_LIMIT) begin
        @(posedge clk_core);
        waited++;
      end
      if (!all_left(queued))
        fail($sformatf("cold packets of the warm-up still waiting %0d cycles after it", VICTIM_DRAIN_LIMIT));
      note($sformatf("warm-up backlog of %0d cold packets left %0d cycles after the warm-up", queued.size(),
                     waited));
    end

    // A window that ends with fewer cold flits waiting than it began with
    // is credited with the flits offered in it and no more.
    backlog = cold_offered - cold_delivered;
    offered = cold_offered;
    delivered = cold_delivered;
    wait_cycles(window);
    offered = cold_offered - offered;
    delivered = cold_delivered - delivered;
    rate = percent(delivered < offered ? delivered : offered, offered);
    note($sformatf("cold flows: %0d flits offered, %0d delivered in %0d cycles, %0d waiting at the opening and %0d at the end",
                   offered, delivered, window, backlog, cold_offered - cold_delivered));
    for (int p = 0; p < 4; p++)
      note($sformatf("receive link %0d: %0d isolation, %0d Xoff, %0d Xon, %0d release messages", p,
                     tracker[p].count[1], tracker[p].count[3], tracker[p].count[4], tracker[p].count[2]));
    clear_streams();
    discard_unsent();
    for (int v = 0; v < 4; v++)
      set_downstream(0, v, 64, 1);
  endtask

  task automatic test_workload();
    real lowest;
    real rate;
    longint links_before[4];
    longint outputs_before[4];
    int window;
    watchdog_cycles = 60000;
    power_up();
    lowest = 100.0;
    for (int length = 0; length <= 16; length++) begin
      window = length == 0 ? 512 : 160;
      for (int p = 0; p < 4; p++) begin
        stream_backlog[p][0] = 3;
        stream_output[p][0] = (p + length) % 4;
        stream_min_length[p][0] = length == 0 ? 1 : length;
        stream_max_length[p][0] = length == 0 ? 16 : length;
      end
      wait_cycles(48);
      for (int i = 0; i < 4; i++) begin
        links_before[i] = link_flits[i];
        outputs_before[i] = output_flits[i];
      end
      wait_cycles(window);
      clear_streams();
      discard_unsent();
      for (int i = 0; i < 4; i++) begin
        rate = percent(link_flits[i] - links_before[i], window);
        if (rate < lowest)
          lowest = rate;
        if (rate < 99.9)
          note($sformatf("length %0d: link %0d at %0.2f%%", length, i, rate));
        rate = percent(output_flits[i] - outputs_before[i], window);
        if (rate < lowest)
          lowest = rate;
        if (rate < 99.9)
          note($sformatf("length %0d: output %0d at %0.2f%%", length, i, rate));
      end
      drain();
    end
    $display("FIGURE line_rate_pct %0.2f", lowest);
    if (lowest < 99.9)
      fail($sformatf("permutation traffic at %0.2f%% of one flit per cycle", lowest));
    drain();

    victim_traffic(rate, 1500, 2500, 1'b0);
    $display("FIGURE victim_rate_pct %0.2f", rate);
    if (rate < 95.0)
      fail($sformatf("cold flows kept %0.2f%% of their offered rate with isolation on", rate));
    drain(40000);

    victim_traffic(rate, 1000, 2000, 1'b1);
    $display("FIGURE victim_same_output_rate_pct %0.2f", rate);
    if (rate < 95.0)
      fail($sformatf("cold flows with some on the victim's output kept %0.2f%% with isolation on", rate));
    drain(40000);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_no_isolation();
    real rate;
    logic [31:0] value;
    watchdog_cycles = 60000;
    power_up();
    for (int p = 0; p < 4; p++)
      reg_write_value(port_register(p, 0), 32'h2);
    reg_write_value(central_register(0), 32'h0);
    downstream_message(1, KIND_ISOLATION, 1, 3, 1, make_key(7, 0, 0), 20);
    victim_traffic(rate, 1500, 2000, 1'b0, 1'b0);
    $display("FIGURE no_isolation_rate_pct %0.2f", rate);
    if (rate >= 95.0)
      fail($sformatf("cold flows kept %0.2f%% of their offered rate with isolation off", rate));
    for (int p = 0; p < 4; p++) begin
      if (message_log[p].size() != 0)
        fail($sformatf("receive link %0d: messages with isolation off", p));
      reg_check(port_register(p, 'h14), 0, "ALLOCATIONS with isolation off");
      reg_check(port_register(p, 'h16), 0, "ACTIVE_QUEUES with isolation off");
    end
    reg_check(central_register('h11), 0, "NOTIFICATIONS with detection off");
    drain(40000);
  endtask

  // ORDER AND INTEGRITY
  task automatic test_order(bit churn);
    qm_packet packet;
    qm_packet group[$];
    watchdog_cycles = 60000;
    power_up();
    message_ready_per_mille = churn ? 400 : 700;
    if (churn) begin
      for (int p = 0; p < 4; p++) begin
        reg_write_value(port_register(p, 1), 16);
        reg_write_value(port_register(p, 2), 8);
        reg_write_value(port_register(p, 3), 24);
        reg_write_value(port_register(p, 4), 8);
        reg_write_value(port_register(p, 5), 32);
      end
      reg_write_value(central_register(1), 24);
    end

    // single packets through an idle tile
    latency_check = 1;
    for (int p = 0; p < 4; p++)
      for (int o = 0; o < 4; o++)
        for (int k = 0; k < 2; k++) begin
          packet = send_packet(p, random_range(0, 3), random_range(1, 16), o * 16 + random_range(0, 15));
          group.delete();
          group.push_back(packet);
          wait_delivered(group, 200, "single packet");
          wait_cycles(4);
        end
    latency_check = 0;
    $display("FIGURE latency_cycles %0d", latency_max);

    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, random_range(16, 96), 1);
    start_random_streams();
    random_traffic(churn ? 3000 : 3500, churn ? 250 : 120);
    drain();
    check_counters();
  endtask

  // ISOLATION LIFE CYCLE
  task automatic test_isolation();
    qm_packet group[$];
    qm_packet later[$];
    qm_packet other[$];
    qm_packet packet;
    logic [63:0] message;
    logic [31:0] value;
    longint when;
    int from;
    int queue;
    int trials;
    logic [31:0] allocations;
    logic [31:0] releases;
    int first;
    watchdog_cycles = 80000;
    set_downstream(0, 0, 16, 0);
    set_downstream(1, 2, 16, 0);
    set_downstream(1, 3, 16, 0);
    set_downstream(2, 0, 16, 0);
    set_downstream(2, 1, 16, 0);
    set_downstream(1, 1, 16, 0);
    power_up();

    // STEP 1: the port's own detection, propagation, Xoff, Xon and release
    // Both queues of VC0 share its ALLOTMENT credits, so XOFF_LEVEL is lowered to 52, and INPUT_THRESHOLD
    // to one packet below the standard queue's share, which leaves 60 flits to the new queue. The new queue
    // must take flits within RELEASE_TIME of its allocation, or it is released and taken again.
    first = (ALLOTMENT - 60) / 4;
    reg_write_value(central_register(0), 0);
    reg_write_value(port_register(0, 1), 4 * first - 4);
    reg_write_value(port_register(0, 3), 52);
    use_credits(0, 0, 4);
    from = message_log[0].size();
    for (int k = 0; k < first; k++)
      group.push_back(send_routed(0, 0, 4, 3, 1, 1));
    wait_cycles(100);
    reg_check(port_register(0, 'h14), 1, "ALLOCATIONS after the port's own detection");
    for (int k = 0; k < 6; k++)
      other.push_back(send_routed(0, 1, 4, 3, 1, 1));
    for (int k = 0; k < 13; k++)
      later.push_back(send_routed(0, 0, 4, 3, 1, 1));
    wait_message(0, KIND_ISOLATION, from, 400, message, when);
    queue = -1;
    if (when < 0)
      fail("port 0: no isolation message after its queue passed PROPAGATE_THRESHOLD");
    else begin
      check_message(message, KIND_ISOLATION, 1, make_key(3, 0, 0), 0, "port 0 isolation");
      queue = int'(message[57:53]);
    end
    reg_read(port_register(0, 'h16), value);
    if (population(value) != 1 || (queue >= 0 && !value[queue]))
      fail($sformatf("port 0: ACTIVE_QUEUES %h with isolation queue %0d propagated", value, queue));
    for (int k = 0; k < 2; k++)
      later.push_back(send_routed(0, 0, 4, 3, 1, 1));
    wait_message(0, KIND_XOFF, from, 400, message, when);
    if (when < 0)
      fail("port 0: no Xoff after its queue passed XOFF_LEVEL");
    else if (int'(message[57:53]) != queue)
      fail($sformatf("port 0: Xoff %h names another queue than %0d", message, queue));
    wait_delivered(other, 300, "port 0: VC1 packets of a key isolated on VC0");
    wait_cycles(60);
    expect_held(later, "port 0: packets of a new queue behind its marker");
    foreach (later[i])
      group.push_back(later[i]);
    foreach (other[i])
      group.push_back(other[i]);
    reg_check(port_register(0, 'h17), held_flits(group), "OCCUPANCY of port 0");
    reg_check(central_register('h40 + 3), held_flits(group), "BACKLOG of egress port 3");
    reg_check(central_register('h11), 0, "NOTIFICATIONS with detection off");
    reg_check(port_register(0, 'h14), 1, "ALLOCATIONS with VC1 of the key below INPUT_THRESHOLD");
    set_downstream(0, 0, 16, 1);
    wait_message(0, KIND_XON, from, 3000, message, when);
    if (when < 0)
      fail("port 0: no Xon after its queue drained");
    drain();
    expect_release(0, from, 256, group, make_key(3, 0, 0), 1, 0, "port 0 release");
    reg_check(port_register(0, 'h15), 1, "RELEASES of port 0");
    reg_check(port_register(0, 'h16), 0, "ACTIVE_QUEUES of port 0 after the release");

    // STEP 2: the central partition's notification per VC, and again after the release
    reg_write_value(port_register(1, 0), 32'h1);
    reg_write_value(port_register(1, 2), 24);
    reg_write_value(central_register(0), 32'h1);
    use_credits(1, 2, 18);
    use_credits(1, 3, 18);
    from = message_log[1].size();
    group.delete();
    later.delete();
    for (int k = 0; k < 25; k++)
      group.push_back(send_routed(1, 2, 4, 17, 1, 1));
    wait_cycles(300);
    reg_check(central_register('h11), 1, "NOTIFICATIONS after egress port 17 became a root");
    reg_check(port_register(1, 'h14), 1, "ALLOCATIONS of port 1 after the notification");
    reg_check(central_register('h40 + 17), held_flits(group), "BACKLOG of egress port 17");
    for (int k = 0; k < 20; k++)
      later.push_back(send_routed(1, 3, 4, 17, 1, 1));
    for (int k = 0; k < 14; k++)
      group.push_back(send_routed(1, 2, 4, 17, 1, 1));
    for (int v = 2; v <= 3; v++) begin
      wait_message(1, KIND_ISOLATION, from, 600, message, when, v);
      if (when < 0)
        fail($sformatf("port 1: no isolation message for the queue notified on vc %0d", v));
      else
        check_message(message, KIND_ISOLATION, 1, make_key(17, 0, 0), v, "port 1 isolation");
    end
    if (count_messages(1, KIND_ISOLATION, from) != 2)
      fail("port 1: isolation messages other than one per VC of the root");
    reg_check(central_register('h11), 2, "NOTIFICATIONS after the root was reached on a second VC");
    reg_check(port_register(1, 'h14), 2, "ALLOCATIONS of port 1, one queue per VC of the root");
    reg_read(port_register(1, 'h16), value);
    if (population(value) != 2)
      fail($sformatf("port 1: ACTIVE_QUEUES %h with one root on two VCs", value));
    set_downstream(1, 2, 16, 1);
    set_downstream(1, 3, 16, 1);
    drain();
    expect_release(1, from, 256, group, make_key(17, 0, 0), 1, 2, "port 1 release on vc 2");
    expect_release(1, from, 256, later, make_key(17, 0, 0), 1, 3, "port 1 release on vc 3");
    reg_check(port_register(1, 'h15), 2, "RELEASES of port 1");
    set_downstream(1, 2, 16, 0);
    use_credits(1, 2, 18);
    group.delete();
    for (int k = 0; k < 25; k++)
      group.push_back(send_routed(1, 2, 4, 17, 1, 1));
    wait_cycles(300);
    reg_check(central_register('h11), 3, "NOTIFICATIONS after the root token was cleared by the release");
    reg_check(port_register(1, 'h14), 3, "ALLOCATIONS of port 1 after the third notification");
    set_downstream(1, 2, 16, 1);
    drain();
    reg_check(central_register('h10), 0, "ROOTS with no flit held");

    // STEP 3: downstream isolation messages, key prepended, present per VC, more specific
    // RELEASE_TIME is raised so that the first queue lives through the register checks.
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(2, 5), 600);
    from = message_log[2].size();
    use_credits(2, 0, 32);
    use_credits(2, 1, 32);
    downstream_message(2, KIND_ISOLATION, 2, 5, 1, make_key(40, 0, 0), 34, 0);
    wait_cycles(30);
    reg_check(port_register(2, 'h14), 1, "ALLOCATIONS after a downstream isolation message");
    downstream_message(2, KIND_ISOLATION, 2, 5, 1, make_key(40, 0, 0), 34, 0);
    wait_cycles(30);
    reg_check(port_register(2, 'h14), 1, "ALLOCATIONS after the same message again");
    downstream_message(2, KIND_ISOLATION, 2, 11, 1, make_key(40, 0, 0), 34, 1);
    wait_cycles(30);
    reg_check(port_register(2, 'h14), 2, "ALLOCATIONS after the same key on another VC");
    downstream_message(2, KIND_ISOLATION, 2, 6, 2, make_key(40, 50, 0), 34, 0);
    wait_cycles(30);
    reg_check(port_register(2, 'h14), 3, "ALLOCATIONS after a more specific message");
    downstream_message(2, KIND_ISOLATION, 2, 7, 0, make_key(41, 0, 0), 34, 0);
    downstream_message(2, KIND_ISOLATION, 2, 8, 3, make_key(42, 1, 2), 34, 0);
    wait_cycles(30);
    reg_check(port_register(2, 'h14), 3, "ALLOCATIONS after messages with keys of 0 and 3 hops");
    reg_read(port_register(2, 'h16), value);
    if (population(value) != 3)
      fail($sformatf("port 2: ACTIVE_QUEUES %h with three queues allocated", value));
    group.delete();
    for (int k = 0; k < 15; k++) begin
      group.push_back(send_routed(2, 0, 4, 34, 40, 51));
      group.push_back(send_routed(2, 0, 4, 34, 40, 50));
      group.push_back(send_routed(2, 1, 4, 34, 40, 51));
    end
    for (int v = 0; v <= 1; v++) begin
      wait_message(2, KIND_ISOLATION, from, 400, message, when, v);
      if (when < 0)
        fail($sformatf("port 2: no isolation message on vc %0d for the key taken from downstream", v));
      else
        check_message(message, KIND_ISOLATION, 2, make_key(34, 40, 0), v, "port 2 isolation");
    end
    wait_cycles(200);
    if (count_messages(2, KIND_ISOLATION, from) != 2)
      fail("port 2: a queue with a three-hop key was propagated");
    set_downstream(2, 0, 16, 1);
    set_downstream(2, 1, 16, 1);
    drain();
    expect_release(2, from, 600, group, make_key(34, 40, 0), 2, 0, "port 2 release on vc 0");
    expect_release(2, from, 600, group, make_key(34, 40, 0), 2, 1, "port 2 release on vc 1");
    wait_cycles(100);
    reg_check(port_register(2, 'h15), 3, "RELEASES of port 2");
    reg_check(port_register(2, 'h16), 0, "ACTIVE_QUEUES of port 2 after the releases");
    if (count_messages(2, KIND_RELEASE, from) != 2)
      fail("port 2: release message for a queue that was not propagated");

    // STEP 4: markers on a standard queue and on a shorter key
    group.delete();
    later.delete();
    group.push_back(send_routed(3, 1, 16, 20, 0, 0));
    group.push_back(send_routed(3, 1, 4, 20, 0, 0));
    wait_cycles(100);
    group.push_back(send_routed(3, 1, 4, 36, 44, 1));
    group.push_back(send_routed(3, 1, 4, 36, 44, 1));
    wait_cycles(40);
    downstream_message(2, KIND_ISOLATION, 3, 9, 1, make_key(44, 0, 0), 36, 1);
    wait_cycles(30);
    later.push_back(send_routed(3, 1, 4, 36, 44, 1));
    later.push_back(send_routed(3, 1, 4, 36, 44, 1));
    wait_cycles(300);
    expect_held(later, "port 3: packets of a new queue behind its marker");
    set_downstream(1, 1, 16, 1);
    foreach (later[i])
      group.push_back(later[i]);
    wait_delivered(group, 1000, "port 3 after the stall");
    downstream_message(2, KIND_XOFF, 3, 9, 0, 0, 36);
    wait_cycles(20);
    group.delete();
    group.push_back(send_routed(3, 1, 4, 36, 44, 52));
    group.push_back(send_routed(3, 1, 4, 36, 44, 52));
    wait_cycles(40);
    downstream_message(2, KIND_ISOLATION, 3, 10, 2, make_key(44, 52, 0), 36, 1);
    wait_cycles(30);
    group.push_back(send_routed(3, 1, 4, 36, 44, 52));
    group.push_back(send_routed(3, 1, 4, 36, 44, 52));
    wait_cycles(300);
    expect_held(group, "port 3: packets behind a marker in a shorter key's queue");
    reg_check(port_register(3, 'h14), 2, "ALLOCATIONS of port 3");
    downstream_message(2, KIND_XON, 3, 9, 0, 0, 36);
    wait_delivered(group, 1000, "port 3 after the Xon");
    drain();

    // STEP 5: release races a flit in lookup and an open packet
    reg_write_value(port_register(0, 5), 20);
    reg_read(port_register(0, 'h14), allocations);
    reg_read(port_register(0, 'h15), releases);
    trials = 0;
    for (int offset = 18; offset <= 38; offset++) begin
      downstream_message(0, KIND_ISOLATION, 0, 1, 1, make_key(9, 0, 0), 7);
      wait_cycles(20);
      group.delete();
      group.push_back(send_routed(0, 0, 1, 7, 9, 0));
      wait_delivered(group, 200, "release race, first packet");
      while (cycle < group[0].head_in_cycle + offset)
        wait_cycles(1);
      packet = make_routed(0, 0, 4, 7, 9, 0);
      packet.flit_gap = 3;
      queue_packet(0, 0, packet);
      group.push_back(packet);
      group.push_back(send_routed(0, 0, 1, 7, 9, 0));
      wait_delivered(group, 400, $sformatf("release race at offset %0d", offset));
      wait_cycles(40);
      trials++;
    end
    reg_check(port_register(0, 'h14), allocations + trials, "ALLOCATIONS after the release races");
    reg_check(port_register(0, 'h15), releases + trials, "RELEASES after the release races");
    reg_check(port_register(0, 'h16), 0, "ACTIVE_QUEUES after the release races");
    downstream_message(0, KIND_ISOLATION, 0, 1, 1, make_key(9, 0, 0), 7);
    wait_cycles(20);
    group.delete();
    packet = make_routed(0, 0, 3, 7, 9, 0);
    packet.flit_gap = 120;
    queue_packet(0, 0, packet);
    group.push_back(packet);
    while (packet.delivered == 0)
      wait_cycles(1);
    wait_cycles(50);
    reg_read(port_register(0, 'h16), value);
    if (value == 0)
      fail("port 0: queue released while a packet into it was open");
    reg_check(port_register(0, 'h15), releases + trials, "RELEASES while a packet is open");
    wait_delivered(group, 600, "open packet");
    wait_cycles(100);
    reg_check(port_register(0, 'h15), releases + trials + 1, "RELEASES after the open packet closed");
    drain();
  endtask

  // XON, XOFF, MESSAGES AND A FULL SET
  task automatic test_xon_xoff();
    qm_packet group[$];
    qm_packet held[$];
    qm_packet flowing[$];
    qm_packet packet;
    logic [63:0] message;
    logic [31:0] value;
    logic [31:0] notifications;
    longint when;
    int from;
    int queue;
    int count;
    watchdog_cycles = 60000;
    set_downstream(3, 0, 16, 0);
    set_downstream(2, 2, 16, 0);
    set_downstream(3, 3, 16, 0);
    power_up();

    // STEP A: upstream messages at their exact levels
    reg_write_value(port_register(1, 2), 8);
    reg_write_value(port_register(1, 3), 20);
    reg_write_value(port_register(1, 4), 4);
    reg_write_value(port_register(1, 5), 100);
    use_credits(1, 0, 49);
    from = message_log[1].size();
    downstream_message(3, KIND_ISOLATION, 1, 3, 1, make_key(12, 0, 0), 50);
    wait_cycles(30);
    group.delete();
    group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    wait_cycles(80);
    if (count_messages(1, KIND_ISOLATION, from) != 0)
      fail("port 1: isolation message with 8 flits held and PROPAGATE_THRESHOLD 8");
    group.push_back(send_routed(1, 0, 1, 50, 12, 0));
    wait_message(1, KIND_ISOLATION, from, 60, message, when);
    queue = -1;
    if (when < 0)
      fail("port 1: no isolation message with 9 flits held and PROPAGATE_THRESHOLD 8");
    else begin
      check_message(message, KIND_ISOLATION, 2, make_key(50, 12, 0), 0, "port 1 isolation");
      queue = int'(message[57:53]);
      reg_read(port_register(1, 'h16), value);
      if (!value[queue])
        fail($sformatf("port 1: ACTIVE_QUEUES %h without the propagated queue %0d", value, queue));
    end
    group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    for (int k = 0; k < 3; k++)
      group.push_back(send_routed(1, 0, 1, 50, 12, 0));
    wait_cycles(80);
    if (count_messages(1, KIND_XOFF, from) != 0)
      fail("port 1: Xoff with 20 flits held and XOFF_LEVEL 20");
    group.push_back(send_routed(1, 0, 1, 50, 12, 0));
    wait_message(1, KIND_XOFF, from, 60, message, when);
    if (when < 0)
      fail("port 1: no Xoff with 21 flits held and XOFF_LEVEL 20");
    else if (int'(message[57:53]) != queue)
      fail($sformatf("port 1: Xoff %h for another queue than %0d", message, queue));
    set_downstream(3, 0, 16, 1);
    wait_message(1, KIND_XON, from, 600, message, when);
    if (when < 0)
      fail("port 1: no Xon after the queue drained below XON_LEVEL");
    else begin
      count = 0;
      foreach (group[i])
        if (group[i].delivered > 0 && group[i].head_out_cycle <= when)
          count += group[i].length;
      if (count < 12)
        fail($sformatf("port 1: Xon with only %0d of 21 flits gone", count));
    end
    drain();
    expect_release(1, from, 100, group, make_key(50, 12, 0), 2, 0, "port 1 release");

    // STEP B: downstream Xoff, Xon and release, by record and longest prefix
    reg_write_value(port_register(2, 5), 32'hffff);
    downstream_message(2, KIND_ISOLATION, 2, 5, 1, make_key(40, 0, 0), 34, 0);
    downstream_message(2, KIND_ISOLATION, 2, 6, 2, make_key(40, 50, 0), 34, 0);
    downstream_message(2, KIND_ISOLATION, 2, 12, 1, make_key(40, 0, 0), 34, 1);
    wait_cycles(30);
    downstream_message(2, KIND_XOFF, 2, 5, 0, 0, 34);
    wait_cycles(20);
    held.delete();
    flowing.delete();
    for (int k = 0; k < 2; k++) begin
      flowing.push_back(send_routed(2, 0, 4, 34, 40, 50));
      held.push_back(send_routed(2, 0, 4, 34, 40, 51));
      flowing.push_back(send_routed(2, 0, 4, 34, 41, 0));
      flowing.push_back(send_routed(2, 1, 4, 34, 40, 51));
    end
    wait_delivered(flowing, 400, "port 2: flows beside a queue in Xoff, the same key on vc 1 included");
    wait_cycles(100);
    expect_held(held, "port 2: queue in Xoff from downstream");
    downstream_message(2, KIND_XON, 2, 5, 0, 0, 34);
    wait_delivered(held, 300, "port 2: queue after Xon");
    downstream_message(2, KIND_XOFF, 2, 5, 0, 0, 34);
    wait_cycles(20);
    held.delete();
    held.push_back(send_routed(2, 0, 4, 34, 40, 52));
    held.push_back(send_routed(2, 0, 4, 34, 40, 53));
    wait_cycles(300);
    expect_held(held, "port 2: queue in Xoff again");
    downstream_message(2, KIND_RELEASE, 2, 5, 1, make_key(40, 0, 0), 34);
    wait_delivered(held, 300, "port 2: queue after a downstream release");
    downstream_message(2, KIND_XOFF, 2, 5, 0, 0, 34);
    wait_cycles(20);
    flowing.delete();
    flowing.push_back(send_routed(2, 0, 4, 34, 40, 54));
    wait_delivered(flowing, 300, "port 2: Xoff for a record already released");
    downstream_message(2, KIND_XOFF, 2, 12, 0, 0, 34);
    wait_cycles(20);
    held.delete();
    flowing.delete();
    held.push_back(send_routed(2, 1, 4, 34, 40, 56));
    flowing.push_back(send_routed(2, 0, 4, 34, 40, 56));
    wait_delivered(flowing, 300, "port 2: vc 0 of a key whose vc 1 queue is in Xoff");
    wait_cycles(100);
    expect_held(held, "port 2: vc 1 queue in Xoff");
    downstream_message(2, KIND_XON, 2, 12, 0, 0, 34);
    wait_delivered(held, 300, "port 2: vc 1 queue after Xon");
    downstream_message(2, KIND_XOFF, 2, 6, 0, 0, 34);
    downstream_message(2, KIND_XOFF, 2, 6, 0, 0, 35);
    wait_cycles(20);
    held.delete();
    flowing.delete();
    held.push_back(send_routed(2, 0, 4, 34, 40, 50));
    flowing.push_back(send_routed(2, 0, 4, 34, 40, 55));
    wait_delivered(flowing, 300, "port 2: shorter key beside a longer one in Xoff");
    wait_cycles(100);
    expect_held(held, "port 2: longer key in Xoff");
    downstream_message(2, KIND_XON, 2, 6, 0, 0, 34);
    wait_delivered(held, 300, "port 2: longer key after Xon");
    // hops beyond index 7 read as zero
    downstream_message(2, KIND_ISOLATION, 2, 7, 1, make_key(0, 0, 0), 34, 0);
    wait_cycles(30);
    downstream_message(2, KIND_XOFF, 2, 7, 0, 0, 34);
    wait_cycles(20);
    held.delete();
    packet = new(next_packet_id, 2, 0, 4, 34, 7);
    next_packet_id++;
    queue_packet(2, 0, packet);
    held.push_back(packet);
    wait_cycles(300);
    expect_held(held, "port 2: route ending at hop 7 in a queue in Xoff");
    downstream_message(2, KIND_XON, 2, 7, 0, 0, 34);
    wait_delivered(held, 300, "port 2: route ending at hop 7 after Xon");
    drain();

    // STEP C: 48 messages for one port from all outputs are each taken in turn
    for (int t = 0; t < 12; t++)
      for (int o = 0; o < 4; o++)
        downstream_message(o, KIND_XON, 0, 15, 0, 0, o * 16);
    wait_messages_taken(200, "48 messages for one port");
    reg_check(central_register('h12), 0, "DISCARDED_FLITS after a burst of messages");

    // STEP D: a full set drops, and the central partition notifies again
    // Egress 38 on vc 0, egress 39 on vc 1 and egress 42 on vc 2 share a set, egress 38 on vc 1 does not.
    if (set_of(38, 0) != set_of(39, 1) || set_of(38, 0) != set_of(42, 2) || set_of(38, 0) == set_of(38, 1))
      fail("set function of the reference model");
    reg_write_value(port_register(0, 5), 32'hffff);
    reg_write_value(port_register(0, 0), 32'h1);
    for (int k = 0; k < 4; k++)
      downstream_message(2, KIND_ISOLATION, 0, 10 + k, 1, make_key(1 + k, 0, 0), 38, 0);
    wait_cycles(40);
    reg_check(port_register(0, 'h14), 4, "ALLOCATIONS with one set filled");
    downstream_message(2, KIND_ISOLATION, 0, 14, 1, make_key(5, 0, 0), 38, 0);
    wait_cycles(40);
    reg_check(port_register(0, 'h14), 4, "ALLOCATIONS after a fifth key in a full set");
    reg_check(port_register(0, 'h13), 1, "DROPPED_NOTIFY after a fifth key in a full set");
    downstream_message(2, KIND_ISOLATION, 0, 15, 1, make_key(6, 0, 0), 38, 1);
    wait_cycles(40);
    reg_check(port_register(0, 'h14), 5, "ALLOCATIONS for the same egress port on a VC of the other set");
    downstream_message(2, KIND_ISOLATION, 0, 16, 1, make_key(7, 0, 0), 39, 1);
    wait_cycles(40);
    reg_check(port_register(0, 'h14), 5, "ALLOCATIONS for another egress port and VC of the full set");
    reg_check(port_register(0, 'h13), 2, "DROPPED_NOTIFY after a second allocation into the full set");
    use_credits(0, 2, 46);
    group.delete();
    for (int k = 0; k < 25; k++)
      group.push_back(send_routed(0, 2, 4, 42, 0, 0));
    wait_cycles(300);
    for (int k = 0; k < 4; k++)
      group.push_back(send_routed(0, 2, 1, 42, 0, 0));
    wait_cycles(100);
    reg_read(central_register('h11), notifications);
    if (notifications < 2)
      fail($sformatf("NOTIFICATIONS %0d: a dropped notification was not followed by another", notifications));
    reg_read(port_register(0, 'h13), value);
    if (value < 3)
      fail($sformatf("port 0: DROPPED_NOTIFY %0d after notifications into a full set", value));
    reg_check(port_register(0, 'h14), 5, "ALLOCATIONS with the set still full");
    reg_write_value(port_register(0, 5), 30);
    wait_cycles(200);
    reg_check(port_register(0, 'h15), 5, "RELEASES after RELEASE_TIME was lowered");
    reg_check(port_register(0, 'h16), 0, "ACTIVE_QUEUES after the set emptied");
    reg_write_value(port_register(0, 5), 32'hffff);
    reg_read(central_register('h11), notifications);
    group.push_back(send_routed(0, 2, 4, 42, 0, 0));
    wait_cycles(100);
    reg_check(port_register(0, 'h14), 6, "ALLOCATIONS once the set has room again");
    reg_read(port_register(0, 'h16), value);
    if (population(value) != 1)
      fail($sformatf("port 0: ACTIVE_QUEUES %h after the notification was served", value));
    reg_check(central_register('h11), notifications + 1, "NOTIFICATIONS once the set has room again");
    set_downstream(2, 2, 16, 1);

    // isolation off: notifications dropped, downstream messages ignored
    reg_write_value(port_register(3, 0), 32'h0);
    use_credits(3, 3, 59);
    group.delete();
    for (int k = 0; k < 25; k++)
      group.push_back(send_routed(3, 3, 4, 58, 0, 0));
    wait_cycles(300);
    reg_read(port_register(3, 'h13), value);
    if (value == 0)
      fail("port 3: DROPPED_NOTIFY zero after a notification with isolation off");
    downstream_message(3, KIND_ISOLATION, 3, 2, 1, make_key(5, 0, 0), 60);
    wait_cycles(40);
    reg_check(port_register(3, 'h14), 0, "ALLOCATIONS of port 3 with isolation off");
    set_downstream(3, 3, 16, 1);
    drain();
  endtask

  // LAST WAY LEFT BY OWN DETECTION
  // Link p builds a backlog on each VC v toward egress port 16 + v, so every
  // one-hop key that the port's own detection asks for falls into set 0.
  // Output 1 returns no credit on a VC until its key is taken, so no packet
  // is requested and the standard queue's front descriptor stays known. The
  // VC3 backlog is left in held.
  task automatic fill_by_detection(int p, ref qm_packet held[$]);
    qm_packet group[$];
    logic [31:0] value;
    logic [31:0] dropped;
    for (int v = 0; v < 4; v++) begin
      set_downstream(1, v, 16, 0);
      use_credits(p, v, 16 + v);
    end
    reg_write_value(port_register(p, 5), 32'hffff);
    reg_write_value(port_register(p, 1), 8);

    // Each backlog drains once its key is taken, so that the test turns on the
    // reserved way alone. With the backlogs held, an RTL that also skips a
    // detection turn never asks for VC1 or VC3 and so never reaches the last way.
    for (int v = 0; v < 3; v++) begin
      group.delete();
      for (int k = 0; k < 3; k++)
        group.push_back(send_routed(p, v, 4, 16 + v, 0, 0));
      wait_cycles(60);
      reg_check(port_register(p, 'h14), v + 1,
                $sformatf("ALLOCATIONS of port %0d after the backlog of vc %0d", p, v));
      set_downstream(1, v, 16, 1);
      wait_delivered(group, 300, $sformatf("port %0d backlog of vc %0d after its key was taken", p, v));
    end
    reg_check(port_register(p, 'h13), 0, $sformatf("DROPPED_NOTIFY of port %0d with keys already held", p));

    // fourth key refused the last way
    for (int k = 0; k < 3; k++)
      held.push_back(send_routed(p, 3, 4, 19, 0, 0));
    wait_cycles(60);
    reg_check(port_register(p, 'h14), 3, $sformatf("ALLOCATIONS of port %0d with one way of the set free", p));
    reg_read(port_register(p, 'h16), value);
    if (population(value) != 3 || value[31:4] != 0)
      fail($sformatf("port %0d: ACTIVE_QUEUES %h with three ways of set 0 taken by own detection", p, value));
    reg_read(port_register(p, 'h13), dropped);
    if (dropped == 0)
      fail($sformatf("port %0d: DROPPED_NOTIFY zero after own detection found one free way", p));
    wait_cycles(100);
    reg_read(port_register(p, 'h13), value);
    note($sformatf("port %0d: DROPPED_NOTIFY %0d, and %0d 100 cycles later", p, dropped, value));
    if (value <= dropped)
      fail($sformatf("port %0d: DROPPED_NOTIFY stays at %0d while vc 3 is above INPUT_THRESHOLD", p, value));
    reg_check(port_register(p, 'h14), 3, $sformatf("ALLOCATIONS of port %0d after the detections of vc 3", p));
  endtask

  task automatic test_detect_reserve();
    qm_packet held[$];
    watchdog_cycles = 20000;
    if (set_of(16, 0) != 0 || set_of(17, 1) != 0 || set_of(18, 2) != 0 || set_of(19, 3) != 0
        || set_of(20, 0) != 0 || set_of(36, 0) != 0)
      fail("set function of the reference model");
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 0);
    power_up();
    reg_write_value(central_register(0), 32'h0);

    // STEP 1: the last way of port 0 taken by a downstream message
    fill_by_detection(0, held);
    downstream_message(2, KIND_ISOLATION, 0, 3, 1, make_key(5, 0, 0), 36, 0);
    wait_cycles(40);
    reg_check(port_register(0, 'h14), 4, "ALLOCATIONS of port 0 after a downstream message for set 0");
    reg_check(port_register(0, 'h16), 32'h0f, "ACTIVE_QUEUES of port 0 with every way of set 0 taken");
    set_downstream(1, 3, 16, 1);
    wait_delivered(held, 300, "port 0 backlog of vc 3 after output 1 returned credits");
    drain();

    // STEP 2: the last way of port 1 taken by a notification
    // 40 flits toward egress port 20 pass OUTPUT_THRESHOLD, and the 12 held toward egress port 19 do not.
    held.delete();
    fill_by_detection(1, held);
    reg_write_value(central_register(1), 32);
    reg_write_value(central_register(0), 32'h1);
    set_downstream(1, 0, 16, 0);
    use_credits(1, 0, 20);
    for (int k = 0; k < 10; k++)
      held.push_back(send_routed(1, 0, 4, 20, 0, 0));
    wait_cycles(300);
    reg_check(central_register('h11), 1, "NOTIFICATIONS after egress port 20 became a root");
    reg_check(port_register(1, 'h14), 4, "ALLOCATIONS of port 1 after the notification for set 0");
    reg_check(port_register(1, 'h16), 32'h0f, "ACTIVE_QUEUES of port 1 with every way of set 0 taken");
    set_downstream(1, 0, 16, 1);
    set_downstream(1, 3, 16, 1);
    wait_delivered(held, 600, "port 1 backlogs after output 1 returned credits");
    drain();
    check_counters();
  endtask

  // DETECTION TURNS
  // A register read takes about 27 core cycles, so a count that is reached in
  // time can be seen up to one read after the limit.
  task automatic wait_allocations(int p, int count, longint since, int limit, string what);
    logic [31:0] value;
    do
      reg_read(port_register(p, 'h14), value);
    while (value < count && cycle - since < limit);
    if (value != count)
      fail($sformatf("port %0d: ALLOCATIONS %0d, %0d cycles after %s, expected %0d", p, value, cycle - since,
                     what, count));
    else
      note($sformatf("port %0d: ALLOCATIONS %0d read %0d cycles after %s", p, count, cycle - since, what));
  endtask

  // Link p holds backlogs on VC first and first + 2, then on the other two as
  // well. VC v goes toward egress port 16 + 2v, so each set takes two keys and
  // keeps room for own detection.
  task automatic detection_turns(int p, int first);
    qm_packet held[$];
    qm_packet group[$];
    logic [31:0] value;
    int vc;
    for (int v = 0; v < 4; v++) begin
      set_downstream(1, v, 16, 0);
      use_credits(p, v, 16 + 2 * v);
    end

    // The new queues stay empty while the backlogs wait in the standard
    // queues, so RELEASE_TIME is raised to keep them allocated.
    reg_write_value(port_register(p, 5), 32'hffff);
    reg_write_value(port_register(p, 1), 8);

    for (int round = 0; round < 2; round++) begin
      group.delete();
      for (int pair = 0; pair < 2; pair++) begin
        vc = (first + round) % 2 + 2 * pair;
        for (int k = 0; k < 3; k++)
          group.push_back(send_routed(p, vc, 4, 16 + 2 * vc, 0, 0));
      end
      foreach (group[i])
        wait_transferred(group[i], 4, 200, $sformatf("port %0d backlog of vc %0d", p, group[i].vc));
      wait_allocations(p, 2 * round + 2, last_in(group), TURN_LIMIT,
                       $sformatf("the backlogs of vc %0d and vc %0d", group[0].vc, group[3].vc));
      held = {held, group};
    end

    reg_read(port_register(p, 'h16), value);
    if (population(value[3:0]) != 2 || population(value[7:4]) != 2 || value[31:8] != 0)
      fail($sformatf("port %0d: ACTIVE_QUEUES %h with two keys of own detection in each set", p, value));
    wait_cycles(100);
    reg_check(port_register(p, 'h14), 4, $sformatf("ALLOCATIONS of port %0d with every key held", p));
    reg_check(port_register(p, 'h13), 0, $sformatf("DROPPED_NOTIFY of port %0d with every key held", p));
    expect_held(held, $sformatf("port %0d backlogs", p));

    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 1);
    wait_delivered(held, 600, $sformatf("port %0d backlogs after output 1 returned credits", p));
  endtask

  task automatic test_detect_turns();
    watchdog_cycles = 20000;
    for (int v = 0; v < 4; v++)
      if (set_of(16 + 2 * v, v) != v % 2)
        fail("set function of the reference model");
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 0);
    power_up();
    reg_write_value(central_register(0), 32'h0);

    // STEP 1: port 0, VC0 and VC2 first
    detection_turns(0, 0);
    drain();

    // STEP 2: port 1, VC1 and VC3 first
    detection_turns(1, 1);
    drain();
    check_counters();
  endtask

  // REGISTER PORT
  logic [15:0] register_list[$];

  function automatic void list_registers();
    register_list.delete();
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i <= 5; i++)
        register_list.push_back(register_address(t, i));
      for (int i = 'h10; i <= 'h18; i++)
        register_list.push_back(register_address(t, i));
    end
    for (int i = 0; i < 'h18; i++)
      if (i <= 1 || i >= 'h10 && i != 'h13)
        register_list.push_back(register_address(4, i));
    for (int i = 'h40; i <= 'h7f; i += (i < 'h7c) ? 4 : 1)
      register_list.push_back(register_address(4, i));
    register_list.push_back(register_address(5, 0));
    register_list.push_back(register_address(5, 1));
  endfunction

  // Register port reset, then one request in the given register clock cycle
  // after the release.
  task automatic register_reset_request(int request_cycle, bit served);
    int start;
    logic [31:0] data;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    reg_pulse(1'b0, register_address(5, 0), 32'h0, 1'b0);
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (request_cycle - 1) @(negedge clk_reg);
    start = ack_count;
    ack_expected = served;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = register_address(5, 0);
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_addr = 16'(random_word());
    if (served) begin
      reg_wait(start, data, $sformatf("request in cycle %0d after the register reset", request_cycle));
      if (data !== 32'h5143_0100)
        fail($sformatf("register port: IDENTITY reads %h after the register reset", data));
    end else begin
      repeat (60) @(negedge clk_reg);
      if (ack_count != start)
        fail($sformatf("register port: request in cycle %0d after the register reset was served",
                       request_cycle));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] address;
    qm_packet packet;
    int start;
    int indices[$];
    watchdog_cycles = 60000;
    power_up();

    // reset values
    list_registers();
    foreach (register_list[i])
      reg_check(register_list[i], register_reset(register_list[i]), "reset value");

    // unmapped addresses read zero and ignore writes
    register_list.delete();
    for (int t = 0; t <= 5; t++) begin
      register_list.push_back({4'(t), 4'h1, 8'h00});
      register_list.push_back({4'(t), 4'h8, 8'h01});
    end
    indices = '{'h06, 'h0f, 'h19, 'h20, 'hff};
    foreach (indices[i])
      register_list.push_back(register_address(2, indices[i]));
    indices = '{'h02, 'h13, 'h18, 'h3f, 'h80, 'hff};
    foreach (indices[i])
      register_list.push_back(register_address(4, indices[i]));
    indices = '{'h02, 'h10, 'hff};
    foreach (indices[i])
      register_list.push_back(register_address(5, indices[i]));
    for (int t = 6; t < 16; t += 3)
      register_list.push_back(register_address(t, t % 2));
    foreach (register_list[i]) begin
      reg_check(register_list[i], 0, "unmapped address");
      reg_write_value(register_list[i], random_word());
    end
    list_registers();
    foreach (register_list[i])
      if (register_kind(register_list[i]) == READ_WRITE)
        reg_check(register_list[i], register_reset(register_list[i]), "after writes to unmapped addresses");

    // read-back, with the bits each register keeps
    foreach (register_list[i]) begin
      address = register_list[i];
      if (register_kind(address) != READ_WRITE)
        continue;
      value = random_word();
      reg_write_value(address, value);
      reg_check(address, value & register_mask(address), "read-back");
      if (address[15:12] == 0 || address[15:12] >= 4) begin
        reg_write_value(address, 32'hffff_ffff);
        reg_check(address, register_mask(address), "read-back of all ones");
      end
      reg_write_value(address, register_reset(address));
    end

    // writes to read-only registers are ignored
    indices = '{'h5000, 'h0016, 'h1017, 'h4010, 'h4045};
    foreach (indices[i]) begin
      address = 16'(indices[i]);
      reg_write_value(address, random_word());
      reg_check(address, register_reset(address), "read-only register after a write");
    end

    // counters count and clear on a write
    for (int p = 0; p < 4; p++) begin
      packet = make_packet(p, p, 4, 16 * p + 3);
      raw_flit(p, packet, 2, 1'b0, 1'b0, 0);
      for (int k = 0; k < 6; k++)
        packet = send_packet(p, random_range(0, 3), random_range(1, 16), random_range(0, 63));
    end
    downstream_message(0, KIND_ISOLATION, 1, 2, 1, make_key(6, 0, 0), 8);
    drain();
    check_counters();
    reg_check(port_register(1, 'h14), 1, "ALLOCATIONS after a downstream message");
    wait_cycles(400);
    reg_check(port_register(1, 'h15), 1, "RELEASES after RELEASE_TIME");
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 5; i++) begin
        address = port_register(p, i < 3 ? 'h10 + i : 'h11 + i);
        reg_read(address, value);
        if (value == 0 && (p == 1 || i < 3))
          fail($sformatf("counter %h is zero before its clear", address));
        reg_write_value(address, random_word());
        reg_check(address, 0, "counter after a write");
      end
    for (int o = 0; o < 4; o++) begin
      reg_write_value(central_register('h14 + o), 32'h1);
      reg_check(central_register('h14 + o), 0, "output counter after a write");
    end

    // requests while one is outstanding are ignored
    reg_write_value(register_address(5, 1), 32'h1357_9bdf);
    start = ack_count;
    reg_pulse(1'b0, register_address(5, 0), 32'h0, 1'b1);
    reg_pulse(1'b0, register_address(5, 1), 32'h0, 1'b0);
    reg_pulse(1'b1, register_address(5, 1), 32'h2468_ace0, 1'b0);
    reg_wait(start, data, "read with requests behind it");
    if (data !== 32'h5143_0100)
      fail($sformatf("register port: first of three requests read %h", data));
    repeat (40) @(negedge clk_reg);
    if (ack_count != start + 1)
      fail("register port: a request made while one was outstanding was served");
    start = ack_count;
    reg_pulse(1'b1, register_address(5, 1), 32'h0000_0001, 1'b1);
    reg_pulse(1'b1, register_address(5, 1), 32'h0000_0002, 1'b0);
    reg_wait(start, data, "write with a write behind it");
    repeat (40) @(negedge clk_reg);
    reg_check(register_address(5, 1), 32'h1, "SCRATCH after a write made while one was outstanding");

    // register reset: ignored while asserted and for three cycles after
    register_reset_request(1, 1'b0);
    register_reset_request(3, 1'b0);
    register_reset_request(4, 1'b1);
    reg_check(register_address(5, 1), 32'h1, "SCRATCH across register port resets");
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    qm_packet orphan;
    qm_packet first[$];
    logic [31:0] data;
    int start;
    watchdog_cycles = 60000;
    power_up();
    reg_write_value(port_register(0, 1), 100);
    reg_write_value(register_address(5, 1), 32'h1234);
    reg_write_value(central_register(1), 80);
    reg_write_value(port_register(2, 5), 32'hffff);
    downstream_message(2, KIND_ISOLATION, 2, 5, 1, make_key(40, 0, 0), 34);
    set_downstream(1, 1, 64, 0);
    start_random_streams();
    wait_cycles(800);
    reg_read(port_register(2, 'h16), data);
    if (data == 0)
      fail("port 2: no isolation queue before the core reset");

    // episode 1: mid-traffic, a read waits through the reset
    core_reset_assert();
    wait_cycles(12);
    for (int v = 0; v < 4; v++)
      downstream[3].hold_return[v] = 1;
    start = ack_count;
    reg_pulse(1'b0, port_register(0, 1), 32'h0, 1'b1);
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 8; s++)
        stream_rate[p][s] = 0;
      for (int s = 0; s < 8; s++)
        stream_fifo[p][s].delete();
    end
    orphan = make_packet(0, 2, 4, 20);
    raw_flit(0, orphan, 1, 1'b0, 1'b0, 0);
    first.push_back(make_packet(1, 0, 1, 5));
    raw_packet(1, first[0], 0);
    wait_cycles(30);
    if (ack_count != start)
      fail("register port: acknowledge during the core reset");
    set_downstream(1, 1, 64, 1);
    core_reset_release();
    reg_wait(start, data, "read made during the core reset");
    if (data !== 32'd64)
      fail($sformatf("INPUT_THRESHOLD of port 0 reads %0d after the core reset, expected 64", data));
    if (ack_time <= core_release_time)
      fail("register port: request made during the core reset acknowledged before its end");
    wait_links_up();
    reg_check(port_register(2, 'h16), 0, "ACTIVE_QUEUES of port 2 after the core reset");
    reg_check(register_address(5, 1), 0, "SCRATCH after the core reset");
    reg_check(central_register(1), 64, "OUTPUT_THRESHOLD after the core reset");
    wait_cycles(200);
    for (int v = 0; v < 4; v++)
      downstream[3].hold_return[v] = 0;
    wait_delivered(first, 400, "packet in the first cycle allowed after the core reset");
    reg_check(port_register(0, 'h12), 1, "DROPPED_BODY of port 0 after a body flit with no open packet");
    wait_cycles(1000);
    drain();
    check_counters();

    // episode 2: a write made during the reset takes effect after it
    start_random_streams();
    wait_cycles(300);
    core_reset_assert();
    wait_cycles(12);
    start = ack_count;
    reg_pulse(1'b1, register_address(5, 1), 32'hbeef, 1'b1);
    wait_cycles(30);
    if (ack_count != start)
      fail("register port: acknowledge during the core reset");
    core_reset_release();
    reg_wait(start, data, "write made during the core reset");
    registers.write(register_address(5, 1), 32'hbeef);
    wait_links_up();
    reg_check(register_address(5, 1), 32'hbeef, "SCRATCH written during the core reset");
    wait_cycles(500);

    // episode 3: a request in the first register cycle after the release
    core_reset_assert();
    wait_cycles(30);
    @(posedge clk_reg);
    #(0.1);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_reset_active = 0;
    start = ack_count;
    reg_pulse(1'b1, register_address(5, 1), 32'h7777, 1'b1);
    reg_wait(start, data, "write in the first cycle after the core reset");
    wait_links_up();
    reg_check(register_address(5, 1), 32'h7777, "SCRATCH written in the first cycle after the core reset");
    wait_cycles(300);
    drain();
    check_counters();
  endtask

  // REGISTER PORT RESET ALONE
  task automatic test_reg_reset();
    logic [31:0] data;
    int start;
    watchdog_cycles = 60000;
    power_up();
    reg_write_value(port_register(1, 1), 90);
    reg_write_value(register_address(5, 1), 32'h5a5a);
    start_random_streams();
    wait_cycles(400);

    // a read abandoned one cycle after its request
    note("register reset one cycle into a read");
    reg_pulse(1'b0, port_register(1, 1), 32'h0, 1'b0);
    #(0.3);
    rst_reg_n = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    start = ack_count;
    ack_expected = 1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = register_address(5, 1);
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_wait(start, data, "first request after the register reset");
    if (data !== 32'h5a5a)
      fail($sformatf("register port: first read after the register reset gave %h, expected 5a5a", data));

    // a write abandoned two cycles after its request may or may not be done
    note("register reset two cycles into a write");
    reg_pulse(1'b1, register_address(5, 1), 32'h1111, 1'b0);
    @(negedge clk_reg);
    #(0.3);
    rst_reg_n = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    reg_read(register_address(5, 1), data);
    if (data !== 32'h5a5a && data !== 32'h1111)
      fail($sformatf("SCRATCH reads %h after an abandoned write", data));

    // reset at each point of a read's round trip: no late acknowledge
    for (int delay = 1; delay <= 7; delay++) begin
      note($sformatf("register reset %0d cycles into a read", delay));
      start = ack_count;
      reg_pulse(1'b0, register_address(5, 0), 32'h0, 1'b1);
      repeat (delay - 1) @(negedge clk_reg);
      #(0.3);
      rst_reg_n = 1'b0;
      // an acknowledge may still leave while the reset passes its two-stage synchronizer
      repeat (3) @(negedge clk_reg);
      ack_expected = 0;
      repeat (8) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      repeat (30) @(negedge clk_reg);
      reg_check(register_address(5, 0), 32'h5143_0100, $sformatf("IDENTITY after a reset %0d cycles into a read", delay));
    end

    reg_check(port_register(1, 1), 90, "INPUT_THRESHOLD of port 1 across register resets");
    wait_cycles(300);
    drain();
    check_counters();
  endtask

  // MALFORMED PACKETS
  task automatic malformed_sequence(int p, int count);
    qm_packet open_packet[4];
    qm_packet packet;
    int wait_cycles_next;
    int v;
    for (int i = 0; i < 4; i++)
      open_packet[i] = null;
    for (int i = 0; i < count; i++) begin
      v = random_range(0, 3);
      wait_cycles_next = random_chance(300) ? random_range(1, 3) : 0;
      if (open_packet[v] != null) begin
        if (random_chance(100)) begin
          packet = make_packet(p, v, random_range(1, 4), random_range(0, 63));
          for (int k = 0; k < packet.length; k++)
            raw_flit(p, packet, k, k == 0, k == packet.length - 1, wait_cycles_next);
        end else begin
          packet = open_packet[v];
          raw_flit(p, packet, packet.planned, 1'b0, packet.planned == packet.length - 1, wait_cycles_next);
          packet.planned++;
          if (packet.planned == packet.length)
            open_packet[v] = null;
        end
      end else if (random_chance(120)) begin
        packet = make_packet(p, v, 4, random_range(0, 63));
        raw_flit(p, packet, random_range(1, 3), 1'b0, random_chance(400), wait_cycles_next);
      end else begin
        packet = make_packet(p, v, random_range(1, 16), random_range(0, 63));
        raw_flit(p, packet, 0, 1'b1, packet.length == 1, wait_cycles_next);
        packet.planned = 1;
        if (packet.length > 1)
          open_packet[v] = packet;
      end
    end
    for (int i = 0; i < 4; i++)
      if (open_packet[i] != null)
        for (int k = open_packet[i].planned; k < open_packet[i].length; k++)
          raw_flit(p, open_packet[i], k, 1'b0, k == open_packet[i].length - 1, 0);
  endtask

  task automatic test_malformed();
    qm_packet good;
    qm_packet bad;
    qm_packet orphan;
    watchdog_cycles = 60000;
    power_up();

    // directed: body and tail with no packet, heads on an open VC
    orphan = make_packet(0, 0, 4, 3);
    raw_flit(0, orphan, 1, 1'b0, 1'b0, 0);
    raw_flit(0, orphan, 3, 1'b0, 1'b1, 0);
    good = make_packet(0, 1, 5, 20);
    bad = make_packet(0, 1, 3, 21);
    raw_flit(0, good, 0, 1'b1, 1'b0, 0);
    raw_flit(0, good, 1, 1'b0, 1'b0, 0);
    raw_packet(0, bad, 0);
    raw_flit(0, good, 2, 1'b0, 1'b0, 2);
    bad = make_packet(0, 1, 1, 22);
    raw_packet(0, bad, 0);
    raw_flit(0, good, 3, 1'b0, 1'b0, 0);
    raw_flit(0, good, 4, 1'b0, 1'b1, 0);
    good = make_packet(0, 1, 2, 40);
    raw_packet(0, good, 0);
    drain();
    reg_check(port_register(0, 'h12), 6, "DROPPED_BODY after six dropped flits");
    check_counters();

    for (int p = 0; p < 4; p++)
      malformed_sequence(p, 500);
    drain();
    check_counters();
  endtask

  // BANK PRESSURE
  task automatic test_bank_pressure();
    longint earlier[4];
    longint previous[4];
    real rate;
    real lowest;
    logic [31:0] value;
    watchdog_cycles = 60000;
    for (int v = 0; v < 3; v++)
      set_downstream(0, v, 16, 0);
    power_up();
    honour_xoff = 0;
    for (int v = 0; v < 3; v++)
      downstream_message(2, KIND_ISOLATION, 2, 4 + v, 1, make_key(11, 0, 0), 33, v);
    wait_cycles(30);
    for (int v = 0; v < 3; v++)
      downstream_message(2, KIND_XOFF, 2, 4 + v, 0, 0, 33);
    wait_cycles(20);

    // hot flows held in port 0 by missing credit and in port 2 by Xoff
    for (int p = 0; p < 4; p += 2) begin
      link_interleave[p] = 1;
      for (int s = 0; s < 3; s++) begin
        stream_backlog[p][s] = 2;
        stream_egress[p][s] = p == 0 ? 2 : 33;
        stream_output[p][s] = p == 0 ? 0 : 2;
        stream_hop1[p][s] = p == 0 ? -1 : 11;
        stream_vc_mask[p][s] = 1 << s;
        stream_min_length[p][s] = 16;
      end
      stream_backlog[p][3] = 2;
      stream_output[p][3] = p + 1;
      stream_vc_mask[p][3] = 4'b1000;
    end
    wait_cycles(1500);
    reg_read(port_register(0, 'h17), value);
    note($sformatf("port 0 holds %0d flits", value));
    if (value < 3 * ALLOTMENT - 4)
      fail($sformatf("port 0 holds only %0d flits of the blocked flows", value));
    reg_read(port_register(2, 'h17), value);
    note($sformatf("port 2 holds %0d flits", value));
    if (value < 3 * ALLOTMENT - 4)
      fail($sformatf("port 2 holds only %0d flits of the flows in Xoff", value));
    earlier[1] = output_flits[1];
    earlier[3] = output_flits[3];
    for (int t = 0; t < 12; t++) begin
      previous[1] = output_flits[1];
      previous[3] = output_flits[3];
      wait_cycles(100);
      if (output_flits[1] == previous[1] || output_flits[3] == previous[3])
        fail("cold flows stopped while the banks were nearly full");
    end
    lowest = percent(output_flits[1] - earlier[1], 1200);
    rate = percent(output_flits[3] - earlier[3], 1200);
    if (rate < lowest)
      lowest = rate;
    $display("FIGURE bank_pressure_rate_pct %0.2f", lowest);
    clear_streams();
    discard_unsent();
    for (int v = 0; v < 3; v++)
      set_downstream(0, v, 16, 1);
    for (int v = 0; v < 3; v++)
      downstream_message(2, KIND_XON, 2, 4 + v, 0, 0, 33);
    drain(30000);
    check_counters();
  endtask

  // GAPS INSIDE PACKETS
  task automatic test_gaps();
    qm_packet first;
    qm_packet second;
    qm_packet packet;
    watchdog_cycles = 60000;
    power_up();
    for (int round = 0; round < 8; round++) begin
      first = make_packet(0, 0, round < 4 ? 8 : 16, 5);
      second = make_packet(0, 1, round < 4 ? 8 : 16, 6);
      for (int k = 0; k < first.length; k++) begin
        raw_flit(0, first, k, k == 0, k == first.length - 1, round % 2);
        raw_flit(0, second, k, k == 0, k == second.length - 1, round % 2);
      end
    end
    for (int k = 0; k < 12; k++) begin
      packet = send_packet(1, random_range(0, 3), random_range(2, 16), 16 + random_range(0, 15));
      packet.flit_gap = random_range(5, 20);
    end
    for (int p = 2; p < 4; p++) begin
      link_interleave[p] = 1;
      link_idle[p] = 400;
      for (int s = 0; s < 4; s++) begin
        stream_rate[p][s] = 150;
        stream_output[p][s] = s;
        stream_max_gap[p][s] = 3;
      end
    end
    wait_cycles(2000);
    drain();
    check_counters();
  endtask

  // UPSTREAM RESET
  function automatic void raw_short_packet(int link, qm_packet packet);
    qm_raw_flit flit;
    raw_packet(link, packet, 0);
    flit = raw_fifo[link][raw_fifo[link].size() - packet.length];
    flit.short = 1;
  endfunction

  task automatic wait_transferred(qm_packet packet, int count, int limit, string what);
    int waited;
    waited = 0;
    while (packet.transferred < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (packet.transferred < count)
      fail($sformatf("%s: %0d of %0d flits sent in %0d cycles", what, packet.transferred, count, limit));
  endtask

  // Credits of the first run after rx_link_up rises, against the allotment
  // less the slots held per VC.
  task automatic check_credit_burst(int p, int held[4], string what);
    wait_cycles(ALLOTMENT + 12);
    for (int v = 0; v < 4; v++)
      if (burst_run[p][v] != ALLOTMENT - held[v])
        fail($sformatf("%s: link %0d vc %0d returned %0d credits after rx_link_up rose, expected %0d", what, p,
                       v, burst_run[p][v], ALLOTMENT - held[v]));
  endtask

  task automatic test_upstream_reset();
    qm_packet victim;
    qm_packet group[$];
    qm_packet others[$];
    qm_packet held[$];
    qm_packet packet;
    logic [63:0] message;
    longint when;
    int occupied[4];
    int from;
    watchdog_cycles = 60000;
    set_downstream(3, 2, 16, 0);
    set_downstream(0, 1, 16, 0);
    set_downstream(3, 1, 16, 0);
    power_up();

    // STEP 1: upstream reset on the fourth flit of a 16-flit packet
    note("upstream of port 0 reset after the fourth flit of a 16-flit packet");
    use_credits(0, 2, 49);
    for (int k = 0; k < 5; k++)
      held.push_back(send_routed(0, 2, 4, 49, 0, 0));
    wait_cycles(60);
    victim = make_routed(0, 0, 16, 17, 0, 0);
    for (int k = 0; k < 4; k++)
      raw_flit(0, victim, k, k == 0, 1'b0, 0);
    for (int k = 0; k < 12; k++)
      others.push_back(send_routed(1, 0, 8, 18, 0, 0));
    wait_transferred(victim, 4, 100, "port 0 packet before the upstream reset");
    upstream_on[0] = 0;
    group.delete();
    group.push_back(victim);
    wait_delivered(group, 200, "packet closed by port 0");
    wait_delivered(others, 400, "port 1 packets behind the closed packet on output 1");
    if (victim.delivered != 16)
      fail($sformatf("closed packet left with %0d of 16 flits", victim.delivered));
    for (int k = 0; k < 8; k++)
      others.push_back(send_routed(1, 1, 8, 19, 0, 0));
    wait_delivered(others, 400, "port 1 packets to output 1 while link 0 is down");
    reg_check(port_register(0, 'h18), 1, "CLOSED_PACKETS of port 0");
    reg_check(port_register(0, 'h17), 20, "OCCUPANCY of port 0 while its link is down");
    occupied = '{0, 0, 20, 0};
    upstream_on[0] = 1;
    check_credit_burst(0, occupied, "port 0");
    set_downstream(3, 2, 16, 1);
    wait_delivered(held, 400, "port 0 packets held across the upstream reset");
    drain();

    // STEP 2: three packets open on three VCs, one of them a lone head, and
    // a corrupt tail beside them
    note("upstream of port 2 reset with packets open on three VCs");
    error_noise = 1;
    group.delete();
    packet = make_routed(2, 2, 5, 40, 0, 0);
    packet.corrupt = 1;
    raw_packet(2, packet, 0);
    group.push_back(packet);
    group.push_back(make_routed(2, 1, 10, 41, 0, 0));
    group.push_back(make_routed(2, 3, 6, 42, 0, 0));
    group.push_back(make_routed(2, 0, 16, 43, 0, 0));
    for (int k = 0; k < 3; k++) begin
      raw_flit(2, group[1], k, k == 0, 1'b0, 0);
      if (k < 2)
        raw_flit(2, group[2], k, k == 0, 1'b0, 0);
    end
    raw_flit(2, group[3], 0, 1'b1, 1'b0, 0);
    wait_transferred(group[3], 1, 100, "port 2 lone head");
    upstream_on[2] = 0;
    error_noise = 0;
    wait_delivered(group, 300, "packets closed by port 2");
    reg_check(port_register(2, 'h18), 3, "CLOSED_PACKETS of port 2 after three open packets");
    wait_cycles(40);
    upstream_on[2] = 1;
    occupied = '{0, 0, 0, 0};
    check_credit_burst(2, occupied, "port 2");
    drain();

    // STEP 3: a head without credit for its whole packet is dropped
    // Isolation is off in port 3, so that its held VC1 flits stay in the standard queue.
    note("head of port 3 without credit for its packet");
    reg_write_value(port_register(3, 0), 32'h0);
    reg_write_value(central_register(0), 32'h0);
    use_credits(3, 1, 5);
    held.delete();
    for (int k = 0; k < (ALLOTMENT - 8) / 4; k++)
      held.push_back(send_routed(3, 1, 4, 6, 0, 0));
    wait_cycles(200);
    if (link_credits[3].credits[1] != 8)
      fail($sformatf("link 3 vc 1 holds %0d credits with %0d flits held, expected 8", link_credits[3].credits[1],
                     ALLOTMENT - 8));
    packet = make_routed(3, 1, 9, 7, 0, 0);
    raw_short_packet(3, packet);
    wait_cycles(60);
    reg_check(port_register(3, 'h12), 9, "DROPPED_BODY of port 3 after a head one credit short");
    packet = make_routed(3, 1, 8, 7, 0, 0);
    raw_packet(3, packet, 0);
    wait_cycles(60);
    reg_check(port_register(3, 'h12), 9, "DROPPED_BODY of port 3 after a head with exactly its credits");
    set_downstream(0, 1, 16, 1);
    held.push_back(packet);
    wait_delivered(held, 1000, "port 3 packets after the short head");
    drain();
    reg_write_value(port_register(3, 0), 32'h3);

    // STEP 4: a propagated queue is propagated anew once the link is up again
    note("propagated queue of port 1 across an upstream reset");
    downstream_message(3, KIND_ISOLATION, 1, 4, 1, make_key(12, 0, 0), 57, 1);
    wait_cycles(30);
    use_credits(1, 1, 56);
    from = message_log[1].size();
    held.delete();
    for (int k = 0; k < 14; k++)
      held.push_back(send_routed(1, 1, 4, 57, 12, 0));
    wait_message(1, KIND_ISOLATION, from, 400, message, when);
    if (when < 0)
      fail("port 1: no isolation message before the upstream reset");
    upstream_on[1] = 0;
    wait_cycles(50);
    from = message_log[1].size();
    upstream_on[1] = 1;
    wait_message(1, KIND_ISOLATION, from, 200, message, when);
    if (when < 0)
      fail("port 1: queue not propagated again after the upstream reset");
    else
      check_message(message, KIND_ISOLATION, 2, make_key(57, 12, 0), 1, "port 1 isolation after the upstream reset");
    set_downstream(3, 1, 16, 1);
    wait_delivered(held, 1000, "port 1 packets after the upstream reset");
    drain();
    check_counters();
  endtask

  // DOWNSTREAM RESET
  task automatic test_downstream_reset();
    longint earlier_flits[4];
    longint discarded;
    logic [31:0] value;
    longint waited;
    int phase[4];
    watchdog_cycles = 60000;
    power_up();
    credit_noise = 1;
    for (int p = 0; p < 4; p++) begin
      stream_backlog[p][0] = 2;
      stream_output[p][0] = p == 0 ? 1 : (p == 1 ? 0 : p);
      stream_min_length[p][0] = p == 0 ? 16 : 1;
    end
    wait_cycles(300);

    // tx_ready of output 1 falls with its packet at several flits, and once with the output idle
    phase = '{1, 4, 8, -1};
    for (int episode = 0; episode < 4; episode++) begin
      note($sformatf("downstream of output 1 reset, packet at flit %0d", phase[episode]));
      if (phase[episode] < 0) begin
        for (int s = 0; s < 8; s++)
          stream_backlog[0][s] = 0;
        waited = 0;
        while (board.outstanding_to(1) > 0 && waited < 2000) begin
          @(posedge clk_core);
          waited++;
        end
        if (board.outstanding_to(1) > 0)
          fail("output 1 not idle within 2000 cycles");
      end else begin
        waited = 0;
        while ((board.current[1] == -1 || board.expected[board.current[1]].delivered != phase[episode])
               && waited < 2000) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited >= 2000)
          fail($sformatf("output 1: no packet at flit %0d", phase[episode]));
      end
      discarded = board.discarded_flits;
      downstream_on[1] = 0;
      for (int o = 0; o < 4; o++)
        earlier_flits[o] = output_flits[o];
      wait_cycles(300);
      for (int o = 0; o < 4; o++)
        if (o != 1 && output_flits[o] - earlier_flits[o] < 200)
          fail($sformatf("output %0d sent %0d flits in 300 cycles while output 1 was down", o,
                         output_flits[o] - earlier_flits[o]));
      if (phase[episode] >= 0 && board.discarded_flits == discarded)
        fail("output 1: no packet was cut off by the downstream reset");
      reg_read(central_register('h12), value);
      if (value < board.discarded_flits || value > board.discarded_flits + board.discardable_flits(1))
        fail($sformatf("DISCARDED_FLITS reads %0d while output 1 is down, expected %0d to %0d", value,
                       board.discarded_flits, board.discarded_flits + board.discardable_flits(1)));
      earlier_flits[1] = output_flits[1];
      stream_backlog[0][0] = 2;
      downstream_on[1] = 1;
      waited = 0;
      while (output_flits[1] == earlier_flits[1] && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      if (output_flits[1] == earlier_flits[1])
        fail("output 1 sent nothing within 100 cycles of tx_ready rising");
      wait_cycles(200);
    end
    clear_streams();
    discard_unsent();
    credit_noise = 0;
    drain();
    if (board.discarded_flits == 0)
      fail("no flit was discarded");
    note($sformatf("%0d flits discarded at output 1", board.discarded_flits));
    check_counters();
  endtask

  // MESSAGE STORM
  int storm_allocations[4];

  function automatic void storm_isolation(int o, int target, int queue, int hops, logic [17:0] key, int egress,
                                          int vc);
    downstream_message(o, KIND_ISOLATION, target, queue, hops, key, egress, vc);
    storm_allocations[target]++;
  endfunction

  task automatic test_message_storm();
    qm_packet held[$];
    logic [31:0] value;
    watchdog_cycles = 60000;
    power_up();
    for (int p = 0; p < 4; p++)
      reg_write_value(port_register(p, 5), 32'hffff);

    // four queues of port 0 in set 0, one per output, and two in set 1
    for (int o = 0; o < 4; o++)
      downstream_message(o, KIND_ISOLATION, 0, 1 + o, 1, make_key(10 + o, 0, 0), 16 * o + 2, 0);
    for (int o = 0; o < 2; o++)
      downstream_message(o, KIND_ISOLATION, 0, 20 + o, 1, make_key(30 + o, 0, 0), 16 * o + 3, 0);
    wait_messages_taken(100, "isolation messages for port 0");
    wait_cycles(20);
    reg_check(port_register(0, 'h14), 6, "ALLOCATIONS of port 0 before the storm");
    storm_allocations = '{6, 0, 0, 0};

    for (int round = 0; round < 2; round++) begin
      note($sformatf("message storm, round %0d", round));
      for (int o = 0; o < 4; o++)
        downstream_message(o, KIND_XOFF, 0, 1 + o, 0, 0, 16 * o + 2);
      if (round == 0)
        for (int o = 0; o < 2; o++)
          downstream_message(o, KIND_XOFF, 0, 20 + o, 0, 0, 16 * o + 3);
      wait_messages_taken(100, "Xoff messages for port 0");
      wait_cycles(20);
      held.delete();
      for (int o = 0; o < 4; o++)
        for (int k = 0; k < 3; k++)
          held.push_back(send_routed(0, 0, 4, 16 * o + 2, 10 + o, k));
      if (round == 0)
        for (int o = 0; o < 2; o++)
          for (int k = 0; k < 3; k++)
            held.push_back(send_routed(0, 0, 4, 16 * o + 3, 30 + o, k));
      wait_cycles(200);
      expect_held(held, "port 0 queues in Xoff before the storm");

      // Xon for the four queues in the same cycle on all outputs, first in
      // the first round and last in the second, among Xoff and Xon for
      // records that port 0 lacks, releases, and isolation messages for all ports
      for (int o = 0; o < 4; o++) begin
        if (round == 0)
          downstream_message(o, KIND_XON, 0, 1 + o, 0, 0, 16 * o + 2);
        downstream_message(o, KIND_XOFF, 0, 25, 0, 0, 16 * o + 9);
        if (round == 0 && o < 2)
          downstream_message(o, KIND_RELEASE, 0, 20 + o, 1, make_key(30 + o, 0, 0), 16 * o + 3, 0);
        else if (round == 1 && o >= 2)
          storm_isolation(o, 0, 26 + o, 1, make_key(50 + o, 0, 0), 16 * o + 5, 0);
        else
          storm_isolation(o, 1 + o % 3, 8 + o, 1, make_key(40 + o + 4 * round, 0, 0), 16 * o + 7, 0);
        downstream_message(o, KIND_XON, 0, 25, 0, 0, 16 * o + 9);
        downstream_message(o, KIND_XOFF, 0, 27, 0, 0, 16 * o + 11);
        storm_isolation(o, 1 + (o + 2) % 3, 16 + o, 2, make_key(44 + o + 4 * round, 1, 0), 16 * o + 8, 2);
        downstream_message(o, KIND_XON, 0, 27, 0, 0, 16 * o + 11);
        if (round == 1)
          downstream_message(o, KIND_XON, 0, 1 + o, 0, 0, 16 * o + 2);
      end
      wait_messages_taken(100, "message storm");
      wait_delivered(held, 600, $sformatf("port 0 queues after the storm, round %0d", round));
      wait_cycles(20);
      for (int p = 0; p < 4; p++)
        reg_check(port_register(p, 'h14), storm_allocations[p], $sformatf("ALLOCATIONS of port %0d after the storm", p));
    end
    reg_read(port_register(0, 'h16), value);
    if (population(value) != 8)
      fail($sformatf("port 0: ACTIVE_QUEUES %h, expected all eight queues", value));
    drain();
    check_counters();
  endtask

  // LINE RATE AFTER A STALL
  // Output 1's credits are held until a backlog waits in port 0, then
  // returned. Phases of one length each, from one power-up.
  task automatic test_stall_backlog();
    int lengths[4] = '{1, 2, 5, 16};
    int wanted;
    longint link_before;
    longint output_before;
    longint waited;
    real output_rate;
    real link_rate;
    real lowest;
    int window;
    watchdog_cycles = 60000;
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 32, drain_period);
    power_up();
    lowest = 100.0;
    foreach (lengths[k]) begin
      // Longer packets come from one stream per VC, so that the link sends
      // whichever VC has credit for a whole packet and no VC blocks the others.
      for (int v = 0; v < (lengths[k] == 1 ? 1 : 4); v++) begin
        stream_backlog[0][v] = 4;
        stream_output[0][v] = 1;
        stream_vc_mask[0][v] = lengths[k] == 1 ? 4'hf : 1 << v;
        stream_min_length[0][v] = lengths[k];
        stream_max_length[0][v] = lengths[k];
      end
      wait_cycles(400);

      // credit pause until 64 packets or 256 flits wait in port 0, whichever is fewer
      wanted = 256 / lengths[k] < 64 ? 256 / lengths[k] : 64;
      for (int v = 0; v < 4; v++)
        downstream[1].hold_return[v] = 1;
      waited = 0;
      while (board.outstanding() < wanted && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (board.outstanding() < wanted)
        fail($sformatf("length %0d: only %0d packets waiting after the credit pause", lengths[k],
                       board.outstanding()));
      note($sformatf("length %0d: %0d packets wait for output 1", lengths[k], board.outstanding()));
      for (int v = 0; v < 4; v++)
        downstream[1].hold_return[v] = 0;

      // The window opens at the first flit that leaves after the pause. Until
      // then the output waits for the downstream's credits, one a cycle per VC,
      // and a packet goes only with credit for its whole length.
      output_before = output_flits[1];
      waited = 0;
      while (output_flits[1] == output_before && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (output_flits[1] == output_before)
        fail($sformatf("length %0d: no flit left output 1 within 200 cycles of the credits' return", lengths[k]));
      note($sformatf("length %0d: first flit out %0d cycles after the credits' return", lengths[k], waited));
      window = 1000;
      link_before = link_flits[0];
      output_before = output_flits[1];
      wait_cycles(window);
      link_rate = percent(link_flits[0] - link_before, window);
      output_rate = percent(output_flits[1] - output_before, window);
      note($sformatf("length %0d after the stall: link 0 at %0.2f%%, output 1 at %0.2f%%, %0d packets waiting",
                     lengths[k], link_rate, output_rate, board.outstanding()));
      if (output_rate < lowest)
        lowest = output_rate;
      if (link_rate < lowest)
        lowest = link_rate;

      // The one-flit phase keeps its exact check, every cycle of the window
      // carries a flit. The longer packets are held to 99.9%.
      if (lengths[k] == 1 ? output_rate < 100.0 : output_rate < 99.9)
        fail($sformatf("length %0d: output 1 at %0.2f%% of one flit per cycle after the stall", lengths[k],
                       output_rate));
      if (lengths[k] == 1 ? link_rate < 100.0 : link_rate < 99.9)
        fail($sformatf("length %0d: link 0 at %0.2f%% of one flit per cycle after the stall", lengths[k],
                       link_rate));
      clear_streams();
      discard_unsent();
      drain();
    end
    $display("FIGURE stall_backlog_rate_pct %0.2f", lowest);
    check_counters();
  endtask

  // DESIGN REVIEW OF THE LINK WALKERS AND THE EARLY HAND-OVER
  // Each round starts from a power-up. Held outputs return no credit until
  // the test releases them, and port 0 can run with isolation off so that
  // its backlogs stay in the standard queues that the walkers serve.
  task automatic review_start(int round, logic [3:0] held, bit isolation, int measured);
    if (round > 0)
      restart_bench();
    if (measured >= 0)
      for (int v = 0; v < 4; v++)
        set_downstream(measured, v, 32, drain_period);
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        downstream[o].hold_return[v] = held[o];
    power_up();
    if (!isolation) begin
      reg_write_value(port_register(0, 0), 32'h0);
      reg_write_value(central_register(0), 32'h0);
    end
  endtask

  function automatic void hold_output(int o, bit hold);
    for (int v = 0; v < 4; v++)
      downstream[o].hold_return[v] = hold;
  endfunction

  // Rounds before the last check only the flit counts of port 0, to keep the runs short.
  task automatic check_round(int round, int rounds);
    if (round < rounds - 1) begin
      reg_check(port_register(0, 'h10), 32'(model_in[0]), "FLITS_IN of port 0");
      reg_check(port_register(0, 'h11), 32'(model_in[0]), "FLITS_OUT of port 0");
    end else begin
      check_counters();
    end
  endtask

  task automatic wait_sent(qm_packet packets[$], int limit, string what);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1;
      foreach (packets[i])
        if (packets[i].transferred < packets[i].length)
          done = 0;
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("%s: packets not sent within %0d cycles", what, limit));
  endtask

  task automatic wait_output_flit(int o, int limit, string what);
    longint counted;
    int waited;
    counted = output_flits[o];
    waited = 0;
    while (output_flits[o] == counted && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (output_flits[o] == counted)
      fail($sformatf("%s: no flit on output %0d within %0d cycles", what, o, limit));
  endtask

  // Rate of an output over its next count flits, from the first of them to
  // the last, as a percentage of one flit per cycle.
  task automatic backlog_rate(int o, int count, int limit, output real rate, output longint first);
    longint counted;
    longint last;
    int waited;
    counted = output_flits[o];
    waited = 0;
    while (output_flits[o] == counted && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    first = cycle;
    while (output_flits[o] < counted + count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    last = cycle;
    rate = percent(output_flits[o] - counted, last - first + 1);
    if (output_flits[o] < counted + count)
      fail($sformatf("output %0d: %0d of %0d flits left within %0d cycles", o, output_flits[o] - counted, count,
                     limit));
  endtask

  // DR-22: a backlog that the port's own detection splits between the
  // standard queue of VC0 and an isolation queue, behind a credit pause.
  task automatic test_stall_isolated();
    qm_packet group[$];
    logic [31:0] value;
    longint first;
    real rate;
    watchdog_cycles = 20000;
    review_start(0, 4'b0001, 1'b1, 0);
    for (int k = 0; k < ALLOTMENT; k++)
      group.push_back(send_routed(0, 0, 1, 5, 0, 0));
    wait_sent(group, 400, $sformatf("%0d packets toward egress port 5", ALLOTMENT));
    wait_cycles(100);
    reg_read(port_register(0, 'h14), value);
    note($sformatf("%0d packets wait for output 0, %0d isolation queue allocated", ALLOTMENT, value));
    hold_output(0, 0);
    backlog_rate(0, ALLOTMENT, 3000, rate, first);
    note($sformatf("output 0 at %0.2f%% from cycle %0d", rate, first));
    $display("FIGURE stall_isolated_rate_pct %0.2f", rate);
    if (rate < 99.9)
      fail($sformatf("output 0 at %0.2f%% of one flit per cycle for a backlog in an isolation queue", rate));
    drain();
    check_counters();
  endtask

  // DR-23: while VC1's backlog is read at one flit per cycle, VC0 flits
  // arrive every other cycle and all land in the bank not being read. Output
  // 0 is then released with the link at full rate toward a held output.
  // The VC0 backlog is half of VC1's, so that its last flit arrives before
  // the VC1 read ends.
  task automatic test_stall_one_bank();
    int lengths[4] = '{1, 2, 4, 16};
    qm_packet loaded[$];
    qm_packet backlog[$];
    qm_packet packet;
    longint first;
    longint link_start;
    longint resumed;
    real rate;
    real lowest;
    int flits;
    watchdog_cycles = 60000;
    lowest = 100.0;
    if (one_bank_flits < lengths[3] || one_bank_flits > ALLOTMENT) begin
      fail($sformatf("a VC0 backlog of %0d flits, outside %0d to %0d", one_bank_flits, lengths[3], ALLOTMENT));
      return;
    end
    foreach (lengths[k]) begin
      review_start(k, 4'b0111, 1'b0, 0);
      loaded.delete();
      backlog.delete();
      for (int i = 0; i < ALLOTMENT; i++)
        loaded.push_back(send_routed(0, 1, 1, 19, 0, 0));
      wait_sent(loaded, 400, "VC1 backlog toward output 1");
      wait_cycles(50);

      hold_output(1, 0);
      wait_output_flit(1, 200, "VC1 backlog");
      flits = one_bank_flits / lengths[k] * lengths[k];
      for (int i = 0; i < flits / lengths[k]; i++) begin
        packet = make_routed(0, 0, lengths[k], 5, i % 2, 0);
        raw_packet(0, packet, 1);
        backlog.push_back(packet);
      end
      wait_sent(backlog, 400, "VC0 flits every other cycle");
      wait_delivered(loaded, 400, "VC1 backlog");

      // link at full rate on VC2 and VC3 toward held output 2
      for (int v = 2; v < 4; v++) begin
        stream_backlog[0][v] = 4;
        stream_output[0][v] = 2;
        stream_vc_mask[0][v] = 1 << v;
        stream_min_length[0][v] = 1;
        stream_max_length[0][v] = 1;
      end
      wait_cycles(8);
      link_start = link_flits[0];
      resumed = cycle;
      hold_output(0, 0);
      backlog_rate(0, flits, 3000, rate, first);
      note($sformatf("length %0d: output 0 at %0.2f%% for a backlog in one bank from cycle %0d, link 0 sent %0d flits in %0d cycles",
                     lengths[k], rate, first, link_flits[0] - link_start, cycle - resumed));
      if (rate < lowest)
        lowest = rate;
      if (rate < 99.9)
        fail($sformatf("length %0d: output 0 at %0.2f%% of one flit per cycle for a backlog in one bank",
                       lengths[k], rate));
      clear_streams();
      discard_unsent();
      hold_output(2, 0);
      drain();
      check_counters();
    end
    $display("FIGURE stall_one_bank_rate_pct %0.2f", lowest);
  endtask

  // BACKLOG PARTLY IN THE WRITE BANK
  // Outputs 0 to 2 lose their credits in a downstream reset and get none
  // back. Link 0 loads 112 one-flit VC1 packets toward output 1, which is
  // then released, and from the same cycle link 0 sends one-flit VC0 packets
  // toward output 0 every other cycle. Once they are in, link 0 runs at full
  // rate on VC2 and VC3 toward output 2, and eight cycles later output 0 is
  // released and must send its backlog at one flit per cycle. One round per
  // VC0 backlog, each from its own power-up.
  task automatic test_stall_write_bank();
    int backlogs[4] = '{56, 64, 80, 112};
    qm_packet loaded[$];
    qm_packet backlog[$];
    longint first;
    real rate;
    real lowest;
    string what;
    watchdog_cycles = 40000;
    lowest = 100.0;
    foreach (backlogs[k]) begin
      if (k > 0)
        restart_bench();
      what = $sformatf("%0d VC0 flits", backlogs[k]);
      loaded.delete();
      backlog.delete();
      power_up();
      for (int o = 0; o < 3; o++) begin
        hold_output(o, 1);
        downstream_on[o] = 0;
      end
      wait_cycles(10);
      for (int o = 0; o < 3; o++)
        downstream_on[o] = 1;
      wait_cycles(10);

      for (int i = 0; i < ALLOTMENT; i++)
        loaded.push_back(send_routed(0, 1, 1, 19, 0, 0));
      wait_sent(loaded, 400, {what, ": VC1 backlog toward output 1"});
      wait_cycles(50);
      hold_output(1, 0);
      for (int i = 0; i < backlogs[k]; i++) begin
        backlog.push_back(make_routed(0, 0, 1, 5, i % 2, 0));
        raw_packet(0, backlog[i], 1);
      end
      wait_sent(backlog, 400, {what, ": VC0 flits every other cycle"});

      for (int v = 2; v < 4; v++) begin
        stream_backlog[0][v] = 4;
        stream_output[0][v] = 2;
        stream_vc_mask[0][v] = 1 << v;
        stream_min_length[0][v] = 1;
        stream_max_length[0][v] = 1;
      end
      wait_cycles(8);
      hold_output(0, 0);
      backlog_rate(0, backlogs[k], 3000, rate, first);
      note($sformatf("%s: output 0 at %0.2f%% from cycle %0d", what, rate, first));
      if (rate < lowest)
        lowest = rate;
      if (rate < 99.9)
        fail($sformatf("%s: output 0 at %0.2f%% of one flit per cycle for a backlog partly in the write bank", what,
                       rate));
      clear_streams();
      discard_unsent();
      hold_output(2, 0);
      drain();
      check_counters();
    end
    $display("FIGURE stall_write_bank_rate_pct %0.2f", lowest);
  endtask

  // BACKLOG AS A RUN IN EACH BANK
  // Thresholds at 1023 keep every flit in the standard queues, and outputs 0
  // to 3 lose their credits in a downstream reset and get none back. While
  // output 1 reads 112 one-flit VC1 packets, link 0 sends one-flit VC0 and
  // VC3 packets every other cycle, which all meet the same read bank and
  // land in the other one. Output 3 then reads its VC3 packets from that bank
  // while link 0 sends VC0 at full rate, so the rest of the VC0 backlog lands
  // in the other bank. Link 0 goes on at full rate on VC2 and VC3 toward
  // held output 2, output 3 is reset again, and eight cycles later output 0
  // must send its backlog at one flit per cycle. Four rounds, each from its
  // own power-up with its own counts of VC0 and VC3 packets.
  task automatic test_stall_two_runs();
    qm_packet loaded[$];
    qm_packet first_run[$];
    qm_packet spread[$];
    qm_packet backlog[$];
    qm_packet packet;
    int vc0_count;
    int vc3_count;
    int latency;
    longint released;
    longint first;
    real rate;
    real lowest;
    string what;
    watchdog_cycles = 40000;
    lowest = 100.0;
    for (int round = 0; round < 4; round++) begin
      if (round > 0)
        restart_bench();
      loaded.delete();
      first_run.delete();
      spread.delete();
      backlog.delete();
      vc0_count = random_range(8, 26);
      vc3_count = random_range(8, 26);
      what = $sformatf("round %0d, %0d VC0 and %0d VC3 packets", round, vc0_count, vc3_count);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++)
        reg_write_value(port_register(p, 1), 1023);
      reg_write_value(central_register(1), 1023);
      for (int o = 0; o < 4; o++) begin
        hold_output(o, 1);
        downstream_on[o] = 0;
      end
      wait_cycles(10);
      for (int o = 0; o < 4; o++)
        downstream_on[o] = 1;
      wait_cycles(10);

      // first run, every other cycle beside the VC1 read
      for (int i = 0; i < ALLOTMENT; i++)
        loaded.push_back(send_routed(0, 1, 1, 19, 0, 0));
      wait_sent(loaded, 400, {what, ": VC1 backlog toward output 1"});
      wait_cycles(50);
      released = cycle;
      hold_output(1, 0);
      wait_output_flit(1, 200, {what, ": VC1 backlog"});
      latency = int'(cycle - released);
      for (int i = 0; i < (vc0_count > vc3_count ? vc0_count : vc3_count); i++) begin
        if (i < vc0_count) begin
          packet = make_routed(0, 0, 1, 5, i % 2, 0);
          raw_packet(0, packet, 1);
          backlog.push_back(packet);
          first_run.push_back(packet);
        end
        if (i < vc3_count) begin
          packet = make_routed(0, 3, 1, 53, i % 2, 0);
          raw_packet(0, packet, 1);
          spread.push_back(packet);
          first_run.push_back(packet);
        end
      end
      wait_sent(first_run, 400, {what, ": VC0 and VC3 every other cycle"});
      wait_delivered(loaded, 400, {what, ": VC1 backlog"});

      // Second run, at full rate while output 3 reads VC3. Output 3's first
      // flit is due as many cycles after its credits as output 1's was. The
      // run's first flit goes on the link seven cycles before that, the two
      // cycles from the link to the write and the five from the read to the
      // tile output, so that every flit of the run meets a VC3 read. A raw
      // flit goes on the falling edge after it is queued, one cycle later.
      released = cycle;
      hold_output(3, 0);
      wait_cycles(latency - 8);
      for (int i = 0; i < vc3_count; i++) begin
        packet = make_routed(0, 0, 1, 5, i % 2, 0);
        raw_packet(0, packet, 0);
        backlog.push_back(packet);
      end

      // link at full rate on VC2 and VC3 toward held output 2 right behind it
      for (int v = 2; v < 4; v++) begin
        stream_backlog[0][v] = 4;
        stream_output[0][v] = 2;
        stream_vc_mask[0][v] = 1 << v;
        stream_min_length[0][v] = 1;
        stream_max_length[0][v] = 1;
      end
      wait_output_flit(3, 200, {what, ": VC3 packets"});
      note($sformatf("%s: first flit %0d cycles after the credits' return on output 1 and %0d on output 3", what,
                     latency, cycle - released));
      wait_delivered(spread, 200, {what, ": VC3 packets"});
      hold_output(3, 1);
      downstream_on[3] = 0;
      wait_cycles(8);
      downstream_on[3] = 1;
      hold_output(0, 0);
      backlog_rate(0, backlog.size(), 3000, rate, first);
      note($sformatf("%s: output 0 at %0.2f%% for %0d VC0 flits from cycle %0d", what, rate, backlog.size(), first));
      if (rate < lowest)
        lowest = rate;
      if (rate < 99.9)
        fail($sformatf("%s: output 0 at %0.2f%% of one flit per cycle for a backlog in two runs", what, rate));
      clear_streams();
      discard_unsent();
      hold_output(2, 0);
      hold_output(3, 0);
      drain();
      check_counters();
    end
    $display("FIGURE stall_two_runs_rate_pct %0.2f", lowest);
  endtask

  // BACKLOG AS THREE RUNS OR MORE, THE BANKS IN TURN
  // Thresholds at 1023 keep every flit in the standard queues, and outputs 0
  // to 3 lose their credits in a downstream reset and get none back. While
  // output 1 reads 112 one-flit VC1 packets, link 0 sends 42 to 51 one-flit
  // packets every other cycle, VC0 ones toward output 0 and VC3 ones toward
  // output 3, which all meet the same read bank and land in the other one.
  // Then outputs 3 and 2 take turns: each gets its credits back and reads
  // its packets from the bank that the turn before wrote, while link 0 sends
  // at full rate from its first flit until some flits before its last, VC0
  // packets and the next turn's packets, which land in the other bank. In
  // the last turn link 0 sends VC0 alone: a few packets beside the last
  // reads, and up to three more right after them, when no read steers the
  // writes and they take the banks in turn. Each output is reset again once
  // read. Link 0 then goes on at full rate on VC2 and VC3 toward held output
  // 2, and eight cycles later output 0 must send its backlog at one flit per
  // cycle. The first 16 rounds take three turns (VC0 one packet in three,
  // eight flits short of the read's end), so that VC0 lies as a run in one
  // bank, a run in the other and a run in the first again;
  // the next 16 take four or five turns (VC0 one in five, four flits short).
  // Across each 16 the last turn puts 3 to 6 VC0 packets beside the reads
  // and 0 to 3 after them (runs of 15, 7 and 4, then 1 and 1, in a traced
  // round). The counts and the place of VC0 among the other packets
  // are drawn. Each round from its own power-up.
  task automatic test_stall_three_runs();
    qm_packet loaded[$];
    qm_packet reading[$];
    qm_packet next_read[$];
    qm_packet backlog[$];
    qm_packet packet;
    int turns;
    int share;
    int short_of;
    int beside;
    int after;
    int count;
    int phase;
    int start;
    int reader;
    int latency;
    int run_flits;
    longint released;
    longint first;
    real rate;
    real lowest;
    string what;
    string layout;
    watchdog_cycles = 2500 * three_runs_rounds + 10000;
    lowest = 100.0;
    for (int round = 0; round < three_runs_rounds; round++) begin
      if (round > 0)
        restart_bench();
      loaded.delete();
      reading.delete();
      backlog.delete();
      turns = round % 32 < 16 ? 3 : 4 + round % 2;
      share = turns == 3 ? 3 : 5;
      short_of = turns == 3 ? 8 : 4;
      beside = 3 + round % 16 / 4;
      after = round % 4;
      count = random_range(42, 51);
      phase = random_range(0, share - 1);
      what = $sformatf("round %0d, %0d turns", round, turns);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++)
        reg_write_value(port_register(p, 1), 1023);
      reg_write_value(central_register(1), 1023);
      for (int o = 0; o < 4; o++) begin
        hold_output(o, 1);
        downstream_on[o] = 0;
      end
      wait_cycles(10);
      for (int o = 0; o < 4; o++)
        downstream_on[o] = 1;
      wait_cycles(10);

      // first run, every other cycle beside the VC1 read
      for (int i = 0; i < ALLOTMENT; i++)
        loaded.push_back(send_routed(0, 1, 1, 19, 0, 0));
      wait_sent(loaded, 400, {what, ": VC1 backlog toward output 1"});
      wait_cycles(50);
      released = cycle;
      hold_output(1, 0);
      wait_output_flit(1, 200, {what, ": VC1 backlog"});
      latency = int'(cycle - released);
      run_flits = 0;
      for (int i = 0; i < count; i++) begin
        if ((i + phase) % share == 0) begin
          packet = make_routed(0, 0, 1, 5, i % 2, 0);
          backlog.push_back(packet);
          run_flits++;
        end else begin
          packet = make_routed(0, 3, 1, 53, i % 2, 0);
          reading.push_back(packet);
        end
        raw_packet(0, packet, 1);
      end
      layout = $sformatf("%0d", run_flits);
      wait_sent(backlog, 400, {what, ": VC0 and VC3 every other cycle"});
      wait_sent(reading, 400, {what, ": VC0 and VC3 every other cycle"});
      wait_delivered(loaded, 400, {what, ": VC1 backlog"});

      // Later runs, at full rate while outputs 3 and 2 take turns. An
      // output's first flit is due as many cycles after its credits as
      // output 1's was. A flit that goes on the link seven cycles before a
      // read slot's flit leaves the tile meets that read, the two cycles from
      // the link to the write and the five from the read to the tile output.
      // A raw flit goes on the falling edge after it is queued, one cycle
      // later.
      for (int turn = 1; turn < turns; turn++) begin
        reader = turn % 2 == 1 ? 3 : 2;
        next_read.delete();
        if (turn == turns - 1) begin
          if (beside > reading.size())
            beside = reading.size();
          start = reading.size() - beside;
          count = beside + after;
          share = 1;
        end else begin
          start = 0;
          count = reading.size() - short_of;
        end
        phase = random_range(0, share - 1);
        run_flits = 0;
        released = cycle;
        hold_output(reader, 0);
        wait_cycles(latency - 8 + start);
        for (int i = 0; i < count; i++) begin
          if ((i + phase) % share == 0) begin
            packet = make_routed(0, 0, 1, 5, i % 2, 0);
            backlog.push_back(packet);
            run_flits++;
          end else begin
            packet = make_routed(0, 5 - reader, 1, 16 * (5 - reader) + 5, i % 2, 0);
            next_read.push_back(packet);
          end
          raw_packet(0, packet, 0);
        end
        if (turn < turns - 1)
          layout = $sformatf("%s, %0d", layout, run_flits);
        else
          layout = $sformatf("%s, %0d", layout, beside);
        wait_output_flit(reader, 200, $sformatf("%s: VC%0d packets", what, reader));
        wait_delivered(reading, 200, $sformatf("%s: VC%0d packets", what, reader));
        hold_output(reader, 1);
        downstream_on[reader] = 0;
        wait_cycles(8);
        downstream_on[reader] = 1;
        reading = next_read;
      end
      for (int i = 0; i < after; i++)
        layout = {layout, i == 0 ? " then 1" : " and 1"};
      wait_sent(backlog, 400, {what, ": VC0 packets"});

      // link at full rate on VC2 and VC3 toward held output 2
      for (int v = 2; v < 4; v++) begin
        stream_backlog[0][v] = 4;
        stream_output[0][v] = 2;
        stream_vc_mask[0][v] = 1 << v;
        stream_min_length[0][v] = 1;
        stream_max_length[0][v] = 1;
      end
      wait_cycles(8);
      hold_output(0, 0);
      backlog_rate(0, backlog.size(), 3000, rate, first);
      note($sformatf("%s: output 0 at %0.2f%% for %0d VC0 flits in runs of %s from cycle %0d", what, rate,
                     backlog.size(), layout, first));
      if (rate < lowest)
        lowest = rate;
      if (rate < 99.9)
        fail($sformatf("%s: output 0 at %0.2f%% of one flit per cycle for a backlog in runs of %s", what, rate,
                       layout));
      clear_streams();
      discard_unsent();
      for (int o = 1; o < 4; o++)
        hold_output(o, 0);
      drain();
      check_counters();
    end
    $display("FIGURE stall_three_runs_rate_pct %0.2f", lowest);
  endtask

  // Count places, exactly chosen of them set at drawn places.
  function automatic void draw_places(ref bit place[$], input int count, input int chosen);
    int index;
    place.delete();
    for (int i = 0; i < count; i++)
      place.push_back(1'b0);
    for (int i = 0; i < chosen; i++) begin
      do
        index = random_range(0, count - 1);
      while (place[index]);
      place[index] = 1'b1;
    end
  endfunction

  // BACKLOG AS FOUR TO SIX SHORT RUNS
  // The stall of stall_three_runs, with one to four VC0 packets at drawn
  // places in every turn instead of a fixed share. Output 1 reads 112
  // one-flit VC1 packets while link 0 sends 42 to 51 one-flit packets every
  // other cycle, VC0 toward output 0 and the rest VC3 toward output 3, so that
  // all of them land in one bank. Outputs 3 and 2 then take turns: each reads
  // the packets for it that the turn before laid down, while link 0 sends at
  // full rate from its first flit until eight flits before its last, VC0 and
  // packets for the next turn's output on the other of VC2 and VC3, which
  // land in the other bank. The VC0 backlog thus lies in runs of one to four
  // words, the banks in turn. Rounds take four, five and six runs in turn,
  // and the counts are drawn so that every turn has room for its VC0
  // packets. Every sixth round, from round 0, lays single words before the
  // last run, the shape in which the walkers' lead was seen to fail most
  // often. Behind the last turn the link goes on at full rate
  // on VC2 and VC3 toward held output 2, so that the walker of VC0 gets no
  // idle link macro. Once the last reader is reset, output 0 gets credits
  // and must send its backlog at one flit per cycle from its first flit.
  // Each round from its own power-up.
  task automatic test_stall_short_runs();
    qm_packet loaded[$];
    qm_packet reading[$];
    qm_packet next_read[$];
    qm_packet backlog[$];
    qm_packet packet;
    bit place[$];
    int words[6];
    int runs;
    int count;
    int left;
    int most;
    int reader;
    int latency;
    longint released;
    longint first;
    real rate;
    real lowest;
    string what;
    string layout;
    if (short_runs_rounds < 1) begin
      fail($sformatf("%0d rounds of stall_short_runs", short_runs_rounds));
      return;
    end
    watchdog_cycles = 2500 * short_runs_rounds + 10000;
    lowest = 100.0;
    for (int round = 0; round < short_runs_rounds; round++) begin
      if (round > 0)
        restart_bench();
      loaded.delete();
      reading.delete();
      backlog.delete();

      // Each turn after the first reads left packets and sends left - 8, so
      // each later turn needs nine packets for its output at least.
      runs = 4 + round % 3;
      count = random_range(runs == 6 ? 46 : 42, 51);
      most = count - 9 * (runs - 1);
      words[0] = random_range(1, most < 4 ? most : 4);
      left = count - words[0];
      for (int turn = 1; turn < runs; turn++) begin
        most = left - 8 - 9 * (runs - 1 - turn);
        words[turn] = random_range(1, most < 4 ? most : 4);
        left = left - 8 - words[turn];
      end
      if (round % 6 == 0)
        for (int turn = 0; turn < runs - 1; turn++)
          words[turn] = 1;
      layout = $sformatf("%0d", words[0]);
      for (int turn = 1; turn < runs; turn++)
        layout = $sformatf("%s, %0d", layout, words[turn]);
      what = $sformatf("round %0d, %0d runs", round, runs);
      note($sformatf("%s: VC0 runs of %s words among %0d packets of the first run", what, layout, count));

      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++)
        reg_write_value(port_register(p, 1), 1023);
      reg_write_value(central_register(1), 1023);
      for (int o = 0; o < 4; o++) begin
        hold_output(o, 1);
        downstream_on[o] = 0;
      end
      wait_cycles(10);
      for (int o = 0; o < 4; o++)
        downstream_on[o] = 1;
      wait_cycles(10);

      // first run, every other cycle beside the VC1 read
      for (int i = 0; i < ALLOTMENT; i++)
        loaded.push_back(send_routed(0, 1, 1, 19, 0, 0));
      wait_sent(loaded, 400, {what, ": VC1 backlog toward output 1"});
      wait_cycles(50);
      released = cycle;
      hold_output(1, 0);
      wait_output_flit(1, 200, {what, ": VC1 backlog"});
      latency = int'(cycle - released);
      draw_places(place, count, words[0]);
      for (int i = 0; i < count; i++) begin
        if (place[i]) begin
          packet = make_routed(0, 0, 1, 5, i % 2, 0);
          backlog.push_back(packet);
        end else begin
          packet = make_routed(0, 3, 1, 53, i % 2, 0);
          reading.push_back(packet);
        end
        raw_packet(0, packet, 1);
      end
      wait_sent(backlog, 400, {what, ": VC0 and VC3 every other cycle"});
      wait_sent(reading, 400, {what, ": VC0 and VC3 every other cycle"});
      wait_delivered(loaded, 400, {what, ": VC1 backlog"});

      // later runs, at full rate beside the reads of outputs 3 and 2 in turn
      for (int turn = 1; turn < runs; turn++) begin
        reader = turn % 2 == 1 ? 3 : 2;
        next_read.delete();
        count = reading.size() - 8;
        draw_places(place, count, words[turn]);
        released = cycle;
        hold_output(reader, 0);
        wait_cycles(latency - 8);
        for (int i = 0; i < count; i++) begin
          if (place[i]) begin
            packet = make_routed(0, 0, 1, 5, i % 2, 0);
            backlog.push_back(packet);
          end else begin
            packet = make_routed(0, 5 - reader, 1, 16 * (5 - reader) + 5, i % 2, 0);
            next_read.push_back(packet);
          end
          raw_packet(0, packet, 0);
        end

        // link at full rate on VC2 and VC3 toward held output 2, right behind the last turn
        if (turn == runs - 1)
          for (int v = 2; v < 4; v++) begin
            stream_backlog[0][v] = 4;
            stream_output[0][v] = 2;
            stream_vc_mask[0][v] = 1 << v;
            stream_min_length[0][v] = 1;
            stream_max_length[0][v] = 1;
          end
        wait_output_flit(reader, 200, $sformatf("%s: VC%0d packets", what, reader));
        wait_delivered(reading, 200, $sformatf("%s: VC%0d packets", what, reader));
        hold_output(reader, 1);
        downstream_on[reader] = 0;
        wait_cycles(8);
        downstream_on[reader] = 1;
        reading = next_read;
      end
      wait_sent(backlog, 400, {what, ": VC0 packets"});
      wait_cycles(8);
      hold_output(0, 0);
      backlog_rate(0, backlog.size(), 2000, rate, first);
      note($sformatf("%s: output 0 at %0.2f%% for %0d VC0 flits in runs of %s from cycle %0d", what, rate,
                     backlog.size(), layout, first));
      if (rate < lowest)
        lowest = rate;
      if (rate < 99.9)
        fail($sformatf("%s: output 0 at %0.2f%% of one flit per cycle for a backlog in runs of %s", what, rate,
                       layout));
      clear_streams();
      discard_unsent();
      for (int o = 1; o < 4; o++)
        hold_output(o, 0);
      drain();
      check_counters();
    end
    $display("FIGURE stall_short_runs_rate_pct %0.2f", lowest);
  endtask

  // DR-21: VC0 and VC1 backlogs read interleaved. More VC0 heads arrive
  // while VC0 is read, one every one to three cycles with a VC1 head after
  // every third, so the VC0 FIFO fills again and its walker starts in the
  // middle of the drain, at a different point in each round.
  task automatic test_walker_drain();
    qm_packet group[$];
    qm_packet packet;
    watchdog_cycles = 80000;
    for (int round = 0; round < 12; round++) begin
      review_start(round, 4'b0011, 1'b0, -1);
      group.delete();
      for (int i = 0; i < 40; i++)
        group.push_back(send_routed(0, 1, 1, 19, i % 2, 0));
      for (int i = 0; i < 16; i++)
        group.push_back(send_routed(0, 0, 1, 5, i % 2, 0));
      wait_sent(group, 400, "VC0 and VC1 backlogs");
      wait_cycles(40);
      hold_output(0, 0);
      hold_output(1, 0);
      wait_output_flit(0, 200, "VC0 backlog");
      wait_cycles(round % 4);
      for (int i = 0; i < 20 + 2 * round; i++) begin
        packet = make_routed(0, 0, 1, 5, i % 2, 0);
        raw_packet(0, packet, round % 3);
        group.push_back(packet);
        if (i % 3 == 2) begin
          packet = make_routed(0, 1, 1, 19, i % 2, 0);
          raw_packet(0, packet, 0);
          group.push_back(packet);
        end
      end
      wait_delivered(group, 2000, $sformatf("round %0d", round));
      drain();
      check_round(round, 12);
    end
  endtask

  // DR-24: two-flit packets in a walked queue, with VC1 interleaved flit
  // by flit on the link, read while the link keeps writing.
  task automatic test_walker_scan();
    watchdog_cycles = 60000;
    for (int round = 0; round < 4; round++) begin
      review_start(round, 4'b0011, 1'b0, -1);
      link_interleave[0] = 1;
      for (int s = 0; s < 2; s++) begin
        stream_backlog[0][s] = 4;
        stream_output[0][s] = s;
        stream_span[0][s] = 2;
        stream_vc_mask[0][s] = 1 << s;
        stream_min_length[0][s] = s == 1 && round % 2 == 1 ? 1 : 2;
        stream_max_length[0][s] = s == 1 && round % 2 == 1 ? 3 : 2;
      end
      wait_cycles(100 + 20 * round);
      hold_output(0, 0);
      hold_output(1, 0);
      wait_cycles(300);
      clear_streams();
      discard_unsent();
      drain();
      check_round(round, 4);
    end
  endtask

  // DR-25: an isolation queue with four descriptors in its FIFO and one
  // missing. A new head reaches the lookup at a different cycle in each
  // round, around the read of the flagged tail.
  task automatic test_iso_refill();
    qm_packet group[$];
    watchdog_cycles = 80000;
    for (int round = 0; round < 12; round++) begin
      review_start(round, 4'b0001, 1'b1, -1);
      downstream_message(0, KIND_ISOLATION, 0, 5, 1, make_key(40, 0, 0), 5, 0);
      wait_cycles(30);
      reg_check(port_register(0, 'h14), 1, "ALLOCATIONS after the downstream isolation message");
      group.delete();
      for (int i = 0; i < 5; i++)
        group.push_back(send_routed(0, 0, 1, 5, 40, 0));
      wait_sent(group, 100, "five packets of the isolation queue");
      wait_cycles(20);
      hold_output(0, 0);
      wait_cycles(21 + round);
      for (int i = 0; i < 3; i++)
        group.push_back(send_routed(0, 0, 1, 5, 40, 0));
      wait_delivered(group, 400, $sformatf("round %0d", round));
      drain();
      check_round(round, 12);
    end
  endtask

  // DR-26: port 0 full on all four VCs with every output held, then the
  // outputs released one at a time while ports 1 to 3 send to them as well.
  // Port 0 runs without isolation, so that no Xoff holds its top-up packets.
  task automatic test_full_resume();
    int order[4];
    qm_packet packet;
    logic [31:0] value;
    watchdog_cycles = 60000;
    for (int round = 0; round < 2; round++) begin
      review_start(round, 4'b1111, 1'b0, -1);
      link_interleave[0] = 1;
      for (int v = 0; v < 4; v++) begin
        stream_backlog[0][v] = 2;
        stream_vc_mask[0][v] = 1 << v;
      end
      for (int p = 1; p < 4; p++) begin
        link_interleave[p] = random_chance(500);
        stream_backlog[p][0] = 2;
        stream_span[p][0] = 2;
      end
      wait_cycles(600);

      // top up each VC with a packet of exactly its remaining credits
      for (int v = 0; v < 4; v++) begin
        stream_backlog[0][v] = 0;
        stream_fifo[0][v].delete();
      end
      wait_cycles(20);
      for (int v = 0; v < 4; v++)
        if (link_credits[0].credits[v] > 0)
          packet = send_routed(0, v, link_credits[0].credits[v], random_range(0, 63), 0, 0);
      wait_cycles(100);
      reg_read(port_register(0, 'h17), value);
      note($sformatf("round %0d: port 0 holds %0d flits with every output held", round, value));
      if (value != 4 * ALLOTMENT)
        fail($sformatf("round %0d: port 0 holds %0d flits, expected all %0d", round, value, 4 * ALLOTMENT));

      // the link refills every freed slot while the outputs resume
      for (int v = 0; v < 4; v++)
        stream_backlog[0][v] = 2;
      order = '{0, 1, 2, 3};
      if (round > 0)
        order.shuffle();
      foreach (order[k]) begin
        hold_output(order[k], 0);
        wait_cycles(150);
      end
      wait_cycles(400);
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
  endtask

  // DR-27: port 0 holds output 0 when output 1 grants it a two-flit
  // packet whose tail comes late, and output 0 then grants it a one-flit
  // packet. Port 1 waits for output 0 throughout, so output 0 changes port.
  task automatic test_handover_gap();
    qm_packet group[$];
    qm_packet packet;
    qm_packet split;
    watchdog_cycles = 60000;
    review_start(0, 4'b0000, 1'b1, -1);
    stream_backlog[1][0] = 4;
    stream_output[1][0] = 0;
    stream_vc_mask[1][0] = 4'b0010;
    stream_min_length[1][0] = 1;
    stream_max_length[1][0] = 4;
    for (int gap = 1; gap <= 8; gap++)
      for (int lead = 0; lead < 4; lead++)
        for (int held = 1; held <= 3; held++) begin
          group.delete();
          for (int i = 0; i < held; i++) begin
            packet = make_routed(0, 0, 1 + i % 2, 5, 0, 0);
            raw_packet(0, packet, 0);
            group.push_back(packet);
          end
          split = make_routed(0, 2, 2, 21, 0, 0);
          packet = make_routed(0, 3, 1, 6, 0, 0);
          raw_flit(0, split, 0, 1'b1, 1'b0, 0);
          raw_flit(0, packet, 0, 1'b1, 1'b1, lead);
          raw_flit(0, split, 1, 1'b0, 1'b1, gap);
          group.push_back(split);
          group.push_back(packet);
          wait_delivered(group, 400, $sformatf("gap %0d, lead %0d, %0d packets held", gap, lead, held));
        end
    clear_streams();
    discard_unsent();
    drain();
    check_counters();
  endtask

  // PAUSED HOLDER
  // Port 0 takes output 2 for a two-flit VC0 packet whose tail comes late,
  // and output 1 then grants it a two-flit VC2 packet whose tail comes later
  // still. Link 1 sends one-flit packets toward output 2 once the first head
  // has left, and a two-flit VC3 packet of port 0 toward output 2 follows
  // with its tail missing until the end of the round, so that port 0's
  // whole flag for output 2 stays low. Port 0's reads stay paused, so
  // output 2 changes port on its tail report alone, and the new head must
  // leave at most four cycles after the last tail: the grant comes with the
  // report, the tail reaches the crossbar input a cycle later and the head
  // five cycles after the grant. Each round starts from a power-up, so the
  // VC0 packet is the output's first grant.
  task automatic test_paused_handover();
    int gaps[3] = '{40, 60, 90};
    qm_packet first;
    qm_packet split;
    qm_packet waiting;
    qm_packet group[$];
    longint handover;
    longint worst;
    watchdog_cycles = 20000;
    worst = 0;
    foreach (gaps[round]) begin
      if (round > 0)
        restart_bench();
      power_up();
      group.delete();
      first = make_routed(0, 0, 2, 37, 0, 0);
      split = make_routed(0, 2, 2, 21, 0, 0);
      waiting = make_routed(0, 3, 2, 38, 0, 0);
      raw_flit(0, first, 0, 1'b1, 1'b0, 0);
      raw_flit(0, split, 0, 1'b1, 1'b0, 0);
      raw_flit(0, waiting, 0, 1'b1, 1'b0, 30);
      raw_flit(0, first, 1, 1'b0, 1'b1, gaps[round]);
      raw_flit(0, split, 1, 1'b0, 1'b1, 150);
      wait_output_flit(2, 200, "head of port 0's VC0 packet");
      for (int k = 0; k < 3; k++)
        group.push_back(send_routed(1, 0, 1, 36, 0, 0));
      wait_delivered(group, 400, $sformatf("round %0d: link 1 packets toward output 2", round));
      if (first.delivered == first.length && group[0].delivered != 0) begin
        handover = group[0].head_out_cycle - first.last_out_cycle;
        note($sformatf("round %0d: tail gap %0d, port 1's head %0d cycles after port 0's tail at output 2", round,
                       gaps[round], handover));
        if (handover > worst)
          worst = handover;
        if (handover > 4)
          fail($sformatf("round %0d: output 2 took port 1's head %0d cycles after port 0's last tail, 4 at most",
                         round, handover));
      end else begin
        fail($sformatf("round %0d: port 0's VC0 packet did not leave before link 1's packets", round));
      end
      raw_flit(0, waiting, 1, 1'b0, 1'b1, 0);
      group.delete();
      group.push_back(first);
      group.push_back(split);
      group.push_back(waiting);
      wait_delivered(group, 400, $sformatf("round %0d: port 0 packets", round));
      drain();
      check_counters();
    end
    $display("FIGURE paused_handover_cycles %0d", worst);
  endtask

  // ONE-FLIT GRANT BEHIND A LONGER ONE
  // Output 0 has no VC0 credit while one-flit VC0 packets of ports 2 and 3
  // wait for it. Its credits then come back, and links 2 and 3 each send a
  // four-flit VC1 packet, toward outputs 3 and 1, a varying number of cycles
  // later. In the round in which the credits come back three cycles after
  // the two grants, both ports are busy, port 2 comes first in round-robin
  // order and takes output 0, and port 3 waits. Output 0 may change to port
  // 3 only once port 2's five granted flits are certain to pass, and every
  // packet must leave whole and in order.
  task automatic test_spaced_grants();
    qm_packet group[$];
    qm_packet packet;
    watchdog_cycles = 30000;
    for (int delay = 6; delay < 22; delay++) begin
      if (delay > 6)
        restart_bench();
      set_downstream(0, 0, 16, 0);
      power_up();
      use_credits(0, 0, 5);
      group.delete();
      for (int link = 2; link < 4; link++) begin
        packet = make_routed(link, 0, 1, 4 + link, 0, 0);
        raw_packet(link, packet, 0);
        group.push_back(packet);
      end
      wait_cycles(40);
      expect_held(group, $sformatf("delay %0d: packets toward output 0 without credit", delay));
      set_downstream(0, 0, 16, 1);
      wait_cycles(delay);
      for (int link = 2; link < 4; link++) begin
        packet = make_routed(link, 1, 4, link == 2 ? 53 : 21, 0, 0);
        raw_packet(link, packet, 0);
        group.push_back(packet);
      end
      wait_delivered(group, 300, $sformatf("delay %0d: packets of ports 2 and 3", delay));
      drain();
      check_counters();
    end
  endtask

  // OUTPUT SHARED BY FOUR PORTS
  // Every link keeps a backlog toward one output on one VC, and the output
  // has credit for all it sends. A length of 0 mixes lengths 1 to 16, and a
  // VC of -1 mixes VCs. The window opens once every port holds at least 64
  // flits toward the output.
  task automatic shared_output_phase(int length, int target, int vc, int window, output real rate);
    string phase;
    int held[4];
    bit established;
    int waited;
    longint output_before;
    phase = length == 0 ? "lengths 1 to 16" : $sformatf("length %0d", length);
    for (int v = 0; v < 4; v++)
      set_downstream(target, v, 128, drain_period);
    for (int p = 0; p < 4; p++) begin
      stream_backlog[p][0] = 4;
      stream_output[p][0] = target;
      stream_vc_mask[p][0] = vc < 0 ? 4'hf : 1 << vc;
      stream_min_length[p][0] = length == 0 ? 1 : length;
      stream_max_length[p][0] = length == 0 ? 16 : length;
    end

    // backlog established
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      held = '{0, 0, 0, 0};
      foreach (board.expected[id])
        held[board.expected[id].link] += board.expected[id].sent - board.expected[id].delivered;
      established = held[0] >= 64 && held[1] >= 64 && held[2] >= 64 && held[3] >= 64;
    end while (!established && waited < 2000);
    if (!established)
      fail($sformatf("%s: ports hold only %0d, %0d, %0d and %0d flits toward output %0d", phase, held[0],
                     held[1], held[2], held[3], target));

    // steady state, with the sources still sending
    output_before = output_flits[target];
    wait_cycles(window);
    rate = percent(output_flits[target] - output_before, window);
    held = '{0, 0, 0, 0};
    foreach (board.expected[id])
      held[board.expected[id].link] += board.expected[id].sent - board.expected[id].delivered;
    note($sformatf("%s: output %0d at %0.2f%% with four ports sending, %0d, %0d, %0d and %0d flits held at the end",
                   phase, target, rate, held[0], held[1], held[2], held[3]));
    clear_streams();
    discard_unsent();
    drain();
    for (int v = 0; v < 4; v++)
      set_downstream(target, v, 64, 1);
  endtask

  // Idle cycles between the flits of a packet, at a load that keeps the
  // ports' queues short, so that packets are requested and granted before
  // their tails are written. No rate is measured here, the scoreboard and
  // the crossbar's assertions judge the phase.
  task automatic gapped_output_phase(int target, int cycles);
    longint output_before;
    for (int v = 0; v < 4; v++)
      set_downstream(target, v, 128, 1);
    for (int p = 0; p < 4; p++) begin
      stream_rate[p][0] = 150;
      stream_output[p][0] = target;
      stream_vc_mask[p][0] = 4'hf;
      stream_max_gap[p][0] = 10;
      stream_min_length[p][0] = 2;
      stream_max_length[p][0] = 3;
    end
    output_before = output_flits[target];
    wait_cycles(cycles);
    note($sformatf("gaps inside packets: %0d flits left output %0d in %0d cycles", output_flits[target] - output_before,
                   target, cycles));
    clear_streams();
    drain();
    for (int v = 0; v < 4; v++)
      set_downstream(target, v, 64, 1);
  endtask

  // Each phase takes its own output and VC, and the last mixes lengths. The
  // gapped phase follows on every output, outside the figure.
  task automatic test_output_contention();
    int lengths[5] = '{1, 2, 5, 16, 0};
    real rate;
    real lowest;
    watchdog_cycles = 60000;
    power_up();
    lowest = 100.0;
    foreach (lengths[k]) begin
      shared_output_phase(lengths[k], k % 4, k % 4, 2000, rate);
      if (rate < lowest)
        lowest = rate;
      if (rate < 99.9)
        fail($sformatf("%s: output %0d at %0.2f%% of one flit per cycle with four ports sending",
                       lengths[k] == 0 ? "lengths 1 to 16" : $sformatf("length %0d", lengths[k]), k % 4, rate));
    end
    for (int o = 0; o < 4; o++)
      gapped_output_phase(o, 1500);
    $display("FIGURE output_contention_rate_pct %0.2f", lowest);
    check_counters();
  endtask

  // The phases of output_contention that the specification's descriptor
  // path already meets, at shorter windows, with the gapped phase on every
  // output. Every output, VC and port takes a turn.
  task automatic test_output_sharing();
    int lengths[8] = '{2, 16, 5, 0, 0, 0, 0, 0};
    int outputs[8] = '{3, 2, 1, 0, 3, 2, 1, 0};
    int vcs[8] = '{0, 1, 2, 3, -1, -1, -1, -1};
    real rate;
    watchdog_cycles = 60000;
    power_up();
    foreach (lengths[k]) begin
      shared_output_phase(lengths[k], outputs[k], vcs[k], 600, rate);
      if (rate < 99.9)
        fail($sformatf("%s: output %0d at %0.2f%% of one flit per cycle with four ports sending",
                       lengths[k] == 0 ? "lengths 1 to 16" : $sformatf("length %0d", lengths[k]), outputs[k], rate));
    end
    for (int o = 0; o < 4; o++)
      gapped_output_phase(o, 1500);
    check_counters();
  endtask

  // OUTPUT CREDITS AT THEIR LIMIT
  // Each link sends on a VC of its own toward one output at a time. A first
  // 16-flit packet per VC takes all sixteen credits, the downstream then
  // returns exactly fifteen, and the second packet of each VC must wait for
  // the sixteenth.
  task automatic test_output_credits();
    qm_packet first[$];
    qm_packet second[$];
    int waited;
    watchdog_cycles = 60000;
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 16, 1);
    power_up();
    for (int o = 0; o < 4; o++) begin
      first.delete();
      second.delete();
      for (int v = 0; v < 4; v++)
        downstream[o].hold_return[v] = 1;
      for (int p = 0; p < 4; p++)
        first.push_back(send_packet(p, p, 16, o * 16 + p));
      wait_delivered(first, 300, $sformatf("output %0d: first packets", o));
      for (int p = 0; p < 4; p++)
        second.push_back(send_packet(p, p, 16, o * 16 + p));
      wait_cycles(5);

      // fifteen credits back on every VC
      for (int v = 0; v < 4; v++)
        downstream[o].hold_return[v] = 0;
      waited = 0;
      while (downstream[o].given[0] < 15 && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      for (int v = 0; v < 4; v++) begin
        downstream[o].hold_return[v] = 1;
        if (downstream[o].given[v] != 15)
          fail($sformatf("output %0d vc %0d: %0d credits returned, the test needs 15", o, v,
                         downstream[o].given[v]));
      end
      wait_cycles(100);
      expect_held(second, $sformatf("output %0d: 16-flit packets with 15 credits", o));

      for (int v = 0; v < 4; v++)
        downstream[o].hold_return[v] = 0;
      wait_delivered(second, 300, $sformatf("output %0d: packets after the sixteenth credit", o));
    end
    drain();
    check_counters();
  endtask

  // ROOT TOKENS OF EVERY PORT
  // Each port in turn holds a backlog toward a root on a VC of its own. The
  // notification allocates a queue, which takes the later packets behind a
  // marker and is propagated with the VC of the notification. Its release
  // clears the root token, so the same backlog again must be notified again.
  // A third round takes the root on a VC of the other set.
  task automatic test_root_tokens();
    qm_packet group[$];
    logic [63:0] message;
    longint when;
    int target;
    int vc;
    int egress;
    int from;
    int notifications;
    watchdog_cycles = 60000;
    for (int p = 0; p < 4; p++) begin
      set_downstream((p + 1) % 4, p, 16, 1);
      set_downstream((p + 1) % 4, (p + 2) % 4, 16, 1);
    end
    power_up();
    reg_write_value(central_register(0), 32'h1);
    notifications = 0;
    for (int p = 0; p < 4; p++) begin
      target = (p + 1) % 4;
      egress = target * 16 + (p % 2 == 0 ? 1 : 9);
      reg_write_value(port_register(p, 0), 32'h1);
      reg_write_value(port_register(p, 2), 24);
      for (int round = 1; round <= 3; round++) begin
        vc = round < 3 ? p : (p + 2) % 4;
        set_downstream(target, vc, 16, 0);
        use_credits(p, vc, egress);
        from = message_log[p].size();
        group.delete();
        for (int k = 0; k < 25; k++)
          group.push_back(send_routed(p, vc, 4, egress, 1, 1));
        wait_cycles(300);
        notifications++;
        reg_check(central_register('h11), notifications,
                  $sformatf("NOTIFICATIONS after port %0d made egress port %0d a root on vc %0d, round %0d", p,
                            egress, vc, round));
        reg_check(port_register(p, 'h14), round, $sformatf("ALLOCATIONS of port %0d, round %0d", p, round));
        for (int k = 0; k < 14; k++)
          group.push_back(send_routed(p, vc, 4, egress, 1, 1));
        wait_message(p, KIND_ISOLATION, from, 600, message, when, vc);
        if (when < 0)
          fail($sformatf("port %0d: no isolation message on vc %0d, round %0d", p, vc, round));
        else
          check_message(message, KIND_ISOLATION, 1, make_key(egress, 0, 0), vc,
                        $sformatf("port %0d isolation, round %0d", p, round));
        set_downstream(target, vc, 16, 1);
        drain();
        expect_release(p, from, 256, group, make_key(egress, 0, 0), 1, vc,
                       $sformatf("port %0d release, round %0d", p, round));
        reg_check(port_register(p, 'h15), round, $sformatf("RELEASES of port %0d, round %0d", p, round));
      end
    end
    reg_check(central_register('h10), 0, "ROOTS with no flit held");
    check_counters();
  endtask

  // REGISTER PORT RESET WITH A READ IN FLIGHT
  // A read, a register port reset asserted offset ns after the read's
  // request and released on the next falling edge after width ns, and a
  // write to SCRATCH in the first cycle that takes requests again.
  task automatic inflight_case(logic [15:0] address, real offset, real width, logic [31:0] value, bit core_held,
                               string what);
    int start;
    logic [31:0] data;
    @(negedge clk_reg);
    start = ack_count;
    ack_expected = 1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    if (offset < reg_period) begin
      #(offset);
      rst_reg_n = 1'b0;
      @(negedge clk_reg);
      reg_req = 1'b0;
      #(width);
    end else begin
      @(negedge clk_reg);
      reg_req = 1'b0;
      #(offset - reg_period);
      rst_reg_n = 1'b0;
      #(width);
    end
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (2) @(negedge clk_reg);

    // the read's acknowledge may have left before the reset reached the port, with its data
    if (ack_count > start && ack_data !== registers.read(address))
      fail($sformatf("%s: read of %h acknowledged with %h", what, address, ack_data));
    ack_expected = 0;
    @(negedge clk_reg);
    start = ack_count;
    ack_expected = 1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = register_address(5, 1);
    reg_wdata = value;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_wdata = random_word();
    if (core_held) begin
      wait_cycles(40);
      core_reset_release();
    end
    reg_wait(start, data, {what, ": write after the reset"});
    if (data !== 32'h0)
      fail($sformatf("%s: write acknowledged with data %h", what, data));
    registers.write(register_address(5, 1), value);
    repeat (20) @(negedge clk_reg);
    if (core_held)
      wait_links_up();
    reg_check(register_address(5, 1), value, {what, ": SCRATCH"});
  endtask

  task automatic test_reg_inflight_reset();
    logic [15:0] address[3];
    real offset;
    real width;
    watchdog_cycles = 60000;
    power_up();
    reg_write_value(port_register(2, 1), 77);

    // reads of the top, a port and the central partition, which take different times in the core
    address[0] = register_address(5, 0);
    address[1] = port_register(2, 1);
    address[2] = central_register(1);
    for (int target = 0; target < 3; target++)
      for (int phase = 0; phase < 24; phase++) begin
        offset = 0.3 + 0.9 * phase;
        width = 4.5 + 1.5 * (phase % 4);
        inflight_case(address[target], offset, width, 32'h5eed_0000 + 256 * target + phase, 1'b0,
                      $sformatf("register reset %0.1f ns after a read of %h, for %0.1f ns", offset,
                                address[target], width));
      end

    // the read waits for a core reset when the register port is reset
    for (int phase = 0; phase < 3; phase++) begin
      core_reset_assert();
      wait_cycles(12);
      inflight_case(port_register(1, 2), 2.1 + 4.3 * phase, 5.0, 32'h0c0e_0000 + phase, 1'b1,
                    $sformatf("register reset with the read waiting for a core reset, phase %0d", phase));
      wait_cycles(200);
    end
    check_counters();
  endtask

  // UPSTREAM MESSAGES HELD BY RX_MSG_READY
  // The upstream ignores Xoff here, so that a queue in Xoff can fill again.
  task automatic test_held_messages();
    qm_packet group[$];
    qm_packet others[$];
    logic [63:0] message;
    message_t offered;
    longint when;
    int from;
    int queue;
    int other;
    watchdog_cycles = 60000;
    set_downstream(3, 0, 16, 0);
    set_downstream(2, 1, 16, 0);
    power_up();
    honour_xoff = 0;
    reg_write_value(port_register(1, 2), 8);
    reg_write_value(port_register(1, 3), 20);
    reg_write_value(port_register(1, 4), 4);
    reg_write_value(port_register(1, 5), 32'hffff);
    use_credits(1, 0, 49);
    use_credits(1, 1, 33);
    downstream_message(3, KIND_ISOLATION, 1, 3, 1, make_key(12, 0, 0), 50, 0);
    downstream_message(2, KIND_ISOLATION, 1, 4, 1, make_key(40, 0, 0), 34, 1);
    wait_cycles(40);
    reg_check(port_register(1, 'h14), 2, "ALLOCATIONS of port 1 from two downstream messages");

    // STEP 1: an Xoff due behind an isolation message that waits is withdrawn with its Xon
    note("port 1: Xoff and Xon fall due while the upstream takes no message");
    from = message_log[1].size();
    message_ready_per_mille = 0;
    for (int k = 0; k < 6; k++)
      group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    wait_cycles(100);
    offered = rx_msg[1];
    if (rx_msg_valid[1] !== 1'b1 || int'(offered.kind) != KIND_ISOLATION)
      fail("port 1: no isolation message offered with 24 flits held and PROPAGATE_THRESHOLD 8");
    queue = int'(offered.queue);
    set_downstream(3, 0, 16, 1);
    wait_delivered(group, 400, "port 1 packets while its messages wait");
    wait_cycles(20);
    message_ready_per_mille = 1000;
    wait_cycles(60);
    if (count_messages(1, KIND_ISOLATION, from) != 1)
      fail($sformatf("port 1: %0d isolation messages once the upstream took messages again",
                     count_messages(1, KIND_ISOLATION, from)));
    if (count_messages(1, KIND_XOFF, from) != count_messages(1, KIND_XON, from))
      fail("port 1: an Xoff left without its Xon after the queue drained below XON_LEVEL");
    if (!upstream_valid[1][queue] || upstream_xoff[1][queue])
      fail($sformatf("port 1: upstream sees queue %0d as %s after it drained", queue,
                     upstream_valid[1][queue] ? "in Xoff" : "not propagated"));

    // STEP 2: an Xon due behind another queue's message is withdrawn with the next Xoff
    note("port 1: Xon and Xoff fall due behind another queue's isolation message");
    set_downstream(3, 0, 16, 0);
    use_credits(1, 0, 49);
    group.delete();
    for (int k = 0; k < 6; k++)
      group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    wait_message(1, KIND_XOFF, from, 200, message, when);
    if (when < 0 || int'(message[57:53]) != queue)
      fail($sformatf("port 1: no Xoff for queue %0d with 24 flits held", queue));
    from = message_log[1].size();
    message_ready_per_mille = 0;
    for (int k = 0; k < 3; k++)
      others.push_back(send_routed(1, 1, 4, 34, 40, 0));
    wait_cycles(80);
    offered = rx_msg[1];
    other = int'(offered.queue);
    if (rx_msg_valid[1] !== 1'b1 || int'(offered.kind) != KIND_ISOLATION || int'(offered.vc) != 1)
      fail("port 1: no isolation message offered for the vc 1 queue with 12 flits held");
    set_downstream(3, 0, 16, 1);
    wait_delivered(group, 400, "port 1 packets of a queue in Xoff");
    wait_cycles(20);
    set_downstream(3, 0, 16, 0);
    use_credits(1, 0, 49);
    group.delete();
    for (int k = 0; k < 6; k++)
      group.push_back(send_routed(1, 0, 4, 50, 12, 0));
    wait_cycles(100);
    if (rx_msg_valid[1] !== 1'b1 || rx_msg[1] !== offered)
      fail("port 1: the waiting isolation message was not kept");
    message_ready_per_mille = 1000;
    wait_cycles(60);
    if (count_messages(1, KIND_ISOLATION, from) != 1)
      fail("port 1: isolation messages other than the one that waited");
    if (count_messages(1, KIND_XON, from) != count_messages(1, KIND_XOFF, from))
      fail("port 1: an Xon left without its Xoff after the queue filled again");
    if (!upstream_valid[1][queue] || !upstream_xoff[1][queue])
      fail($sformatf("port 1: upstream does not see queue %0d in Xoff with 24 flits held", queue));
    if (!upstream_valid[1][other] || upstream_xoff[1][other])
      fail($sformatf("port 1: upstream does not see queue %0d propagated", other));
    set_downstream(3, 0, 16, 1);
    set_downstream(2, 1, 16, 1);
    foreach (others[i])
      group.push_back(others[i]);
    wait_delivered(group, 600, "port 1 packets after the held messages");
    wait_message(1, KIND_XON, from, 200, message, when);
    if (when < 0)
      fail("port 1: no Xon after the queue drained");

    // STEP 3: a record removed by a downstream release is made anew by the next isolation message
    renewed_record(2);
    drain();
    check_counters();
  endtask

  // WHOLE ALLOTMENT HELD
  // Isolation is off, so that every flit stays in the standard queues.
  task automatic test_full_port();
    qm_packet group[$];
    qm_packet others[$];
    int waited;
    bit full;
    watchdog_cycles = 60000;
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 0);
    power_up();
    reg_write_value(port_register(0, 0), 32'h0);
    reg_write_value(central_register(0), 32'h0);
    for (int v = 0; v < 4; v++)
      use_credits(0, v, 17);

    // port 0 holds every output before it fills
    for (int o = 0; o < 4; o++)
      if (o != 1)
        for (int length = 1; length <= 4; length++)
          others.push_back(send_packet(0, o, length, o * 16 + 3));
    wait_delivered(others, 300, "port 0: packets toward outputs 0, 2 and 3");
    for (int v = 0; v < 4; v++)
      for (int k = 0; k < ALLOTMENT / 4; k++)
        group.push_back(send_routed(0, v, 4, 16 + k % 2, k % 3, 0));
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      full = 1;
      foreach (group[i])
        if (group[i].transferred < group[i].length)
          full = 0;
    end while (!full && waited < 1000);
    if (!full)
      fail($sformatf("port 0: %0d flits not sent within 1000 cycles", 4 * ALLOTMENT));
    wait_cycles(100);
    for (int v = 0; v < 4; v++)
      if (link_credits[0].credits[v] != 0)
        fail($sformatf("link 0 vc %0d holds %0d credits with every credited slot of port 0 taken", v,
                       link_credits[0].credits[v]));
    expect_held(group, "port 0: packets toward an output without credit");
    reg_check(port_register(0, 'h17), 4 * ALLOTMENT, "OCCUPANCY of port 0 with every credited slot taken");
    reg_check(central_register('h40 + 16), 2 * ALLOTMENT, "BACKLOG of egress port 16");
    reg_check(central_register('h40 + 17), 2 * ALLOTMENT, "BACKLOG of egress port 17");

    // A full port cannot promise steady reads, so the outputs that it held
    // change port on its tail reports alone.
    others.delete();
    for (int o = 0; o < 4; o++)
      if (o != 1)
        others.push_back(send_packet(1, o, 4, o * 16 + 5));
    wait_delivered(others, 300, "link 1: packets toward the outputs that the full port 0 held");

    // the link refills every freed slot while the output drains at half rate
    note("port 0 full while output 1 drains at half rate");
    stream_backlog[0][0] = 4;
    stream_output[0][0] = 1;
    stream_span[0][0] = 2;
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 8);
    wait_cycles(1500);
    clear_streams();
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 1);
    wait_delivered(group, 2000, "port 0 packets held in every credited slot");
    drain();
    check_counters();
  endtask

  // TOP
  // Bench state at the start of each test of a run.
  function automatic void init_bench();
    board = new();
    registers = new();
    for (int i = 0; i < 4; i++) begin
      link_credits[i] = new();
      receive[i] = new();
      tracker[i] = new();
      downstream[i] = new();
      last_vc[i] = 0;
      raw_last[i] = 0;
      raw_fifo[i].delete();
      stream_pointer[i] = 0;
      ready_seen[i] = 0;
      link_up_seen[i] = 0;
      upstream_up[i] = 1;
      upstream_on[i] = 1;
      downstream_on[i] = 1;
      upstream_change_cycle[i] = 0;
      message_waiting[i] = 0;
      downstream_up[i] = 1;
      downstream_fall_cycle[i] = 0;
      downstream_cut[i] = 0;
      late_reported[i] = 0;
      quiet_reported[i] = 0;
      message_taken[i] = 0;
      message_wait[i] = 0;
      credit_watch[i] = 0;
      burst_cycle[i] = 0;
      link_flits[i] = 0;
      output_flits[i] = 0;
      model_in[i] = 0;
      model_dropped[i] = 0;
      model_output[i] = 0;
      model_closed[i] = 0;
      message_log[i].delete();
      message_cycle[i].delete();
      downstream_messages[i].delete();
      for (int v = 0; v < 4; v++) begin
        sending[i][v] = null;
        open_packet[i][v] = null;
        burst_run[i][v] = 0;
        burst_done[i][v] = 1;
      end
      for (int s = 0; s < 8; s++) begin
        stream_fifo[i][s].delete();
        stream_offered[i][s] = 0;
        stream_delivered[i][s] = 0;
      end
      for (int k = 0; k < 4; k++)
        reported[i][k] = 0;
    end
    rx_valid = '0;
    rx_error = '0;
    rx_link_up = '1;
    rx_msg_ready = '1;
    tx_ready = '1;
    tx_credit = '0;
    tx_msg_valid = '0;
    seen_flow.delete();
    clear_streams();
    clear_upstream_records();
    honour_xoff = 1;
    favour_open = 0;
    corrupt_per_mille = 0;
    error_noise = 0;
    message_ready_per_mille = 1000;
    credit_noise = 0;
    core_reset_active = 0;
    flush_pending = 0;
    cold_offered = 0;
    cold_delivered = 0;
    latency_max = 0;
    latency_check = 0;
    ack_expected = 0;
    ack_previous = 0;
  endfunction

  // MESSAGES AND MARKERS OF EVERY PORT
  // A downstream release removes the record of a queue, and the next isolation message for its key
  // makes the record anew under the new queue number.
  task automatic renewed_record(int p);
    qm_packet group[$];
    qm_packet held[$];
    logic [31:0] allocations;
    note($sformatf("port %0d: downstream record renewed after a downstream release", p));
    reg_write_value(port_register(p, 5), 32'hffff);
    reg_read(port_register(p, 'h14), allocations);
    downstream_message(2, KIND_ISOLATION, p, 5, 1, make_key(40, 0, 0), 34, 0);
    wait_cycles(30);
    downstream_message(2, KIND_RELEASE, p, 5, 1, make_key(40, 0, 0), 34, 0);
    wait_cycles(20);
    downstream_message(2, KIND_ISOLATION, p, 9, 1, make_key(40, 0, 0), 34, 0);
    wait_cycles(30);
    reg_check(port_register(p, 'h14), allocations + 1,
              $sformatf("ALLOCATIONS of port %0d after an isolation message for a present key", p));
    downstream_message(2, KIND_XOFF, p, 5, 0, 0, 34);
    wait_cycles(20);
    group.push_back(send_routed(p, 0, 4, 34, 40, 50));
    group.push_back(send_routed(p, 0, 4, 34, 40, 51));
    wait_delivered(group, 300, $sformatf("port %0d: Xoff naming the released record", p));
    downstream_message(2, KIND_XOFF, p, 9, 0, 0, 34);
    wait_cycles(20);
    held.push_back(send_routed(p, 0, 4, 34, 40, 52));
    held.push_back(send_routed(p, 0, 4, 34, 40, 53));
    wait_cycles(200);
    expect_held(held, $sformatf("port %0d: queue in Xoff by its renewed record", p));
    downstream_message(2, KIND_XON, p, 9, 0, 0, 34);
    wait_delivered(held, 300, $sformatf("port %0d: queue after the Xon of its renewed record", p));
  endtask

  // The queue of a longer key waits until the flits of its key that the queue of the shorter key
  // held at its allocation have left. An Xoff from downstream holds those flits.
  task automatic shorter_key_marker(int p);
    qm_packet group[$];
    logic [31:0] allocations;
    note($sformatf("port %0d: packets of a longer key behind a shorter key's queue in Xoff", p));
    reg_read(port_register(p, 'h14), allocations);
    downstream_message(2, KIND_ISOLATION, p, 9, 1, make_key(44, 0, 0), 36, 1);
    wait_cycles(30);
    downstream_message(2, KIND_XOFF, p, 9, 0, 0, 36);
    wait_cycles(20);
    group.push_back(send_routed(p, 1, 4, 36, 44, 52));
    group.push_back(send_routed(p, 1, 4, 36, 44, 52));
    wait_cycles(40);
    downstream_message(2, KIND_ISOLATION, p, 10, 2, make_key(44, 52, 0), 36, 1);
    wait_cycles(30);
    group.push_back(send_routed(p, 1, 4, 36, 44, 52));
    group.push_back(send_routed(p, 1, 4, 36, 44, 52));
    wait_cycles(300);
    expect_held(group, $sformatf("port %0d: packets behind a marker in a shorter key's queue", p));
    reg_check(port_register(p, 'h14), allocations + 2, $sformatf("ALLOCATIONS of port %0d, two keys", p));
    downstream_message(2, KIND_XON, p, 9, 0, 0, 36);
    wait_delivered(group, 1000, $sformatf("port %0d after the Xon of the shorter key", p));
  endtask

  // Four queues fill one set, one toward each output, and pass PROPAGATE_THRESHOLD and XOFF_LEVEL while
  // the upstream takes no message. Then the first queue's Xon waits while the second drains and fills
  // again, so the second one's Xon must be withdrawn by its next Xoff.
  task automatic held_isolations(int p, int set);
    int egress[4] = '{48 + set, 32 + set, 4 + set, 20 + set};
    qm_packet way_packets[4][$];
    qm_packet first[$];
    qm_packet second[$];
    message_t message;
    int from;
    int queue[4];
    note($sformatf("port %0d: four queues of set %0d propagated while the upstream takes no message", p, set));

    // Idle queues left by the earlier cases are released first, so that the four take ways 0 to 3.
    reg_write_value(port_register(p, 5), 16);
    wait_cycles(80);
    reg_write_value(port_register(p, 2), 8);
    reg_write_value(port_register(p, 3), 20);
    reg_write_value(port_register(p, 4), 4);
    reg_write_value(port_register(p, 5), 32'hffff);
    for (int w = 0; w < 4; w++) begin
      set_downstream(egress[w] / 16, 0, 16, 0);
      use_credits(p, 0, egress[w] + 1);
    end
    for (int w = 0; w < 4; w++) begin
      downstream_message(egress[w] / 16, KIND_ISOLATION, p, 3 + w, 1, make_key(12, 0, 0), egress[w], 0);
      wait_cycles(30);
    end

    // ISOLATION AND XOFF OF ALL FOUR
    from = message_log[p].size();
    message_ready_per_mille = 0;
    for (int k = 0; k < 6; k++)
      for (int w = 0; w < 4; w++)
        way_packets[w].push_back(send_routed(p, 0, 4, egress[w], 12, 0));
    wait_cycles(150);
    message_ready_per_mille = 1000;
    wait_cycles(100);
    if (count_messages(p, KIND_ISOLATION, from) != 4 || count_messages(p, KIND_XOFF, from) != 4)
      fail($sformatf("port %0d: %0d isolation and %0d Xoff messages for four queues of 24 flits", p,
                     count_messages(p, KIND_ISOLATION, from), count_messages(p, KIND_XOFF, from)));
    queue = '{-1, -1, -1, -1};
    for (int i = from; i < message_log[p].size(); i++) begin
      message = message_log[p][i];
      if (int'(message.kind) == KIND_ISOLATION)
        for (int w = 0; w < 4; w++)
          if (int'(message.key[17:12]) == egress[w])
            queue[w] = int'(message.queue);
    end
    wait_cycles(200);
    for (int w = 0; w < 4; w++)
      if (queue[w] < 0 || !upstream_valid[p][queue[w]] || !upstream_xoff[p][queue[w]])
        fail($sformatf("port %0d: upstream does not see queue %0d in Xoff with 24 flits held", p, queue[w]));

    // the queues toward outputs 0 and 1 drain and stay idle
    set_downstream(0, 0, 16, 1);
    set_downstream(1, 0, 16, 1);
    wait_delivered(way_packets[2], 400, $sformatf("port %0d: queue toward output 0", p));
    wait_delivered(way_packets[3], 400, $sformatf("port %0d: queue toward output 1", p));
    wait_cycles(60);
    first = way_packets[0];
    second = way_packets[1];

    // XON WITHDRAWN BEHIND THE OTHER QUEUE'S XON
    from = message_log[p].size();
    message_ready_per_mille = 0;
    set_downstream(3, 0, 16, 1);
    wait_delivered(first, 400, $sformatf("port %0d: first queue", p));
    wait_cycles(20);
    message = rx_msg[p];
    if (rx_msg_valid[p] !== 1'b1 || int'(message.kind) != KIND_XON || int'(message.queue) != queue[0])
      fail($sformatf("port %0d: no Xon offered for queue %0d after it drained", p, queue[0]));
    set_downstream(2, 0, 16, 1);
    wait_delivered(second, 400, $sformatf("port %0d: second queue", p));
    wait_cycles(20);
    set_downstream(2, 0, 16, 0);
    use_credits(p, 0, 34);
    second.delete();
    for (int k = 0; k < 6; k++)
      second.push_back(send_routed(p, 0, 4, egress[1], 12, 0));
    wait_cycles(100);
    message_ready_per_mille = 1000;
    wait_cycles(60);
    if (count_messages(p, KIND_XON, from) != 1 || count_messages(p, KIND_XOFF, from) != 0)
      fail($sformatf("port %0d: %0d Xon and %0d Xoff messages, only the first queue's Xon expected", p,
                     count_messages(p, KIND_XON, from), count_messages(p, KIND_XOFF, from)));
    if (queue[0] >= 0 && (!upstream_valid[p][queue[0]] || upstream_xoff[p][queue[0]]))
      fail($sformatf("port %0d: upstream does not see queue %0d out of Xoff after it drained", p, queue[0]));
    if (queue[1] >= 0 && (!upstream_valid[p][queue[1]] || !upstream_xoff[p][queue[1]]))
      fail($sformatf("port %0d: upstream does not see queue %0d in Xoff after it filled again", p, queue[1]));

    // RELEASE OF ALL FOUR
    from = message_log[p].size();
    reg_write_value(port_register(p, 5), 64);
    set_downstream(2, 0, 16, 1);
    set_downstream(3, 0, 16, 1);
    wait_delivered(second, 400, $sformatf("port %0d: second queue filled again", p));
    wait_cycles(200);
    if (count_messages(p, KIND_XON, from) != 1 || count_messages(p, KIND_RELEASE, from) != 4)
      fail($sformatf("port %0d: %0d Xon and %0d release messages after every queue drained", p,
                     count_messages(p, KIND_XON, from), count_messages(p, KIND_RELEASE, from)));
  endtask

  task automatic test_port_messages();
    watchdog_cycles = 60000;
    for (int o = 0; o < 4; o++)
      set_downstream(o, 0, 16, 1);
    power_up();
    honour_xoff = 0;
    for (int p = 0; p < 4; p++) begin
      renewed_record(p);
      shorter_key_marker(p);
      held_isolations(p, 0);
      held_isolations(p, 1);
    end
    drain();
    check_counters();
  endtask

  // Both resets asserted and the bench cleared, before every test but the first.
  // NOTIFICATIONS ON VC0 AND VC1
  task automatic test_notify_low_vc();
    qm_packet group[$];
    qm_packet later[$];
    logic [63:0] message;
    longint when;
    int from;
    watchdog_cycles = 40000;
    set_downstream(1, 0, 16, 0);
    set_downstream(1, 1, 16, 0);
    power_up();
    reg_write_value(port_register(0, 0), 32'h1);
    reg_write_value(port_register(0, 2), 24);
    reg_write_value(central_register(0), 32'h1);
    use_credits(0, 0, 18);
    use_credits(0, 1, 18);
    from = message_log[0].size();
    for (int k = 0; k < 25; k++)
      group.push_back(send_routed(0, 0, 4, 17, 1, 1));
    wait_cycles(300);
    reg_check(central_register('h11), 1, "NOTIFICATIONS after egress port 17 became a root on vc 0");
    reg_check(port_register(0, 'h14), 1, "ALLOCATIONS of port 0 after the notification on vc 0");
    for (int k = 0; k < 20; k++)
      later.push_back(send_routed(0, 1, 4, 17, 1, 1));
    for (int k = 0; k < 14; k++)
      group.push_back(send_routed(0, 0, 4, 17, 1, 1));
    for (int v = 0; v <= 1; v++) begin
      wait_message(0, KIND_ISOLATION, from, 600, message, when, v);
      if (when < 0)
        fail($sformatf("port 0: no isolation message for the queue notified on vc %0d", v));
      else
        check_message(message, KIND_ISOLATION, 1, make_key(17, 0, 0), v, "port 0 isolation");
    end
    if (count_messages(0, KIND_ISOLATION, from) != 2)
      fail("port 0: isolation messages other than one per VC of the root");
    reg_check(port_register(0, 'h14), 2, "ALLOCATIONS of port 0, one queue per VC of the root");
    set_downstream(1, 0, 16, 1);
    set_downstream(1, 1, 16, 1);
    drain();
    expect_release(0, from, 256, group, make_key(17, 0, 0), 1, 0, "port 0 release on vc 0");
    expect_release(0, from, 256, later, make_key(17, 0, 0), 1, 1, "port 0 release on vc 1");
    check_counters();
  endtask

  // CORE RESET WITH EVERY QUEUE BACKLOGGED
  // Fill the standard queues of port 0 in both banks, reset the core, and then write every queue again,
  // VC0 last, so that a queue that kept its old state starts from a slot that another queue took.
  task automatic test_reset_backlog();
    qm_packet fresh[$];
    logic [31:0] value;
    watchdog_cycles = 40000;
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 0);
    power_up();
    reg_write_value(port_register(0, 0), 32'h2);
    reg_write_value(central_register(0), 32'h0);
    for (int round = 0; round < 6; round++)
      for (int v = 0; v < 4; v++)
        void'(send_packet(0, v, 16, 16 + v));
    wait_cycles(600);
    reg_read(port_register(0, 'h17), value);
    if (value < 32'd300)
      fail($sformatf("port 0: OCCUPANCY %0d before the core reset, expected a backlog on every VC", value));

    core_reset_assert();
    wait_cycles(12);
    clear_streams();
    for (int s = 0; s < 8; s++)
      stream_fifo[0][s].delete();
    for (int v = 0; v < 4; v++)
      set_downstream(1, v, 16, 1);
    wait_cycles(30);
    core_reset_release();
    wait_links_up();
    wait_cycles(50);

    for (int round = 0; round < 4; round++)
      for (int v = 3; v >= 0; v--)
        for (int o = 1; o < 3; o++)
          fresh.push_back(send_packet(0, v, 1 + 5 * round, 16 * o + v));
    wait_delivered(fresh, 2000, "port 0: packets on every VC after a core reset with a backlog");
    drain();
    check_counters();
  endtask

  // QUEUE COUNTS ACROSS A CORE RESET
  // Every port holds a backlog on each VC toward output 1, which returns no credit, when the core is reset
  // with flits still arriving. After the reset each standard queue must count from zero, so 12 held flits
  // stay below an INPUT_THRESHOLD of 16 and 20 pass it.
  task automatic test_reset_counts();
    qm_packet held[$];
    logic [31:0] value;
    watchdog_cycles = 20000;
    hold_output(1, 1);
    power_up();
    reg_write_value(central_register(0), 32'h0);
    for (int round = 0; round < 5; round++)
      for (int p = 0; p < 4; p++)
        for (int v = 0; v < 4; v++)
          void'(send_packet(p, v, 16, 16 + v));
    wait_cycles(150);
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, 'h17), value);
      if (value < 32'd150)
        fail($sformatf("port %0d: OCCUPANCY %0d before the core reset, expected a backlog on every VC", p, value));
    end

    core_reset_assert();
    wait_cycles(12);
    clear_streams();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++)
        stream_fifo[p][s].delete();
    wait_cycles(30);
    core_reset_release();
    wait_links_up();
    wait_cycles(50);

    // BELOW THE THRESHOLD
    reg_write_value(central_register(0), 32'h0);
    for (int p = 0; p < 4; p++)
      reg_write_value(port_register(p, 1), 16);
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 4; v++)
        for (int k = 0; k < 3; k++)
          held.push_back(send_packet(p, v, 4, 16 + v));
    wait_cycles(4 * TURN_LIMIT);
    for (int p = 0; p < 4; p++)
      reg_check(port_register(p, 'h14), 0,
                $sformatf("ALLOCATIONS of port %0d with 12 flits per VC after the core reset", p));

    // ABOVE THE THRESHOLD
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++)
        held.push_back(send_packet(p, 0, 4, 16));
    wait_cycles(4 * TURN_LIMIT);
    for (int p = 0; p < 4; p++)
      reg_check(port_register(p, 'h14), 1,
                $sformatf("ALLOCATIONS of port %0d with 20 flits on vc 0 after the core reset", p));

    hold_output(1, 0);
    wait_delivered(held, 2000, "packets held toward output 1 after the core reset");
    drain();
    check_counters();
  endtask

  // DROPS ACROSS A CORE RESET
  // Every link sends body flits of no open packet, one in nearly every cycle, each port on its own VC,
  // so that every port drops flits up to the cycle in which the core reset reaches it. After the reset
  // DROPPED_BODY must read 0 in every port: no drop made before the reset is counted after it. Then
  // three more such flits per port must each be counted once.
  task automatic test_reset_drops();
    qm_packet orphan[4];
    int start[4];
    watchdog_cycles = 20000;
    power_up();
    for (int p = 0; p < 4; p++) begin
      orphan[p] = make_packet(p, p, 16, 20 + p);
      for (int k = 0; k < 2000; k++)
        raw_flit(p, orphan[p], 1 + k % 14, 1'b0, 1'b0, 0);
    end
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      start[p] = link_flits[p];
    wait_cycles(100);
    for (int p = 0; p < 4; p++)
      if (link_flits[p] - start[p] < 95)
        fail($sformatf("receive link %0d: %0d flits in 100 cycles before the core reset, expected one in nearly every cycle",
                       p, link_flits[p] - start[p]));

    core_reset_assert();
    wait_cycles(12);
    for (int p = 0; p < 4; p++)
      raw_fifo[p].delete();
    wait_cycles(30);
    core_reset_release();
    wait_links_up();
    wait_cycles(50);
    for (int p = 0; p < 4; p++)
      reg_check(port_register(p, 'h12), 0, $sformatf("DROPPED_BODY of port %0d after a core reset amid drops", p));

    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        raw_flit(p, orphan[p], 2 + k, 1'b0, 1'b0, 2);
    drain();
    for (int p = 0; p < 4; p++)
      reg_check(port_register(p, 'h12), 3, $sformatf("DROPPED_BODY of port %0d after three more dropped flits", p));
    check_counters();
  endtask

  // HAND-OVER WHILE A TAIL IS ON THE LINK
  // Port 0 holds back the tail of each packet toward output 1 by 30 to 80 cycles while the other links
  // keep that output busy, so its packets are granted before they are whole. The first phase uses the
  // standard queue of VC0, and the second the queue in the third way of the second set, which three
  // downstream messages fill in order.
  task automatic test_open_tail();
    qm_packet packet;
    int egress[3] = '{17, 17, 19};
    int vc[3] = '{0, 2, 0};
    watchdog_cycles = 40000;
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 16'hffff);
    for (int i = 0; i < 3; i++)
      downstream_message(1, KIND_ISOLATION, 0, i + 1, 1, make_key(9, 0, 0), egress[i], vc[i]);
    wait_cycles(20);
    reg_check(port_register(0, 'h14), 3, "ALLOCATIONS after three messages for the second set");
    for (int p = 1; p < 4; p++)
      for (int s = 0; s < 2; s++) begin
        stream_rate[p][s] = 120;
        stream_output[p][s] = 1;
        stream_vc_mask[p][s] = 4'h3;
        stream_min_length[p][s] = 2;
        stream_max_length[p][s] = 6;
      end
    wait_cycles(200);

    for (int phase = 0; phase < 2; phase++)
      for (int round = 0; round < 24; round++) begin
        if (phase == 0)
          packet = make_packet(0, 0, 2 + round % 6, 16 + round % 16);
        else
          packet = make_routed(0, 0, 2 + round % 6, 19, 9, 0);
        for (int k = 0; k < packet.length; k++)
          raw_flit(0, packet, k, k == 0, k == packet.length - 1,
                   k == packet.length - 1 ? 30 + 10 * (round % 6) : 0);
        raw_flit(0, make_packet(0, 1, 1, 32), 0, 1'b1, 1'b1, 12);
      end
    wait_cycles(4000);
    drain();
    check_counters();
  endtask

  // OPEN PACKETS IN THE FIRST SET
  // Four downstream messages fill the first set of port 0 one at a time, so the queues of VC3 and VC0
  // take its second and fourth ways. The messages arrive on three outputs and would be taken in any
  // order if sent together. A packet open into either must hold its queue past RELEASE_TIME. The
  // port reads one packet at a time, so the second head leaves only after the first tail and its
  // remaining flits are held back until well after that.
  task automatic test_open_queues();
    qm_packet first;
    qm_packet second;
    qm_packet group[$];
    logic [31:0] value;
    int egress[4] = '{6, 23, 6, 40};
    int vc[4] = '{0, 3, 2, 0};
    watchdog_cycles = 20000;
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 60);
    for (int i = 0; i < 4; i++) begin
      downstream_message(egress[i] / 16, KIND_ISOLATION, 0, i + 1, 1, make_key(9, 0, 0), egress[i], vc[i]);
      wait_cycles(8);
    end
    first = make_routed(0, vc[1], 3, egress[1], 9, 0);
    second = make_routed(0, vc[3], 3, egress[3], 9, 0);
    raw_flit(0, first, 0, 1'b1, 1'b0, 0);
    raw_flit(0, second, 0, 1'b1, 1'b0, 0);
    raw_flit(0, first, 1, 1'b0, 1'b0, 150);
    raw_flit(0, first, 2, 1'b0, 1'b1, 150);
    raw_flit(0, second, 1, 1'b0, 1'b0, 300);
    raw_flit(0, second, 2, 1'b0, 1'b1, 0);
    group.push_back(first);
    group.push_back(second);
    reg_check(port_register(0, 'h14), 4, "ALLOCATIONS after four messages for the first set");

    while (first.delivered == 0)
      wait_cycles(1);
    wait_cycles(100);
    reg_read(port_register(0, 'h16), value);
    if (population(value) != 2)
      fail($sformatf("port 0: ACTIVE_QUEUES %h with a packet open on vc 3 past RELEASE_TIME", value));
    reg_check(port_register(0, 'h15), 2, "RELEASES while a packet is open on vc 3");

    while (second.delivered == 0)
      wait_cycles(1);
    wait_cycles(100);
    reg_read(port_register(0, 'h16), value);
    if (population(value) != 1)
      fail($sformatf("port 0: ACTIVE_QUEUES %h with a packet open on vc 0 past RELEASE_TIME", value));
    reg_check(port_register(0, 'h15), 3, "RELEASES while a packet is open on vc 0");

    wait_delivered(group, 600, "open packets of the first set");
    wait_cycles(150);
    reg_check(port_register(0, 'h15), 4, "RELEASES after the open packets closed");
    drain();
    check_counters();
  endtask

  // TURNS AMONG ISOLATION QUEUES
  // Two queues of port 0 toward output 2 fill while its credits are held. Once credits return, the
  // queues must take turns, so no three packets of one queue may leave in a row while the other
  // still holds one.
  task automatic test_iso_turns();
    qm_packet first[$];
    qm_packet second[$];
    longint first_last;
    longint second_last;
    longint window_end;
    int run;
    int longest;
    int last_group;
    watchdog_cycles = 20000;
    set_downstream(2, 0, 16, 0);
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 4000);
    use_credits(0, 0, 40);
    downstream_message(2, KIND_ISOLATION, 0, 1, 1, make_key(9, 0, 0), 32, 0);
    downstream_message(2, KIND_ISOLATION, 0, 2, 1, make_key(9, 0, 0), 34, 0);
    wait_cycles(20);
    reg_check(port_register(0, 'h14), 2, "ALLOCATIONS for two keys toward output 2");
    for (int k = 0; k < 8; k++) begin
      first.push_back(send_routed(0, 0, 4, 32, 9, 0));
      second.push_back(send_routed(0, 0, 4, 34, 9, 0));
    end
    wait_cycles(300);
    set_downstream(2, 0, 16, 1);
    drain();

    // departures in order, up to the last packet of the queue that empties first
    first_last = 0;
    second_last = 0;
    foreach (first[i])
      if (first[i].head_out_cycle > first_last)
        first_last = first[i].head_out_cycle;
    foreach (second[i])
      if (second[i].head_out_cycle > second_last)
        second_last = second[i].head_out_cycle;
    window_end = first_last < second_last ? first_last : second_last;
    run = 0;
    longest = 0;
    last_group = -1;
    for (longint c = 0; c <= window_end; c++)
      for (int g = 0; g < 2; g++)
        foreach (first[i])
          if ((g == 0 ? first[i].head_out_cycle : second[i].head_out_cycle) == c) begin
            run = (g == last_group) ? run + 1 : 1;
            last_group = g;
            if (run > longest)
              longest = run;
          end
    if (longest > 2)
      fail($sformatf("port 0: %0d packets of one isolation queue toward output 2 left in a row while the other waited",
                     longest));
    check_counters();
  endtask

  // QUEUE TURNS
  // Link p sends short packets on every VC whose outputs alternate between output busy and output idle.
  // Long packets from the other three links keep the grant toward busy waiting, while idle has credits.
  // A queue must not request its next packet toward idle before the grant of the one toward busy,
  // because the port reads its packets in queue order.
  task automatic turning_round(int p, int busy, int idle, ref qm_packet group[$]);
    int slot;
    slot = 0;
    for (int l = 0; l < 4; l++)
      if (l != p) begin
        for (int v = 0; v < 4; v++)
          group.push_back(send_routed(l, v, 16, 16 * busy + 4 * slot + v, 0, 0));
        slot++;
      end
    wait_cycles(24);
    for (int pair = 0; pair < 3; pair++)
      for (int v = 0; v < 4; v++) begin
        group.push_back(send_routed(p, v, random_range(1, 4), 16 * busy + 12 + v, 0, 0));
        group.push_back(send_routed(p, v, random_range(1, 4), 16 * idle + 12 + v, 0, 0));
      end
  endtask

  task automatic test_queue_turns();
    int turn[3] = '{2, 1, 3};
    int vc[8];
    int egress[8];
    qm_packet group[$];
    qm_packet packet;
    watchdog_cycles = 30000;
    for (int i = 0; i < 8; i++) begin
      vc[i] = i % 4 == 1 ? 2 : (i % 4 == 3 ? 3 : 1);
      egress[i] = 16 * (i % 4) + 4 + 2 * (i / 4) + (i / 4 + vc[i]) % 2;
    end
    power_up();

    // STANDARD QUEUES
    foreach (turn[t])
      for (int p = 0; p < 4; p++) begin
        group.delete();
        turning_round(p, (p + t + 1) % 4, ((p + t + 1) % 4) ^ turn[t], group);
        wait_delivered(group, 1500, $sformatf("port %0d: packets turning between outputs %0d and %0d", p,
                                              (p + t + 1) % 4, ((p + t + 1) % 4) ^ turn[t]));
      end

    // ISOLATION QUEUES
    // Every port takes eight queues from downstream messages sent one at a time, so that the ways of a
    // set follow the message order. Ports 2 and 3 take the keys in another order, so that each queue
    // number serves output 0 or 1 in one pair of ports and output 2 or 3 in the other. An isolation
    // queue has a single egress port and never turns. Its packets arrive with long gaps and are granted
    // before their tails are written. The ports start three cycles apart, the first one changing from
    // round to round, and the later ones wait for the output while the first packet is partial.
    reg_write_value(central_register(0), 32'h0);
    for (int p = 0; p < 4; p++)
      reg_write_value(port_register(p, 5), 32'hffff);
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        int i;
        i = 4 * (k / 4) + (k + (p < 2 ? 0 : 2)) % 4;
        downstream_message(egress[i] / 16, KIND_ISOLATION, p, 1 + i, 1, make_key(20 + i, 0, 0), egress[i], vc[i]);
      end
      wait_messages_taken(100, "isolation messages for every port");
      wait_cycles(10);
    end
    for (int p = 0; p < 4; p++) begin
      reg_check(port_register(p, 'h14), 8, $sformatf("ALLOCATIONS of port %0d", p));
      reg_check(port_register(p, 'h16), 32'hff, $sformatf("ACTIVE_QUEUES of port %0d", p));
    end
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 8; i++) begin
        group.delete();
        for (int n = 0; n < 4; n++) begin
          packet = send_routed((i + 2 * round + n) % 4, vc[i], random_range(2, 3), egress[i], 20 + i, 0);
          packet.flit_gap = random_range(8, 20);
          group.push_back(packet);
          wait_cycles(3);
        end
        wait_delivered(group, 400, $sformatf("gapped packets of key %0d from every port", i));
      end
    drain();
    check_counters();
  endtask

  // GAPPED TURNS
  // Every link sends three rounds of 2- to 6-flit packets, one for each of eight keys, with 3 to 8 idle
  // cycles after every flit. Keys i and i + 4 lead to output i % 4, so each output is offered gapped
  // packets by all four ports at once and is granted to packets whose tails have not arrived.
  // The packets pass through standard queues first and then through one isolation queue per key.
  task automatic gapped_burst(int vc[8], int egress[8], string what);
    qm_packet group[$];
    qm_packet packet;
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 8; i++) begin
          packet = send_routed(p, vc[i], random_range(2, 6), egress[i], 20 + i, 0);
          packet.flit_gap = random_range(3, 8);
          group.push_back(packet);
        end
    wait_delivered(group, 3000, what);
  endtask

  task automatic test_gapped_turns();
    int vc[8];
    int egress[8];
    watchdog_cycles = 30000;
    for (int i = 0; i < 8; i++) begin
      vc[i] = i % 4 == 1 ? 2 : (i % 4 == 3 ? 3 : 1);
      egress[i] = 16 * (i % 4) + 4 + 2 * (i / 4) + (i / 4 + vc[i]) % 2;
    end
    power_up();

    // Detection at the outputs is turned off and the release time set to its maximum, so that isolation
    // queues are allocated only by the messages below and stay allocated for the whole burst.
    reg_write_value(central_register(0), 32'h0);
    for (int p = 0; p < 4; p++)
      reg_write_value(port_register(p, 5), 32'hffff);

    // STANDARD QUEUES
    gapped_burst(vc, egress, "gapped packets through the standard queues");

    // ISOLATION QUEUES
    // The messages go out one key at a time so that the ways of a set follow the key order. Ports 2 and 3
    // take the keys in another order, so each queue number leads to different outputs in the two pairs.
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        int i;
        i = 4 * (k / 4) + (k + (p < 2 ? 0 : 2)) % 4;
        downstream_message(egress[i] / 16, KIND_ISOLATION, p, 1 + i, 1, make_key(20 + i, 0, 0), egress[i], vc[i]);
      end
      wait_messages_taken(100, "isolation messages for every port");
      wait_cycles(10);
    end
    for (int p = 0; p < 4; p++) begin
      reg_check(port_register(p, 'h14), 8, $sformatf("ALLOCATIONS of port %0d", p));
      reg_check(port_register(p, 'h16), 32'hff, $sformatf("ACTIVE_QUEUES of port %0d", p));
    end
    gapped_burst(vc, egress, "gapped packets through the isolation queues");
    drain();
    check_counters();
  endtask

  // MARKER OF A VC3 QUEUE IN THE LAST WAY
  // Four downstream messages fill the second set of port 0 one at a time, the last on VC3 while VC3's
  // standard queue holds packets, so the new queue must wait for exactly those packets.
  task automatic test_marker_vc3();
    qm_packet group[$];
    qm_packet later[$];
    int egress[4] = '{17, 17, 19, 36};
    int vc[4] = '{0, 2, 0, 3};
    watchdog_cycles = 20000;
    set_downstream(1, 3, 16, 0);
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 4000);
    use_credits(0, 3, 20);
    for (int k = 0; k < 3; k++)
      group.push_back(send_routed(0, 3, 4, 20, 0, 0));
    wait_cycles(100);
    for (int i = 0; i < 4; i++) begin
      downstream_message(egress[i] / 16, KIND_ISOLATION, 0, i + 1, 1, make_key(44, 0, 0), egress[i], vc[i]);
      wait_cycles(8);
    end
    wait_cycles(30);
    for (int k = 0; k < 2; k++)
      later.push_back(send_routed(0, 3, 4, 36, 44, 1));
    wait_cycles(300);
    reg_check(port_register(0, 'h14), 4, "ALLOCATIONS after four messages for the second set");
    expect_held(later, "port 0: packets of a VC3 queue behind its marker");
    set_downstream(1, 3, 16, 1);
    foreach (later[i])
      group.push_back(later[i]);
    wait_delivered(group, 1000, "port 0: VC3 packets after the standard queue drained");
    drain();
    check_counters();
  endtask

  // MARKER ON A PACKET FOR ANOTHER OUTPUT
  // VC0's standard queue passes INPUT_THRESHOLD with a packet for output 1, whose credits are held. The
  // new queue of egress port 5 must wait for that packet's request after output 0 has drained.
  task automatic test_marker_other_output();
    qm_packet group[$];
    qm_packet other[$];
    qm_packet later[$];
    watchdog_cycles = 20000;
    review_start(0, 4'b0011, 1'b1, -1);
    reg_write_value(central_register(0), 32'h0);
    for (int k = 0; k < 64; k++)
      group.push_back(send_routed(0, 0, 1, 5, 0, 0));
    other.push_back(send_routed(0, 0, 1, 19, 0, 0));
    wait_sent(other, 400, "64 packets toward egress port 5 and one toward egress port 19");
    wait_cycles(100);
    reg_check(port_register(0, 'h14), 1, "ALLOCATIONS after VC0 passed INPUT_THRESHOLD");
    for (int k = 0; k < 16; k++)
      later.push_back(send_routed(0, 0, 1, 5, 0, 0));
    wait_sent(later, 400, "16 packets toward egress port 5 after the allocation");
    hold_output(0, 0);
    wait_delivered(group, 1000, "port 0: standard queue packets for output 0");
    wait_cycles(200);
    expect_held(later, "port 0: packets of a new queue behind a marked packet for output 1");
    hold_output(1, 0);
    wait_delivered(other, 1000, "port 0: the marked packet for output 1");
    wait_delivered(later, 1000, "port 0: packets of the new queue after its last marked packet");
    drain();
    check_counters();
  endtask

  // RECORDS AND VCS OF EVERY WAY
  // Downstream messages fill both sets of each port way by way, with queues on VC1, VC2, VC1 and VC3.
  // Each record is removed by a downstream release and made anew under another queue number. An Xoff
  // of the old number must leave every queue alone and one of the new number must hold it, so a queue
  // that kept the old number or lost its VC lets its packets through.
  task automatic test_way_records();
    int vc[8];
    int egress[8];
    qm_packet passing[$];
    qm_packet held[$];
    logic [31:0] allocations;
    watchdog_cycles = 20000;
    for (int i = 0; i < 8; i++) begin
      vc[i] = i % 4 == 1 ? 2 : (i % 4 == 3 ? 3 : 1);
      egress[i] = 16 * (i % 4) + 4 + 2 * (i / 4) + (i / 4 + vc[i]) % 2;
    end
    power_up();
    reg_write_value(central_register(0), 32'h0);
    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d: records renewed in all eight ways", p));
      reg_write_value(port_register(p, 5), 32'hffff);
      reg_read(port_register(p, 'h14), allocations);
      for (int i = 0; i < 8; i++) begin
        downstream_message(egress[i] / 16, KIND_ISOLATION, p, 1 + i, 1, make_key(20 + i, 0, 0), egress[i], vc[i]);
        wait_cycles(10);
        if (i % 4 == 3)
          reg_check(port_register(p, 'h16), i == 3 ? 32'h0f : 32'hff,
                    $sformatf("ACTIVE_QUEUES of port %0d after four messages for set %0d", p, i / 4));
      end

      // RELEASED AND RENEWED
      for (int i = 0; i < 8; i++)
        downstream_message(egress[i] / 16, KIND_RELEASE, p, 1 + i, 1, make_key(20 + i, 0, 0), egress[i], vc[i]);
      wait_messages_taken(400, $sformatf("port %0d: downstream releases", p));
      wait_cycles(20);
      for (int i = 0; i < 8; i++)
        downstream_message(egress[i] / 16, KIND_ISOLATION, p, 17 + i, 1, make_key(20 + i, 0, 0), egress[i], vc[i]);
      wait_messages_taken(400, $sformatf("port %0d: isolation messages for present keys", p));
      wait_cycles(20);
      reg_check(port_register(p, 'h14), allocations + 8,
                $sformatf("ALLOCATIONS of port %0d after the records were renewed", p));

      // XOFF OF THE OLD NUMBERS
      passing.delete();
      for (int i = 0; i < 8; i++)
        downstream_message(egress[i] / 16, KIND_XOFF, p, 1 + i, 0, 0, egress[i]);
      wait_messages_taken(400, $sformatf("port %0d: Xoff of the released records", p));
      wait_cycles(20);
      for (int i = 0; i < 8; i++)
        passing.push_back(send_routed(p, vc[i], 4, egress[i], 20 + i, 50));
      wait_delivered(passing, 400, $sformatf("port %0d: Xoff naming released records", p));

      // XOFF OF THE NEW NUMBERS
      held.delete();
      for (int i = 0; i < 8; i++)
        downstream_message(egress[i] / 16, KIND_XOFF, p, 17 + i, 0, 0, egress[i]);
      wait_messages_taken(400, $sformatf("port %0d: Xoff of the renewed records", p));
      wait_cycles(20);
      for (int i = 0; i < 8; i++)
        held.push_back(send_routed(p, vc[i], 4, egress[i], 20 + i, 51));
      wait_cycles(200);
      expect_held(held, $sformatf("port %0d: queues in Xoff by their renewed records", p));
      for (int i = 0; i < 8; i++)
        downstream_message(egress[i] / 16, KIND_XON, p, 17 + i, 0, 0, egress[i]);
      wait_delivered(held, 600, $sformatf("port %0d: queues after the Xon of their renewed records", p));
    end
    drain();
    check_counters();
  endtask

  // PEER MARKERS IN THE FIRST SET
  // A queue of a three-hop key waits for the packets of its two-hop prefix that a queue of the same set
  // and VC held at its allocation. The prefix queue is held by an Xoff from downstream. Idle queues of
  // other keys first take the ways in idle_ways, so that the longer key gets long_way.
  task automatic peer_marker_case(int p, int vc, int egress, int hop, int short_way, int long_way,
                                  logic [3:0] idle_ways);
    qm_packet group[$];
    logic [31:0] active;
    note($sformatf("port %0d: prefix queue in way %0d, longer key in way %0d", p, short_way, long_way));
    downstream_message(egress / 16, KIND_ISOLATION, p, 9, 1, make_key(hop, 0, 0), egress, vc);
    wait_cycles(30);
    downstream_message(egress / 16, KIND_XOFF, p, 9, 0, 0, egress);
    wait_cycles(20);
    for (int k = 0; k < 2; k++)
      group.push_back(send_routed(p, vc, 4, egress, hop, 52));
    wait_cycles(40);
    for (int w = 0; w < 4; w++)
      if (idle_ways[w]) begin
        downstream_message(egress / 16, KIND_ISOLATION, p, 11 + w, 1, make_key(hop + 1 + w, 0, 0),
                           egress + 2 + 2 * w, vc);
        wait_cycles(10);
      end
    downstream_message(egress / 16, KIND_ISOLATION, p, 10, 2, make_key(hop, 52, 0), egress, vc);
    wait_cycles(30);
    active = 32'(idle_ways) | (32'h1 << short_way) | (32'h1 << long_way);
    reg_check(port_register(p, 'h16), active,
              $sformatf("ACTIVE_QUEUES of port %0d with the longer key in way %0d", p, long_way));
    for (int k = 0; k < 2; k++)
      group.push_back(send_routed(p, vc, 4, egress, hop, 52));
    wait_cycles(300);
    expect_held(group, $sformatf("port %0d: longer key in way %0d behind its prefix in way %0d", p, long_way,
                                 short_way));
    downstream_message(egress / 16, KIND_XON, p, 9, 0, 0, egress);
    wait_delivered(group, 1000, $sformatf("port %0d after the Xon of the prefix queue", p));
  endtask

  // Two arrangements that port_messages does not reach: the prefix in the first way and the longer key
  // in the third (VC1), and the prefix in the second way and the longer key in the first (VC0).
  task automatic test_peer_ways();
    watchdog_cycles = 20000;
    power_up();
    reg_write_value(central_register(0), 32'h0);
    for (int p = 0; p < 4; p++) begin
      reg_write_value(port_register(p, 5), 32'hffff);
      peer_marker_case(p, 1, 37, 44, 0, 2, 4'b0000);

      // the idle queues leave before the second arrangement
      reg_write_value(port_register(p, 5), 16);
      wait_cycles(100);
      reg_check(port_register(p, 'h16), 0, $sformatf("ACTIVE_QUEUES of port %0d after the releases", p));
      reg_write_value(port_register(p, 5), 32'hffff);
      peer_marker_case(p, 0, 38, 45, 1, 0, 4'b1100);
    end
    drain();
    check_counters();
  endtask

  // TURNS OF ONE-FLIT ISOLATION QUEUES
  // As iso_turns, with one-flit packets and the whole downstream buffer, so that both queues can
  // request in every cycle once credits return and the order of departures is the order of the
  // round-robin choice. VC0 queues toward output 2 take the ways of a set from the second on, and
  // the rounds pair the second and third ways of the first set, its third and fourth, and the
  // third and fourth of the second set.
  task automatic test_iso_rotation();
    int keys[3][3] = '{'{32, 34, -1}, '{32, 34, 36}, '{33, 35, 37}};
    int pair[3][2] = '{'{32, 34}, '{34, 36}, '{35, 37}};
    qm_packet first[$];
    qm_packet second[$];
    int order[$];
    int run;
    int longest;
    int left[2];
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        restart_bench();
      first.delete();
      second.delete();
      order.delete();
      watchdog_cycles = 20000;
      hold_output(2, 1);
      power_up();
      reg_write_value(central_register(0), 32'h0);
      reg_write_value(port_register(0, 5), 4000);
      for (int i = 0; i < 3; i++)
        if (keys[round][i] >= 0) begin
          downstream_message(2, KIND_ISOLATION, 0, i + 1, 1, make_key(9, 0, 0), keys[round][i], 0);
          wait_cycles(8);
        end
      wait_cycles(20);
      for (int k = 0; k < 16; k++) begin
        first.push_back(send_routed(0, 0, 1, pair[round][0], 9, 0));
        second.push_back(send_routed(0, 0, 1, pair[round][1], 9, 0));
      end
      wait_cycles(200);
      hold_output(2, 0);
      wait_delivered(first, 1000, "port 0: first isolation queue toward output 2");
      wait_delivered(second, 1000, "port 0: second isolation queue toward output 2");

      // departures in cycle order, while both queues hold packets
      for (longint c = 0; c <= cycle; c++) begin
        foreach (first[i])
          if (first[i].head_out_cycle == c)
            order.push_back(0);
        foreach (second[i])
          if (second[i].head_out_cycle == c)
            order.push_back(1);
      end
      left = '{16, 16};
      run = 0;
      longest = 0;
      foreach (order[i]) begin
        if (left[0] == 0 || left[1] == 0)
          break;
        run = (i > 0 && order[i] == order[i - 1]) ? run + 1 : 1;
        if (run > longest)
          longest = run;
        left[order[i]]--;
      end
      note($sformatf("round %0d: longest run of one isolation queue toward output 2 is %0d packets", round,
                     longest));
      if (longest > 2)
        fail($sformatf("round %0d: %0d one-flit packets of one isolation queue left in a row while the other waited",
                       round, longest));
      drain();
    end
    check_counters();
  endtask

  // OPEN PACKETS IN THE SECOND AND FOURTH WAYS
  // As open_queues, with two VC1 queues allocated first, so that the VC3 queue takes the second way
  // of the first set and the VC0 queue its fourth way.
  task automatic test_open_ways();
    qm_packet first;
    qm_packet second;
    qm_packet group[$];
    logic [31:0] value;
    int egress[4] = '{7, 23, 39, 40};
    int vc[4] = '{1, 3, 1, 0};
    watchdog_cycles = 20000;
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 60);
    for (int i = 0; i < 4; i++) begin
      downstream_message(egress[i] / 16, KIND_ISOLATION, 0, i + 1, 1, make_key(9, 0, 0), egress[i], vc[i]);
      wait_cycles(8);
    end
    first = make_routed(0, vc[1], 3, egress[1], 9, 0);
    second = make_routed(0, vc[3], 3, egress[3], 9, 0);
    raw_flit(0, first, 0, 1'b1, 1'b0, 0);
    raw_flit(0, second, 0, 1'b1, 1'b0, 0);
    raw_flit(0, first, 1, 1'b0, 1'b0, 150);
    raw_flit(0, first, 2, 1'b0, 1'b1, 150);
    raw_flit(0, second, 1, 1'b0, 1'b0, 300);
    raw_flit(0, second, 2, 1'b0, 1'b1, 0);
    group.push_back(first);
    group.push_back(second);
    reg_check(port_register(0, 'h14), 4, "ALLOCATIONS after four messages for the first set");

    while (first.delivered == 0)
      wait_cycles(1);
    wait_cycles(100);
    reg_read(port_register(0, 'h16), value);
    if (value != 32'h0a)
      fail($sformatf("port 0: ACTIVE_QUEUES %h with packets open on vc 3 in way 1 and vc 0 in way 3", value));
    reg_check(port_register(0, 'h15), 2, "RELEASES while a packet is open on vc 3");

    while (second.delivered == 0)
      wait_cycles(1);
    wait_cycles(100);
    reg_read(port_register(0, 'h16), value);
    if (value != 32'h08)
      fail($sformatf("port 0: ACTIVE_QUEUES %h with a packet open on vc 0 in way 3", value));
    reg_check(port_register(0, 'h15), 3, "RELEASES while a packet is open on vc 0");

    wait_delivered(group, 600, "open packets of the first set");
    wait_cycles(150);
    reg_check(port_register(0, 'h15), 4, "RELEASES after the open packets closed");
    drain();
    check_counters();
  endtask

  // BACKLOG OF AN ISOLATION QUEUE IN THE FOURTH WAY
  // Three downstream messages fill the first set's second to fourth ways with VC0 queues toward
  // output 2. The fourth way's queue is in the group of walker 3, which nothing else uses, so its
  // backlog of one-flit packets behind a credit pause must leave at one flit per cycle.
  task automatic test_iso_backlog();
    qm_packet group[$];
    real rate;
    longint first;
    int egress[3] = '{32, 34, 36};
    watchdog_cycles = 20000;
    hold_output(2, 1);
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 4000);
    for (int i = 0; i < 3; i++) begin
      downstream_message(2, KIND_ISOLATION, 0, i + 1, 1, make_key(9, 0, 0), egress[i], 0);
      wait_cycles(8);
    end
    wait_cycles(20);
    reg_check(port_register(0, 'h16), 32'h0e, "ACTIVE_QUEUES after three messages for the first set");
    for (int k = 0; k < 48; k++)
      group.push_back(send_routed(0, 0, 1, 36, 9, 0));
    wait_sent(group, 400, "48 packets toward egress port 36");
    wait_cycles(100);
    hold_output(2, 0);
    backlog_rate(2, 48, 1000, rate, first);
    note($sformatf("port 0: backlog of the fourth way's queue left output 2 at %0.2f%%", rate));
    if (rate < 99.9)
      fail($sformatf("port 0: backlog of the fourth way's queue left output 2 at %0.2f%% of one flit per cycle",
                     rate));
    drain();
    check_counters();
  endtask

  // WALKER THAT JOINS A STANDARD QUEUE AT ITS LAST PACKETS
  // The VC0 queue in the third way of port 0's first set is in the group of walker 2 and holds four
  // one-flit packets behind a credit pause, so walker 2 stays with it. Seven one-flit VC2 packets
  // then wait for output 1, whose credits return first, so VC2's standard queue refills from its
  // reads alone. Output 2 is released 3 to 7 cycles later, one more in each round, and walker 2
  // joins the standard queue when its last packet's descriptor lies in the tail register of the
  // oldest bank. The scan must push it at once, so the last packet leaves in the cycle after the
  // one before it, within one more cycle.
  task automatic test_walker_join();
    qm_packet blocked[$];
    qm_packet standard[$];
    longint gap;
    for (int round = 0; round < 5; round++) begin
      if (round > 0)
        restart_bench();
      blocked.delete();
      standard.delete();
      watchdog_cycles = 20000;
      hold_output(1, 1);
      hold_output(2, 1);
      power_up();
      reg_write_value(central_register(0), 32'h0);
      reg_write_value(port_register(0, 5), 4000);
      downstream_message(2, KIND_ISOLATION, 0, 1, 1, make_key(9, 0, 0), 32, 0);
      wait_cycles(8);
      downstream_message(2, KIND_ISOLATION, 0, 2, 1, make_key(9, 0, 0), 34, 0);
      wait_cycles(20);
      reg_check(port_register(0, 'h16), 32'h06, "ACTIVE_QUEUES with the second and third ways of the first set");
      for (int k = 0; k < 4; k++)
        blocked.push_back(send_routed(0, 0, 1, 34, 9, 0));
      wait_sent(blocked, 200, "four packets toward egress port 34");
      wait_cycles(20);
      for (int k = 0; k < 7; k++)
        standard.push_back(send_packet(0, 2, 1, 18));
      wait_sent(standard, 200, "seven vc 2 packets toward egress port 18");
      wait_cycles(50);
      hold_output(1, 0);
      wait_cycles(3 + round);
      hold_output(2, 0);
      wait_delivered(standard, 1000, "port 0: vc 2 packets toward output 1");
      wait_delivered(blocked, 1000, "port 0: packets of the third way's queue");
      gap = standard[6].head_out_cycle - standard[5].head_out_cycle;
      note($sformatf("round %0d: last vc 2 packet left %0d cycles after the one before", round, gap));
      if (gap > 2)
        fail($sformatf("round %0d: last vc 2 packet of port 0 left %0d cycles after the one before", round, gap));
      drain();
    end
    check_counters();
  endtask

  // WALKER HANDED BACK TO ITS STANDARD QUEUE
  // Walker 2 takes the VC0 queue in the third way of port 0's first set when that queue misses its
  // first descriptor, and VC2's standard queue misses one a cycle later, before the walker has
  // scanned a word. The walker must hand itself back at once, so the VC2 backlog leaves output 1 at
  // one flit per cycle while the isolation queue waits behind output 2's credit pause.
  task automatic test_walker_yield();
    qm_packet blocked[$];
    qm_packet standard[$];
    real rate;
    longint first;
    watchdog_cycles = 20000;
    hold_output(1, 1);
    hold_output(2, 1);
    power_up();
    reg_write_value(central_register(0), 32'h0);
    reg_write_value(port_register(0, 5), 4000);
    downstream_message(2, KIND_ISOLATION, 0, 1, 1, make_key(9, 0, 0), 32, 0);
    wait_cycles(8);
    downstream_message(2, KIND_ISOLATION, 0, 2, 1, make_key(9, 0, 0), 34, 0);
    wait_cycles(20);
    reg_check(port_register(0, 'h16), 32'h06, "ACTIVE_QUEUES with the second and third ways of the first set");

    // both descriptor FIFOs full, then the two misses back to back
    for (int k = 0; k < 4; k++)
      standard.push_back(send_packet(0, 2, 1, 18));
    for (int k = 0; k < 3; k++)
      blocked.push_back(send_routed(0, 0, 1, 34, 9, 0));
    for (int k = 0; k < 44; k++)
      standard.push_back(send_packet(0, 2, 1, 18));
    wait_sent(standard, 400, "48 vc 2 packets toward egress port 18");
    wait_sent(blocked, 400, "three packets toward egress port 34");
    wait_cycles(50);

    hold_output(1, 0);
    backlog_rate(1, 48, 1000, rate, first);
    note($sformatf("port 0: vc 2 backlog left output 1 at %0.2f%% with walker 2's isolation queue held", rate));
    if (rate < 99.9)
      fail($sformatf("port 0: vc 2 backlog left output 1 at %0.2f%% of one flit per cycle beside a held isolation queue",
                     rate));
    hold_output(2, 0);
    wait_delivered(standard, 1000, "port 0: vc 2 packets toward output 1");
    wait_delivered(blocked, 1000, "port 0: packets of the third way's queue");
    drain();
    check_counters();
  endtask

  // WALKER LEAVING IN A SCAN STEP
  // Walker 2 follows the third way's isolation queue (VC0 toward egress port 34) and gives it back
  // whenever VC2's standard queue misses a descriptor. Output 1 returns VC2 credits in pauses and
  // output 2 returns VC0 credits in pauses of another length, so that both queues keep missing
  // descriptors and the isolation queue's reads pause between VC1 packets toward output 3. The
  // pause lengths of each round were found by a sweep on a copy of the RTL without the scan hold of
  // the leave cycle, so that a hand-back falls in the cycle of a scan step on a flagged word. The
  // traffic draws nothing at random, so the seed does not move these cycles.
  task automatic test_walker_race();
    int vc2_pause[4] = '{68, 65, 63, 66};
    int vc0_pause[4] = '{70, 50, 50, 70};
    int accumulated;
    int sent;
    int length;
    for (int round = 0; round < 4; round++) begin
      if (round > 0)
        restart_bench();

      // Start each round at the same phase of the core and register clocks. The phase moves the
      // core reset release by a cycle against the bench, and the race needs exact timing.
      begin
        realtime rise;
        longint core_ps;
        longint reg_ps;
        longint common_ps;
        longint a;
        longint b;
        longint now_ps;
        @(posedge clk_core);
        rise = $realtime;
        @(posedge clk_core);
        core_ps = longint'(($realtime - rise) * 1000.0);
        reg_ps = longint'(reg_period * 1000.0);
        a = core_ps;
        b = reg_ps;
        while (b != 0) begin
          longint rest;
          rest = a % b;
          a = b;
          b = rest;
        end
        common_ps = core_ps / a * reg_ps;
        now_ps = longint'($realtime * 1000.0);
        #(real'(common_ps - now_ps % common_ps) / 1000.0);
      end

      watchdog_cycles = 40000;
      set_downstream(1, 2, 24, 1);
      set_downstream(2, 0, 24, 1);
      power_up();
      reg_write_value(port_register(0, 0), 32'h1);
      reg_write_value(central_register(0), 32'h0);
      reg_write_value(port_register(0, 5), 4000);
      downstream_message(2, KIND_ISOLATION, 0, 1, 1, make_key(9, 0, 0), 32, 0);
      wait_cycles(8);
      downstream_message(2, KIND_ISOLATION, 0, 2, 1, make_key(9, 0, 0), 34, 0);
      wait_cycles(20);
      reg_check(port_register(0, 'h16), 32'h06, "ACTIVE_QUEUES with the second and third ways of the first set");

      // VC2 and VC1 in one-flit packets, VC0 with every fourth packet two flits long
      // The upstream ignores Xoff, so that the isolation queue keeps its backlog. VC0 packets are
      // made here rather than by a stream, because a stream draws the turn pointer up to 7 and a
      // packet whose second hop falls off the route misses the isolation key.
      honour_xoff = 0;
      link_interleave[0] = 0;
      link_idle[0] = 0;
      for (int s = 1; s <= 2; s++) begin
        stream_min_length[0][s] = 1;
        stream_max_length[0][s] = 1;
        stream_hop1[0][s] = 9;
      end
      stream_rate[0][1] = 180;
      stream_egress[0][1] = 18;
      stream_vc_mask[0][1] = 4'b0100;
      stream_rate[0][2] = 350;
      stream_egress[0][2] = 50;
      stream_vc_mask[0][2] = 4'b0010;
      accumulated = 0;
      sent = 0;
      length = 1;
      for (int t = 1; t <= 2000; t++) begin
        wait_cycles(1);
        accumulated += 460;
        if (accumulated >= 1000 * length) begin
          accumulated -= 1000 * length;
          void'(send_routed(0, 0, length, 34, 9, 0));
          sent++;
          length = sent % 4 == 3 ? 2 : 1;
        end
        if (t % vc2_pause[round] == 0)
          downstream[1].hold_return[2] = !downstream[1].hold_return[2];
        if (t % vc0_pause[round] == 0)
          downstream[2].hold_return[0] = !downstream[2].hold_return[0];
      end

      clear_streams();
      hold_output(1, 0);
      hold_output(2, 0);
      drain();
      check_round(round, 4);
    end
  endtask

  // RECORDS OF A DOWNSTREAM THAT IS RESET
  // Port 1 holds five packets in a queue that output 2's downstream put in Xoff. The downstream is then
  // reset, which ends its records and their Xoff, so the packets must leave and the queue must be
  // released as an unlinked queue is. Port 3's record from output 3 stays in Xoff throughout.
  task automatic test_downstream_reset_records();
    int widths[3] = '{4, 17, 40};
    int queues[3] = '{5, 11, 2};
    qm_packet held[$];
    qm_packet kept[$];
    logic [31:0] allocations;
    logic [31:0] releases;
    watchdog_cycles = 40000;
    power_up();
    reg_write_value(port_register(3, 5), 32'hffff);
    downstream_message(3, KIND_ISOLATION, 3, 6, 1, make_key(12, 0, 0), 50, 2);
    wait_cycles(30);
    downstream_message(3, KIND_XOFF, 3, 6, 0, 0, 50);
    wait_cycles(20);
    for (int k = 0; k < 2; k++)
      kept.push_back(send_routed(3, 2, 4, 50, 12, k));

    for (int episode = 0; episode < 3; episode++) begin
      note($sformatf("downstream of output 2 reset for %0d cycles with queue %0d of its records in Xoff",
                     widths[episode], queues[episode]));
      reg_read(port_register(1, 'h14), allocations);
      reg_read(port_register(1, 'h15), releases);
      downstream_message(2, KIND_ISOLATION, 1, queues[episode], 1, make_key(40, 0, 0), 34, 0);
      wait_cycles(30);
      reg_check(port_register(1, 'h14), allocations + 1, "ALLOCATIONS of port 1 after the isolation message");
      downstream_message(2, KIND_XOFF, 1, queues[episode], 0, 0, 34);
      wait_cycles(20);
      held.delete();
      for (int k = 0; k < 5; k++)
        held.push_back(send_routed(1, 0, 4, 34, 40, 50 + k));
      wait_cycles(200);
      expect_held(held, "port 1: queue in Xoff before the downstream reset");

      downstream_on[2] = 0;
      wait_cycles(widths[episode]);
      downstream_on[2] = 1;
      wait_delivered(held, 1000, $sformatf("port 1: queue in Xoff after a downstream reset of %0d cycles",
                                           widths[episode]));

      // the key is held but unlinked, so a new isolation message links it again
      if (episode == 2) begin
        downstream_message(2, KIND_ISOLATION, 1, 9, 1, make_key(40, 0, 0), 34, 0);
        wait_cycles(20);
        downstream_message(2, KIND_XOFF, 1, 9, 0, 0, 34);
        wait_cycles(20);
        held.delete();
        for (int k = 0; k < 2; k++)
          held.push_back(send_routed(1, 0, 4, 34, 40, 60 + k));
        wait_cycles(200);
        expect_held(held, "port 1: queue linked again after the downstream reset");
        reg_check(port_register(1, 'h14), allocations + 1, "ALLOCATIONS of port 1 after the queue was linked again");
        downstream_message(2, KIND_XON, 1, 9, 0, 0, 34);
        wait_delivered(held, 300, "port 1: queue after the Xon of its new record");
      end
      wait_cycles(256 + 100);
      reg_check(port_register(1, 'h15), releases + 1, "RELEASES of port 1 after the queue emptied");
      reg_check(port_register(1, 'h16), 0, "ACTIVE_QUEUES of port 1 after the release");
    end

    expect_held(kept, "port 3: queue in Xoff from output 3 while output 2 was reset");
    downstream_message(3, KIND_XON, 3, 6, 0, 0, 50);
    wait_delivered(kept, 300, "port 3: queue after the Xon from output 3");
    drain();
    check_counters();
  endtask

  // REGISTER READS ACROSS A CORE RESET
  // One read per case, with a core reset of 4 to 7 cycles from the given number of core cycles after the
  // register cycle of the request. The request starts on a falling register edge in the given quarter
  // of the core period. The answer may come before the reset or after it, but always with the value.
  realtime core_edge_time = 0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  task automatic core_reset_read(logic [15:0] address, int phase, int delay, int width, output logic [31:0] data);
    int start;
    int quarter;
    do begin
      @(negedge clk_reg);
      quarter = int'($floor(4.0 * ($realtime - core_edge_time) / core_period));
    end while (quarter != phase);
    start = ack_count;
    ack_expected = 1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    fork
      begin
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_addr = 16'(random_word());
      end
      begin
        @(posedge clk_reg);
        repeat (delay) @(posedge clk_core);
        core_reset_assert();
        repeat (width) @(posedge clk_core);
        core_reset_release();
      end
    join
    reg_wait(start, data, $sformatf("read of %h with a core reset %0d cycles after it", address, delay));
    wait_links_up();
    wait_cycles(ALLOTMENT + 8);
  endtask

  task automatic test_reg_read_core_reset();
    logic [15:0] address[3];
    logic [31:0] expected[3];
    string name[3];
    logic [31:0] data;
    logic [31:0] first_wrong;
    int wrong;
    int low;
    int high;
    watchdog_cycles = 400000;
    power_up();
    address[0] = register_address(5, 0);
    address[1] = port_register(1, 5);
    address[2] = central_register(1);
    expected = '{32'h5143_0100, 256, 64};
    name = '{"IDENTITY", "RELEASE_TIME of port 1", "OUTPUT_THRESHOLD"};
    reg_write_value(address[1], expected[1]);
    reg_write_value(address[2], expected[2]);

    for (int target = 0; target < 3; target++)
      for (int phase = 0; phase < 4; phase++) begin
        wrong = 0;
        low = -1;
        high = -1;
        first_wrong = 'x;
        for (int delay = 0; delay < 40; delay++) begin
          core_reset_read(address[target], phase, delay, 4 + (delay + phase) % 4, data);
          if (data !== expected[target]) begin
            if (wrong == 0) begin
              first_wrong = data;
              low = delay;
            end
            wrong++;
            high = delay;
            note($sformatf("%s reads %h with a core reset %0d cycles after the request, phase %0d", name[target],
                           data, delay, phase));
          end
        end
        if (wrong > 0)
          fail($sformatf("%s: %0d of 40 reads wrong at phase %0d, core reset %0d to %0d cycles after the request, first %h, expected %h",
                         name[target], wrong, phase, low, high, first_wrong, expected[target]));
      end
    check_counters();
  endtask

  // ISOLATION MESSAGE FOR A NEW QUEUE NUMBER OF A HELD KEY
  // The downstream frees its queue 9 of a key and takes the key again in queue 5, whose isolation
  // message overtakes the release of queue 9. The record must move to queue 5. Later the record moves
  // from queue 5, then in Xoff, to queue 2, and the queue must start packets again.
  task automatic test_iso_renumber();
    qm_packet group[$];
    logic [31:0] allocations;
    watchdog_cycles = 20000;
    power_up();
    reg_write_value(port_register(3, 5), 32'hffff);
    reg_read(port_register(3, 'h14), allocations);
    downstream_message(1, KIND_ISOLATION, 3, 9, 1, make_key(44, 0, 0), 20, 1);
    wait_cycles(30);
    reg_check(port_register(3, 'h14), allocations + 1, "ALLOCATIONS of port 3 after the isolation message");

    // STEP 1: Xoff and Xon of the first number
    downstream_message(1, KIND_XOFF, 3, 9, 0, 0, 20);
    wait_cycles(20);
    for (int k = 0; k < 2; k++)
      group.push_back(send_routed(3, 1, 4, 20, 44, 50 + k));
    wait_cycles(200);
    expect_held(group, "port 3: queue in Xoff of queue 9");
    downstream_message(1, KIND_XON, 3, 9, 0, 0, 20);
    wait_delivered(group, 300, "port 3: queue after the Xon of queue 9");

    // STEP 2: isolation of queue 5, release of queue 9, Xoff of queue 5
    downstream_message(1, KIND_ISOLATION, 3, 5, 1, make_key(44, 0, 0), 20, 1);
    downstream_message(1, KIND_RELEASE, 3, 9, 1, make_key(44, 0, 0), 20, 1);
    downstream_message(1, KIND_XOFF, 3, 5, 0, 0, 20);
    wait_messages_taken(200, "port 3: isolation of queue 5 ahead of the release of queue 9");
    wait_cycles(20);
    group.delete();
    for (int k = 0; k < 2; k++)
      group.push_back(send_routed(3, 1, 4, 20, 44, 52 + k));
    wait_cycles(200);
    expect_held(group, "port 3: queue in Xoff of queue 5 after the release of queue 9");
    reg_check(port_register(3, 'h14), allocations + 1, "ALLOCATIONS of port 3 after the new queue number");
    downstream_message(1, KIND_XON, 3, 5, 0, 0, 20);
    wait_delivered(group, 300, "port 3: queue after the Xon of queue 5");

    // STEP 3: the record leaves queue 5 in Xoff for queue 2, without the Xoff
    downstream_message(1, KIND_XOFF, 3, 5, 0, 0, 20);
    wait_cycles(20);
    group.delete();
    for (int k = 0; k < 2; k++)
      group.push_back(send_routed(3, 1, 4, 20, 44, 54 + k));
    wait_cycles(200);
    expect_held(group, "port 3: queue in Xoff of queue 5");
    downstream_message(1, KIND_ISOLATION, 3, 2, 1, make_key(44, 0, 0), 20, 1);
    wait_delivered(group, 300, "port 3: queue after its record moved from queue 5 in Xoff to queue 2");
    downstream_message(1, KIND_RELEASE, 3, 5, 1, make_key(44, 0, 0), 20, 1);
    wait_cycles(20);
    downstream_message(1, KIND_XOFF, 3, 2, 0, 0, 20);
    wait_cycles(20);
    group.delete();
    for (int k = 0; k < 2; k++)
      group.push_back(send_routed(3, 1, 4, 20, 44, 56 + k));
    wait_cycles(200);
    expect_held(group, "port 3: queue in Xoff of queue 2 after the release of queue 5");
    reg_check(port_register(3, 'h14), allocations + 1, "ALLOCATIONS of port 3 after the second new number");
    downstream_message(1, KIND_XON, 3, 2, 0, 0, 20);
    wait_delivered(group, 300, "port 3: queue after the Xon of queue 2");
    drain();
    check_counters();
  endtask

  // XON BETWEEN AN XOFF AND A RELEASE
  // The upstream of port 1 takes no message while a queue's Xoff waits in the message register, its
  // Xon falls due and the queue is released. Then, with a second queue's isolation message waiting,
  // the Xon of the first queue falls due after its Xoff has gone, and the queue is released again.
  // Each time the upstream must see Xoff, Xon and release.
  task automatic expect_sequence(int p, int from, int queue, string what);
    message_t message;
    int kinds[$];
    int wanted[$];
    string text;
    bit right;
    wanted = '{KIND_ISOLATION, KIND_XOFF, KIND_XON, KIND_RELEASE};
    for (int i = from; i < message_log[p].size(); i++) begin
      message = message_log[p][i];
      if (int'(message.queue) == queue)
        kinds.push_back(int'(message.kind));
    end
    text = "";
    right = kinds.size() == wanted.size();
    foreach (kinds[i]) begin
      text = {text, $sformatf(" %0d", kinds[i])};
      if (i < wanted.size() && kinds[i] != wanted[i])
        right = 0;
    end
    if (!right)
      fail($sformatf("%s: messages of queue %0d were of kinds%s, expected isolation, Xoff, Xon, release (1 3 4 2)", what,
                     queue, text));
  endtask

  task automatic test_xoff_xon_release();
    qm_packet group[$];
    qm_packet others[$];
    logic [63:0] message;
    message_t offered;
    longint when;
    int from;
    int queue;
    logic [31:0] releases;
    watchdog_cycles = 20000;
    set_downstream(3, 0, 16, 0);
    set_downstream(2, 1, 16, 0);
    power_up();
    reg_write_value(port_register(1, 2), 2);
    reg_write_value(port_register(1, 3), 6);
    reg_write_value(port_register(1, 4), 4);
    reg_write_value(port_register(1, 5), 32'hffff);
    use_credits(1, 0, 49);
    downstream_message(3, KIND_ISOLATION, 1, 3, 1, make_key(12, 0, 0), 50, 0);
    wait_cycles(30);

    // STEP 1: the Xoff waits in the message register
    note("port 1: Xoff in the message register, then Xon and release fall due");
    from = message_log[1].size();
    group.push_back(send_routed(1, 0, 3, 50, 12, 0));
    wait_message(1, KIND_ISOLATION, from, 200, message, when);
    queue = -1;
    if (when < 0) begin
      fail("port 1: no isolation message with 3 flits held and PROPAGATE_THRESHOLD 2");
    end else begin
      check_message(message, KIND_ISOLATION, 2, make_key(50, 12, 0), 0, "port 1 isolation");
      queue = int'(message[57:53]);
    end
    message_ready_per_mille = 0;
    wait_cycles(4);
    for (int k = 0; k < 3; k++)
      group.push_back(send_routed(1, 0, 2, 50, 12, 0));
    wait_cycles(60);
    offered = rx_msg[1];
    if (rx_msg_valid[1] !== 1'b1 || int'(offered.kind) != KIND_XOFF || int'(offered.queue) != queue)
      fail($sformatf("port 1: message register holds %h with 9 flits held, expected the Xoff of queue %0d",
                     rx_msg[1], queue));
    set_downstream(3, 0, 16, 1);
    wait_delivered(group, 400, "port 1 packets while the Xoff waits");
    wait_cycles(20);
    reg_read(port_register(1, 'h15), releases);
    reg_write_value(port_register(1, 5), 4);
    wait_cycles(40);
    reg_check(port_register(1, 'h15), releases + 1, "RELEASES of port 1 while the upstream takes no message");
    message_ready_per_mille = 1000;
    wait_cycles(40);
    expect_sequence(1, from, queue, "port 1 with the Xoff in the register");

    // STEP 2: the Xoff has gone, and another queue's message holds the register
    note("port 1: Xon and release fall due behind another queue's isolation message");
    reg_write_value(port_register(1, 5), 32'hffff);
    set_downstream(3, 0, 16, 0);
    use_credits(1, 0, 49);
    use_credits(1, 1, 33);
    downstream_message(3, KIND_ISOLATION, 1, 3, 1, make_key(12, 0, 0), 50, 0);
    downstream_message(2, KIND_ISOLATION, 1, 4, 1, make_key(40, 0, 0), 34, 1);
    wait_cycles(40);
    group.delete();
    from = message_log[1].size();
    for (int k = 0; k < 5; k++)
      group.push_back(send_routed(1, 0, 2, 50, 12, 0));
    wait_message(1, KIND_ISOLATION, from, 200, message, when, 0);
    queue = when < 0 ? -1 : int'(message[57:53]);
    wait_message(1, KIND_XOFF, from, 200, message, when);
    if (when < 0 || int'(message[57:53]) != queue)
      fail($sformatf("port 1: no Xoff of queue %0d with 10 flits held and XOFF_LEVEL 6", queue));
    message_ready_per_mille = 0;
    wait_cycles(4);
    for (int k = 0; k < 2; k++)
      others.push_back(send_routed(1, 1, 2, 34, 40, 0));
    wait_cycles(60);
    offered = rx_msg[1];
    if (rx_msg_valid[1] !== 1'b1 || int'(offered.kind) != KIND_ISOLATION || int'(offered.vc) != 1)
      fail($sformatf("port 1: message register holds %h, expected the isolation message of the vc 1 queue",
                     rx_msg[1]));
    set_downstream(3, 0, 16, 1);
    wait_delivered(group, 400, "port 1 packets behind the other queue's message");
    wait_cycles(20);
    reg_read(port_register(1, 'h15), releases);
    reg_write_value(port_register(1, 5), 4);
    wait_cycles(40);
    reg_check(port_register(1, 'h15), releases + 1, "RELEASES of port 1 behind the other queue's message");
    message_ready_per_mille = 1000;
    wait_cycles(40);
    expect_sequence(1, from, queue, "port 1 with the Xoff gone");
    set_downstream(2, 1, 16, 1);
    wait_delivered(others, 400, "port 1 packets of the vc 1 queue");
    drain();
    check_counters();
  endtask

  // OVER-LONG HEADS IN A ROW
  // Port 0's VC0 holds ALLOTMENT - 1 flits toward output 1, which returns no credit, so the upstream holds one
  // credit. The upstream then sends packets longer than that in consecutive cycles, without credit for
  // their body flits. Each must be dropped and counted, and its credits must come back, so that the
  // port's count stays equal to the upstream's. A one-flit packet on the last credit is then taken.
  function automatic void raw_uncredited_packet(int link, qm_packet packet);
    raw_packet(link, packet, 0);
    for (int k = raw_fifo[link].size() - packet.length; k < raw_fifo[link].size(); k++)
      raw_fifo[link][k].uncredited = 1;
  endfunction

  task automatic wait_link_credits(int p, int vc, int count, int limit, string what);
    int waited;
    waited = 0;
    while (link_credits[p].credits[vc] != count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (link_credits[p].credits[vc] != count)
      fail($sformatf("%s: link %0d vc %0d holds %0d credits, expected %0d", what, p, vc, link_credits[p].credits[vc],
                     count));
  endtask

  task automatic test_long_head_repeat();
    int lengths[5] = '{16, 2, 16, 3, 9};
    qm_packet held[$];
    qm_packet packet;
    logic [31:0] dropped;
    watchdog_cycles = 20000;
    set_downstream(1, 0, 16, 0);
    power_up();
    reg_write_value(port_register(0, 0), 32'h0);
    reg_write_value(central_register(0), 32'h0);
    use_credits(0, 0, 20);
    for (int k = 0; k < ALLOTMENT - 1; k += 16)
      held.push_back(send_routed(0, 0, ALLOTMENT - 1 - k < 16 ? ALLOTMENT - 1 - k : 16, 20, 0, 0));
    wait_link_credits(0, 0, 1, 400, $sformatf("port 0 with %0d flits held", ALLOTMENT - 1));
    wait_cycles(40);
    reg_check(port_register(0, 'h17), ALLOTMENT - 1,
              $sformatf("OCCUPANCY of port 0 with %0d flits held", ALLOTMENT - 1));
    reg_read(port_register(0, 'h12), dropped);

    foreach (lengths[i]) begin
      note($sformatf("port 0: %0d-flit packet sent on one credit", lengths[i]));
      packet = make_routed(0, 0, lengths[i], 21, 0, 0);
      raw_uncredited_packet(0, packet);
      wait_transferred(packet, lengths[i], 100, "over-long packet");
      wait_link_credits(0, 0, 1, 100, $sformatf("port 0 after a dropped %0d-flit packet", lengths[i]));
      wait_cycles(20);
      dropped += lengths[i];
      reg_check(port_register(0, 'h12), dropped, $sformatf("DROPPED_BODY after a %0d-flit packet on one credit",
                                                          lengths[i]));
      reg_check(port_register(0, 'h17), ALLOTMENT - 1, $sformatf("OCCUPANCY after a %0d-flit packet on one credit",
                                                                 lengths[i]));
    end

    // the last credit still takes a packet, and a head after it is dropped
    packet = make_routed(0, 0, 1, 21, 0, 0);
    raw_packet(0, packet, 0);
    held.push_back(packet);
    wait_cycles(40);
    reg_check(port_register(0, 'h12), dropped, "DROPPED_BODY after a one-flit packet on the last credit");
    reg_check(port_register(0, 'h17), ALLOTMENT, "OCCUPANCY after a one-flit packet on the last credit");
    packet = make_routed(0, 0, 1, 21, 0, 0);
    raw_uncredited_packet(0, packet);
    wait_cycles(40);
    reg_check(port_register(0, 'h12), dropped + 1, "DROPPED_BODY after a one-flit packet with no credit");
    reg_check(port_register(0, 'h17), ALLOTMENT, "OCCUPANCY after a one-flit packet with no credit");

    set_downstream(1, 0, 16, 1);
    wait_delivered(held, 3000, "port 0 packets after the over-long heads");
    drain();
    check_counters();
  endtask

  // RATE KEPT BY EACH STREAM
  function automatic void fixed_flow(int p, int s, int vc, int o, int rate, int length);
    stream_rate[p][s] = rate;
    stream_output[p][s] = o;
    stream_vc_mask[p][s] = 1 << vc;
    stream_min_length[p][s] = length;
    stream_max_length[p][s] = length;
  endfunction

  function automatic void open_flow_window();
    window_offered = stream_offered;
    window_delivered = stream_delivered;
  endfunction

  // Flits of a stream that left in the window as a share of those offered in
  // it, credited with no more than the offered ones.
  function automatic real flow_rate(int p, int s);
    longint offered;
    longint delivered;
    offered = stream_offered[p][s] - window_offered[p][s];
    delivered = stream_delivered[p][s] - window_delivered[p][s];
    return percent(delivered < offered ? delivered : offered, offered);
  endfunction

  // A packet counts as waiting once it is whole in its port, has credit for
  // its length and its tail came in 20 cycles ago. That is longer than the
  // 13 cycles that an uncontended head takes to leave.
  function automatic bit packet_waits(int o);
    qm_packet packet;
    foreach (board.expected[id]) begin
      packet = board.expected[id];
      if (output_of(packet.egress()) == o && packet.sent == packet.length && packet.delivered == 0
          && !packet.discardable && cycle - packet.last_in_cycle >= 20
          && downstream[o].given[packet.vc] >= packet.length)
        return 1;
    end
    return 0;
  endfunction

  // Cycles of the window in which a packet toward output o waits, and those
  // of them in which the output sent a flit.
  task automatic busy_window(int o, int window, output longint wanted, output longint busy);
    longint counted;
    wanted = 0;
    busy = 0;
    repeat (window) begin
      counted = output_flits[o];
      @(posedge clk_core);
      if (packet_waits(o)) begin
        wanted++;
        if (output_flits[o] != counted)
          busy++;
      end
    end
  endtask

  // Worst rate of the running streams over the window that opened last, and
  // the most that any of them has added to its waiting flits.
  function automatic real worst_stream(string what, output longint growth);
    real rate;
    real worst;
    longint waiting;
    worst = 100.0;
    growth = 0;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++)
        if (stream_rate[p][s] > 0) begin
          rate = flow_rate(p, s);
          waiting = stream_offered[p][s] - stream_delivered[p][s];
          note($sformatf("%s: link %0d stream %0d toward output %0d at %0.2f%% of %0d flits, %0d waiting at the %s",
                         what, p, s, stream_output[p][s], rate, stream_offered[p][s] - window_offered[p][s],
                         window_offered[p][s] - window_delivered[p][s], $sformatf("opening and %0d at the end",
                         waiting)));
          if (rate < worst)
            worst = rate;
          if (waiting - (window_offered[p][s] - window_delivered[p][s]) > growth)
            growth = waiting - (window_offered[p][s] - window_delivered[p][s]);
        end
    return worst;
  endfunction

  // SHARES OF ONE OUTPUT
  // Links 0 and 1 keep a backlog of 1-flit packets toward output 0 on VC 0.
  // With 64-flit turns each port gets about half of the output. The downstream
  // then keeps 72 down to 57 slots, one step each, so that the credits left
  // after a grant take every value of their low four bits. Above about 75
  // slots the downstream returns no more than the output uses, and the count
  // would not move.
  task automatic test_output_shares();
    longint delivered[2];
    longint output_before;
    real share;
    real rate;
    watchdog_cycles = 60000;
    power_up();
    for (int v = 0; v < 4; v++)
      set_downstream(0, v, 128, 1);
    for (int p = 0; p < 2; p++) begin
      stream_backlog[p][0] = 8;
      stream_output[p][0] = 0;
      stream_vc_mask[p][0] = 4'b0001;
      stream_min_length[p][0] = 1;
      stream_max_length[p][0] = 1;
    end
    wait_cycles(200);

    // port shares
    for (int p = 0; p < 2; p++)
      delivered[p] = stream_delivered[p][0];
    wait_cycles(1000);
    for (int p = 0; p < 2; p++) begin
      share = percent(stream_delivered[p][0] - delivered[p], 1000);
      note($sformatf("link %0d: %0.1f%% of output 0", p, share));
      if (share < 45.0)
        fail($sformatf("link %0d: %0.1f%% of output 0 with two ports sending, expected about half", p, share));
    end

    // credit counts
    for (int slots = 72; slots >= 57; slots--) begin
      set_downstream(0, 0, slots, 1);
      wait_cycles(100);
      output_before = output_flits[0];
      wait_cycles(300);
      rate = percent(output_flits[0] - output_before, 300);
      if (rate < 99.0)
        fail($sformatf("output 0 at %0.2f%% of one flit per cycle with %0d downstream slots on vc 0", rate, slots));
    end
    clear_streams();
    discard_unsent();
    drain();
    for (int v = 0; v < 4; v++)
      set_downstream(0, v, 64, 1);
    check_counters();
  endtask

  // CREDIT STEPS OF EVERY OUTPUT AND VC
  // Link o keeps a backlog of 1-flit packets toward output o on VC o+round,
  // modulo four, and the downstream of every output keeps 72 down to 57
  // slots of that VC, as in output_shares. Four rounds take every output and
  // VC once.
  task automatic test_credit_steps();
    int vc;
    longint output_before[4];
    real rate;
    watchdog_cycles = 60000;
    power_up();
    for (int round = 0; round < 4; round++) begin
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      for (int p = 0; p < 4; p++) begin
        stream_backlog[p][0] = 8;
        stream_output[p][0] = p;
        stream_vc_mask[p][0] = 1 << ((p + round) % 4);
        stream_min_length[p][0] = 1;
        stream_max_length[p][0] = 1;
      end
      wait_cycles(200);
      for (int slots = 72; slots >= 57; slots--) begin
        for (int o = 0; o < 4; o++)
          set_downstream(o, (o + round) % 4, slots, 1);
        wait_cycles(50);
        output_before = output_flits;
        wait_cycles(150);
        for (int o = 0; o < 4; o++) begin
          vc = (o + round) % 4;
          rate = percent(output_flits[o] - output_before[o], 150);
          if (rate < 99.0)
            fail($sformatf("output %0d at %0.2f%% of one flit per cycle with %0d downstream slots on vc %0d", o, rate,
                           slots, vc));
        end
      end
      clear_streams();
      discard_unsent();
      drain();
    end
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 64, 1);
    check_counters();
  endtask

  // ONE-FLIT HANDOVERS
  // Every link sends one-flit packets toward output 2 on a VC of its own, 1.2
  // flits per cycle in all, beside packets of 1 to 4 flits toward another
  // output. The holders of output 2 change often while their counts of
  // granted flits stand near five, and every change must wait until the
  // holder's flits for the output have passed.
  task automatic test_single_handover();
    longint wanted;
    longint busy;
    watchdog_cycles = 60000;
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 128, 1);
    power_up();
    for (int p = 0; p < 4; p++) begin
      fixed_flow(p, 0, p, 2, 300, 1);
      fixed_flow(p, 1, (p + 1) % 4, p == 1 ? 0 : (p + 1) % 4, 250, 1 + p % 5);
    end
    wait_cycles(500);
    busy_window(2, 2000, wanted, busy);
    note($sformatf("output 2 sent in %0d of the %0d cycles in which a packet waited for it", busy, wanted));
    $display("FIGURE single_handover_busy_pct %0.2f", wanted == 0 ? 100.0 : percent(busy, wanted));
    if (wanted == 0)
      fail("no packet waited for output 2, the test needs a backlog");
    else if (percent(busy, wanted) < 99.9)
      fail($sformatf("output 2 idle in %0d cycles in which a whole packet waited for it with credit", wanted - busy));
    clear_streams();
    discard_unsent();
    drain();
    check_counters();
  endtask

  // ONE OFFER PER OUTPUT AND CYCLE
  // Every link sends one-flit VC0 packets toward output 2 at 0.3 flits per
  // cycle, 1.2 in all, so that packets for output 2 wait in every port, and
  // VC1 packets of 2 to 16 flits at 0.25 toward another output: link 0
  // toward output 0, link 1 toward 1, link 2 toward 3 and link 3 toward 0 or
  // 3. A port that output 2 offers to may take its other output in the same
  // cycle, and another waiting port must still be granted.
  task automatic test_single_offer();
    longint wanted;
    longint busy;
    real rate;
    real lowest;
    watchdog_cycles = 60000;
    lowest = 100.0;
    // three rounds, each from its own power-up with its own draws of lengths
    for (int round = 0; round < 3; round++) begin
      if (round > 0)
        restart_bench();
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++)
        fixed_flow(p, 0, 0, 2, 300, 1);
      fixed_flow(0, 1, 1, 0, 250, 2);
      fixed_flow(1, 1, 1, 1, 250, 2);
      fixed_flow(2, 1, 1, 3, 250, 2);
      // link 3 draws output 0 or 3 per packet from two streams of half the rate
      fixed_flow(3, 1, 1, 0, 125, 2);
      fixed_flow(3, 2, 1, 3, 125, 2);
      for (int p = 0; p < 4; p++)
        for (int s = 1; s < 3; s++)
          stream_max_length[p][s] = 16;
      wait_cycles(1500);
      busy_window(2, 3000, wanted, busy);
      rate = wanted == 0 ? 100.0 : percent(busy, wanted);
      note($sformatf("round %0d: output 2 sent in %0d of the %0d cycles in which a packet waited for it", round,
                     busy, wanted));
      if (rate < lowest)
        lowest = rate;
      if (wanted == 0)
        fail($sformatf("round %0d: no packet waited for output 2, the test needs a backlog", round));
      else if (rate < 99.9)
        fail($sformatf("round %0d: output 2 idle in %0d cycles in which a whole packet waited for it with credit",
                       round, wanted - busy));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE single_offer_busy_pct %0.2f", lowest);
  endtask

  // HOLDER WITH SPARSE GRANTS
  // One-flit packets: link h at 0.45 flits per cycle toward output t and 0.45
  // toward output t+1, and link h+1 at 0.70 toward output t. Port h then holds
  // output t with grants one or two cycles apart, and each change of holder
  // must follow its last flit with no idle cycle. Each round takes another
  // port and output, from its own power-up, so that every port holds and
  // every output is held once.
  task automatic test_sparse_holder();
    int held_output[4] = '{0, 2, 1, 3};
    int target;
    longint wanted;
    longint busy;
    string what;
    watchdog_cycles = 60000;
    for (int holder = 0; holder < 4; holder++) begin
      if (holder > 0)
        restart_bench();
      target = held_output[holder];
      what = $sformatf("port %0d holding output %0d", holder, target);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      fixed_flow(holder, 0, 0, target, 450, 1);
      fixed_flow(holder, 1, 1, (target + 1) % 4, 450, 1);
      fixed_flow((holder + 1) % 4, 0, 1, target, 700, 1);
      wait_cycles(500);
      busy_window(target, 3000, wanted, busy);
      note($sformatf("%s: output %0d sent in %0d of the %0d cycles in which a packet waited for it", what, target,
                     busy, wanted));
      if (wanted == 0)
        fail($sformatf("%s: no packet waited for output %0d, the test needs a backlog", what, target));
      else if (percent(busy, wanted) < 99.9)
        fail($sformatf("%s: output %0d idle in %0d cycles in which a whole packet waited for it with credit", what,
                       target, wanted - busy));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
  endtask

  // TURN THAT LAPSES
  // Port t takes output t with a two-flit packet on VC0 whose tail comes
  // about 60 cycles after its head. Port t+1 sends three packets toward the
  // output meanwhile, and port t a one-flit packet on VC1 before its tail.
  // The holder had no request when the other port began to wait, so its
  // turn ended then, and the waiting port must take the output next.
  task automatic test_lapsed_turn();
    qm_packet split;
    qm_packet late;
    qm_packet waiting[$];
    qm_packet group[$];
    int other;
    string what;
    watchdog_cycles = 20000;
    power_up();
    for (int t = 0; t < 4; t++) begin
      other = (t + 1) % 4;
      what = $sformatf("output %0d held by port %0d", t, t);
      waiting.delete();
      split = make_packet(t, 0, 2, 16 * t + 3);
      late = make_packet(t, 1, 1, 16 * t + 3);
      raw_flit(t, split, 0, 1'b1, 1'b0, 0);
      raw_flit(t, late, 0, 1'b1, 1'b1, 30);
      raw_flit(t, split, 1, 1'b0, 1'b1, 30);
      wait_cycles(10);
      for (int i = 0; i < 3; i++)
        waiting.push_back(send_packet(other, 0, 2, 16 * t + 5));
      group = waiting;
      group.push_back(split);
      group.push_back(late);
      wait_delivered(group, 1000, what);
      foreach (waiting[i])
        if (waiting[i].delivered > 0 && late.delivered > 0 && waiting[i].head_out_cycle > late.head_out_cycle)
          fail($sformatf("%s: packet %0d of port %0d left in cycle %0d, after the late packet %0d of the holder",
                         what, waiting[i].id, other, waiting[i].head_out_cycle, late.id));
    end
    drain();
    check_counters();
  endtask

  // HOLDER WHOSE TURN HAS ENDED
  // Link h sends a 16-flit packet toward output o with a pause after its
  // fourth flit, so the output is granted at the head and the packet stays
  // in flight. Link w sends four 4-flit packets toward the same output once
  // the head has left, and link h sends a one-flit packet six cycles later,
  // inside the pause. The holder had no request while port w waited, so its
  // turn is over and port w must send before the one-flit packet.
  task automatic test_ended_turn();
    qm_packet first;
    qm_packet late;
    qm_packet waiting[$];
    qm_packet group[$];
    qm_packet packet;
    int h;
    int w;
    int waited;
    string what;
    watchdog_cycles = 20000;
    power_up();
    for (int o = 0; o < 4; o++) begin
      h = (o + 3) % 4;
      w = (o + 1) % 4;
      what = $sformatf("output %0d, holder link %0d, waiting link %0d", o, h, w);
      first = make_routed(h, 0, 16, o * 16 + 3, 0, 0);
      for (int k = 0; k < 4; k++)
        raw_flit(h, first, k, k == 0, 1'b0, 0);

      waited = 0;
      while (first.delivered == 0 && waited < 40) begin
        @(posedge clk_core);
        waited++;
      end
      if (first.delivered == 0)
        fail($sformatf("%s: the 16-flit head did not leave within 40 cycles", what));

      waiting.delete();
      for (int i = 0; i < 4; i++) begin
        packet = make_routed(w, 2, 4, o * 16 + 5, 0, 0);
        raw_packet(w, packet, 0);
        waiting.push_back(packet);
      end
      wait_cycles(6);
      late = make_routed(h, 1, 1, o * 16 + 7, 0, 0);
      raw_flit(h, late, 0, 1'b1, 1'b1, 0);
      for (int k = 4; k < 16; k++)
        raw_flit(h, first, k, 1'b0, k == 15, k == 4 ? 3 : 0);

      group = waiting;
      group.push_back(first);
      group.push_back(late);
      wait_delivered(group, 400, what);
      if (late.delivered > 0 && waiting[0].delivered > 0 && late.head_out_cycle < waiting[0].head_out_cycle)
        fail($sformatf("%s: the holder's one-flit packet left in cycle %0d, ahead of the waiting port's head in cycle %0d",
                       what, late.head_out_cycle, waiting[0].head_out_cycle));
      drain();
    end
    check_counters();
  endtask

  // OUTPUT HELD BY A PORT THAT ALSO SERVES ANOTHER OUTPUT
  // Two-flit packets, each sent whole. In the first round port 2 sends
  // toward outputs 3 and 0, in the second ports 1 and 3 send toward output 2
  // and toward outputs 1 and 0.
  task automatic test_contention_holder();
    int target;
    longint wanted;
    longint busy;
    longint growth;
    real busy_rate;
    real worst;
    real lowest_busy;
    real lowest_flow;
    string what;
    watchdog_cycles = 60000;
    lowest_busy = 100.0;
    lowest_flow = 100.0;
    for (int round = 0; round < 2; round++) begin
      if (round > 0)
        restart_bench();
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      if (round == 0) begin
        target = 3;
        fixed_flow(0, 0, 0, 3, 220, 2);
        fixed_flow(1, 0, 2, 3, 330, 2);
        fixed_flow(2, 0, 2, 3, 370, 2);
        fixed_flow(2, 1, 3, 0, 300, 2);
      end else begin
        target = 2;
        fixed_flow(0, 0, 0, 2, 100, 2);
        fixed_flow(1, 0, 1, 2, 350, 2);
        fixed_flow(1, 1, 2, 1, 300, 2);
        fixed_flow(2, 0, 2, 2, 100, 2);
        fixed_flow(3, 0, 3, 2, 350, 2);
        fixed_flow(3, 1, 0, 0, 300, 2);
      end
      what = $sformatf("round %0d", round);
      wait_cycles(1500);
      open_flow_window();
      busy_window(target, 5000, wanted, busy);
      busy_rate = wanted == 0 ? 100.0 : percent(busy, wanted);
      note($sformatf("%s: output %0d sent in %0d of the %0d cycles in which a packet waited for it", what, target,
                     busy, wanted));
      worst = worst_stream(what, growth);
      if (busy_rate < lowest_busy)
        lowest_busy = busy_rate;
      if (worst < lowest_flow)
        lowest_flow = worst;
      if (busy_rate < 99.9)
        fail($sformatf("%s: output %0d idle in %0d cycles in which a whole packet waited for it with credit", what,
                       target, wanted - busy));
      // A flow keeps its rate when it ends the window with at most 24 more
      // flits waiting than at the opening. Twelve packets are more than a
      // steady backlog varies by, and far less than a flow that runs short
      // loses in 5,000 cycles.
      if (growth > 24)
        fail($sformatf("%s: a flow kept only %0.2f%% of its offered rate, %0d more flits waiting than at the opening",
                       what, worst, growth));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE contention_holder_busy_pct %0.2f", lowest_busy);
    $display("FIGURE contention_holder_worst_flow_pct %0.2f", lowest_flow);
  endtask

  // OUTPUT OFFERED TO A PORT JUST GRANTED ANOTHER
  // Ports holding a whole packet toward output o with credit for it, whose
  // tail came in more than age cycles ago.
  function automatic int waiting_ports(int o, int age);
    qm_packet packet;
    bit [3:0] ports;
    ports = '0;
    foreach (board.expected[id]) begin
      packet = board.expected[id];
      if (output_of(packet.egress()) == o && packet.sent == packet.length && packet.delivered == 0
          && !packet.discardable && cycle - packet.last_in_cycle > age
          && downstream[o].given[packet.vc] >= packet.length)
        ports[packet.link] = 1'b1;
    end
    return population(32'(ports));
  endfunction

  // Packets of 1 to 16 flits drawn per packet, each sent whole, with 128
  // credits per VC on every output. Links 0, 1 and 2 send toward output 2 at
  // 0.34 (VC2), 0.36 and 0.26 (VC0), and links 0 and 2 also toward output 0
  // at 0.30 (VC0 and VC1). A port granted output 0 must not be given output
  // 2 while another port waits for it. Six rounds, each from its own
  // power-up with its own draws of lengths.
  task automatic test_granted_elsewhere();
    longint wanted;
    longint busy;
    longint counted;
    longint growth;
    real rate;
    real lowest;
    string what;
    watchdog_cycles = 60000;
    lowest = 100.0;
    for (int round = 0; round < 6; round++) begin
      if (round > 0)
        restart_bench();
      what = $sformatf("round %0d", round);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      fixed_flow(0, 0, 2, 2, 340, 1);
      fixed_flow(0, 1, 0, 0, 300, 1);
      fixed_flow(1, 0, 0, 2, 360, 1);
      fixed_flow(2, 0, 0, 2, 260, 1);
      fixed_flow(2, 1, 1, 0, 300, 1);
      for (int p = 0; p < 3; p++)
        for (int s = 0; s < 2; s++)
          stream_max_length[p][s] = 16;
      wait_cycles(1500);
      open_flow_window();

      // cycles in which whole packets with credit have waited in two ports
      // or more for longer than the uncontended latency of 13 cycles
      wanted = 0;
      busy = 0;
      repeat (5000) begin
        counted = output_flits[2];
        @(posedge clk_core);
        if (waiting_ports(2, LATENCY_LIMIT) >= 2) begin
          wanted++;
          if (output_flits[2] != counted)
            busy++;
        end
      end
      rate = wanted == 0 ? 100.0 : percent(busy, wanted);
      note($sformatf("%s: output 2 sent in %0d of the %0d cycles in which packets waited for it in two ports", what,
                     busy, wanted));
      void'(worst_stream(what, growth));
      if (rate < lowest)
        lowest = rate;
      if (wanted == 0)
        fail($sformatf("%s: packets never waited for output 2 in two ports, the test needs contention", what));
      else if (rate < 99.9)
        fail($sformatf("%s: output 2 idle in %0d cycles in which whole packets waited for it with credit in two ports",
                       what, wanted - busy));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE granted_elsewhere_busy_pct %0.2f", lowest);
  endtask

  // OUTPUT UNDER CONTENTION AT FULL LOAD
  // Links 0 to 3 send toward output 1 on VC1 at a quarter of a flit per
  // cycle each, 1.0 in all, link 0 toward output 2 on VC2 and link 3 toward
  // output 0 on VC3 at 0.30. Packets go whole, each toward an egress port of
  // its output drawn per packet, and every downstream drains at once. The
  // first two rounds draw lengths from 1 to 16 per packet and the third
  // sends 16-flit packets. Over 5,000 cycles after 1,500 of start, output 1
  // must send in 99.9% of the cycles in which whole packets for it, with
  // credit, have waited in two ports or more for more than 13 cycles, and
  // every flow must keep FLOW_KEPT of its offered rate. The last round
  // offers output 1 0.9 in five-flit packets, link 0's share on VC0, over a
  // shorter window and without the flow check. The generators start in step
  // except in that round, which keeps the phases of a draw in which the
  // output idled while two ports served the other outputs.
  // Packets seldom wait in two ports for long at 0.9 load, so the last round
  // also counts the cycles in which a whole packet with credit has waited
  // more than 13 cycles in any port, and must count some of them. Such a
  // packet is held beyond the uncontended latency by packets from other
  // ports, and the output must send in 99.9% of those cycles as well.
  localparam real FLOW_KEPT = 94.88;        // 64 of the 1,250 flits of a quarter share over 5,000 cycles
  task automatic test_full_load_contention();
    int lengths[4] = '{0, 0, 16, 5};
    int share[4][4] = '{'{250, 250, 250, 250}, '{250, 250, 250, 250}, '{250, 250, 250, 250}, '{210, 330, 180, 180}};
    int phase[6] = '{2056, 2486, 4895, 4380, 3689, 2393};
    int length;
    int window;
    longint wanted;
    longint busy;
    longint single_wanted;
    longint single_busy;
    longint counted;
    longint growth;
    real rate;
    real single_rate;
    real worst;
    real lowest;
    real lowest_flow;
    bit partial;
    string what;
    watchdog_cycles = 40000;
    lowest = 100.0;
    lowest_flow = 100.0;
    foreach (lengths[k]) begin
      if (k > 0)
        restart_bench();
      length = lengths[k];
      partial = k == 3;
      window = partial ? 1500 : 5000;
      what = $sformatf("round %0d, %s at %0.2f load", k, length == 0 ? "1 to 16 flits" : $sformatf("%0d flits", length),
                       real'(share[k][0] + share[k][1] + share[k][2] + share[k][3]) / 1000.0);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++)
        fixed_flow(p, 0, partial && p == 0 ? 0 : 1, 1, share[k][p], length);
      fixed_flow(0, 1, 2, 2, 300, length);
      fixed_flow(3, 1, 3, 0, 300, length);
      if (length == 0)
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 2; s++) begin
            stream_min_length[p][s] = 1;
            stream_max_length[p][s] = 16;
          end
      if (partial) begin
        for (int p = 0; p < 4; p++)
          stream_accumulated[p][0] = phase[p];
        stream_accumulated[0][1] = phase[4];
        stream_accumulated[3][1] = phase[5];
      end
      wait_cycles(partial ? 500 : 1500);
      open_flow_window();

      // cycles in which whole packets with credit have waited in two ports
      // or more for longer than the uncontended latency of 13 cycles
      wanted = 0;
      busy = 0;
      single_wanted = 0;
      single_busy = 0;
      repeat (window) begin
        counted = output_flits[1];
        @(posedge clk_core);
        if (waiting_ports(1, LATENCY_LIMIT) >= 2) begin
          wanted++;
          if (output_flits[1] != counted)
            busy++;
        end
        if (partial && waiting_ports(1, LATENCY_LIMIT) >= 1) begin
          single_wanted++;
          if (output_flits[1] != counted)
            single_busy++;
        end
      end
      rate = wanted == 0 ? 100.0 : percent(busy, wanted);
      note($sformatf("%s: output 1 sent in %0d of the %0d cycles in which packets waited for it in two ports", what,
                     busy, wanted));
      worst = worst_stream(what, growth);
      note($sformatf("%s: worst flow at %0.2f%%", what, worst));
      if (rate < lowest)
        lowest = rate;

      // any port, last round only
      if (partial) begin
        single_rate = single_wanted == 0 ? 100.0 : percent(single_busy, single_wanted);
        note($sformatf("%s: output 1 sent in %0d of the %0d cycles in which a packet waited for it in any port", what,
                       single_busy, single_wanted));
        if (single_rate < lowest)
          lowest = single_rate;
        if (single_wanted == 0)
          fail($sformatf("%s: packets never waited for output 1 in any port, the test needs contention", what));
        else if (single_rate < 99.9)
          fail($sformatf("%s: output 1 idle in %0d cycles in which a packet waited for it with credit in any port",
                         what, single_wanted - single_busy));
      end

      if (wanted == 0 && !partial)
        fail($sformatf("%s: packets never waited for output 1 in two ports, the test needs contention", what));
      else if (rate < 99.9)
        fail($sformatf("%s: output 1 idle in %0d cycles in which whole packets waited for it with credit in two ports",
                       what, wanted - busy));
      if (!partial && worst < lowest_flow)
        lowest_flow = worst;
      if (!partial && worst < FLOW_KEPT)
        fail($sformatf("%s: a flow kept only %0.2f%% of its offered rate at full load", what, worst));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE full_load_contention_busy_pct %0.2f", lowest);
    $display("FIGURE full_load_contention_worst_flow_pct %0.2f", lowest_flow);
  endtask

  // The packet leaving output o, null between packets.
  function automatic qm_packet leaving_packet(int o);
    if (board.current[o] == -1 || !board.expected.exists(board.current[o]))
      return null;
    return board.expected[board.current[o]];
  endfunction

  // The ports that hold packets waiting for output o as waiting_ports counts
  // them, each with the tail-in cycle of its oldest such packet, and the
  // output that it feeds with the cycle in which that packet's head left.
  function automatic string waiting_reads(int o, int age);
    qm_packet packet;
    qm_packet other;
    longint oldest;
    string where;
    where = "";
    for (int p = 0; p < 4; p++) begin
      oldest = cycle;
      foreach (board.expected[id]) begin
        packet = board.expected[id];
        if (packet.link == p && output_of(packet.egress()) == o && packet.sent == packet.length
            && packet.delivered == 0 && !packet.discardable && cycle - packet.last_in_cycle > age
            && downstream[o].given[packet.vc] >= packet.length && packet.last_in_cycle < oldest)
          oldest = packet.last_in_cycle;
      end
      if (oldest < cycle) begin
        where = {where, $sformatf(" port %0d waiting since %0d", p, oldest)};
        for (int k = 0; k < 4; k++) begin
          other = leaving_packet(k);
          if (k != o && other != null && other.link == p)
            where = {where, $sformatf(" on output %0d since %0d", k, other.head_out_cycle)};
        end
        where = {where, ";"};
      end
    end
    return where;
  endfunction

  // OUTPUT UNDER CONTENTION BELOW FULL LOAD
  // Three or four links send toward one target output, 0.85 to 0.95 flits
  // per cycle in all, each link on a VC drawn for it, and the other outputs
  // each have one source link at 0.30, on another VC of that link. No link
  // sends more than 0.60. Packets of 1 to 16 flits drawn per packet go whole, each
  // toward an egress port of its output drawn per packet, and every
  // downstream drains at once. Round 0 is a traced case: output 0 fed by
  // links 0 to 3 at 0.20 (VC3), 0.12 (VC1), 0.28 (VC2) and 0.30 (VC1), with
  // links 1, 2 and 3 also sending toward outputs 3 (VC2),
  // 2 (VC1) and 1 (VC0). Each of the +partial_draws further rounds draws the
  // target, its links, their rates, the VCs and the generators' phases. Over
  // 5,000 cycles after 1,500 of start, the target must send in 99.9% of the
  // cycles in which whole packets for it, with credit, have waited in two
  // ports or more for more than 13 cycles: a port granted another output
  // must not leave the target without a port that can feed it. Every flow
  // must keep FLOW_KEPT of its offered rate. The first idle cycles of a
  // round are printed with the outputs that the waiting ports were feeding.
  task automatic test_partial_load_contention();
    int shown;
    int rate[4];                              // per mille toward the target, 0 for none
    int vc[4];
    int side_output[4];                       // one-source output of the link, -1 for none
    int side_vc[4];
    int order[4];
    int target;
    int links;
    int spare;
    int total;
    int sum;
    int swap;
    int k;
    bit drawn;
    longint wanted;
    longint busy;
    longint counted;
    longint drawn_wanted;
    longint growth;
    real rate_busy;
    real worst;
    real lowest;
    real lowest_flow;
    string what;
    if (partial_draws < 0) begin
      fail($sformatf("%0d draws of partial_load_contention", partial_draws));
      return;
    end
    watchdog_cycles = (partial_draws + 1) * 12000;
    lowest = 100.0;
    lowest_flow = 100.0;
    drawn_wanted = 0;
    for (int round = 0; round <= partial_draws; round++) begin
      if (round > 0)
        restart_bench();
      if (round == 0) begin
        target = 0;
        rate = '{200, 120, 280, 300};
        vc = '{3, 1, 2, 1};
        side_output = '{-1, 3, 2, 1};
        side_vc = '{0, 2, 1, 0};
      end else begin
        target = random_range(0, 3);
        links = random_range(3, 4);
        spare = links == 4 ? -1 : random_range(0, 3);   // the link that sends nothing toward the target
        // the one-source outputs go to the spare link first, then to links drawn in turn
        for (int p = 0; p < 4; p++)
          order[p] = p;
        for (int p = 3; p > 0; p--) begin
          k = random_range(0, p);
          swap = order[p];
          order[p] = order[k];
          order[k] = swap;
        end
        if (spare >= 0)
          for (int p = 0; p < 4; p++)
            if (order[p] == spare) begin
              order[p] = order[0];
              order[0] = spare;
            end
        for (int p = 0; p < 4; p++)
          side_output[p] = -1;
        k = 0;
        for (int o = 0; o < 4; o++)
          if (o != target) begin
            side_output[order[k]] = o;
            k++;
          end
        // rates toward the target, 0.10 at least each and 0.60 at most per link in all
        total = random_range(850, 950);
        drawn = 0;
        while (!drawn) begin
          sum = 0;
          drawn = 1;
          for (int p = 0; p < 4; p++)
            rate[p] = 0;
          for (int p = 0; p < 4; p++)
            if (p != spare) begin
              rate[p] = random_range(100, side_output[p] >= 0 ? 300 : 600);
              sum += rate[p];
            end
          // the last link toward the target takes what is left of the total
          for (int p = 3; p >= 0; p--)
            if (p != spare) begin
              sum -= rate[p];
              rate[p] = total - sum;
              if (rate[p] < 100 || rate[p] > (side_output[p] >= 0 ? 300 : 600))
                drawn = 0;
              break;
            end
        end
        for (int p = 0; p < 4; p++) begin
          vc[p] = random_range(0, 3);
          side_vc[p] = (vc[p] + random_range(1, 3)) % 4;
        end
      end
      total = rate[0] + rate[1] + rate[2] + rate[3];
      what = $sformatf("round %0d, output %0d at %0.3f load", round, target, real'(total) / 1000.0);
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: link %0d %s%s", what, p,
                       rate[p] > 0 ? $sformatf("at %0.3f on VC%0d toward output %0d", real'(rate[p]) / 1000.0, vc[p],
                                               target) : "nothing toward the target",
                       side_output[p] >= 0 ? $sformatf(", at 0.300 on VC%0d toward output %0d", side_vc[p],
                                                       side_output[p]) : ""));
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++) begin
        if (rate[p] > 0)
          fixed_flow(p, 0, vc[p], target, rate[p], 1);
        if (side_output[p] >= 0)
          fixed_flow(p, 1, side_vc[p], side_output[p], 300, 1);
        for (int s = 0; s < 2; s++) begin
          stream_min_length[p][s] = 1;
          stream_max_length[p][s] = 16;
          if (round > 0)
            stream_accumulated[p][s] = random_range(0, 15999);
        end
      end
      wait_cycles(1500);
      open_flow_window();

      // cycles in which whole packets with credit have waited in two ports
      // or more for longer than the uncontended latency of 13 cycles
      wanted = 0;
      busy = 0;
      shown = 0;
      repeat (5000) begin
        counted = output_flits[target];
        @(posedge clk_core);
        if (waiting_ports(target, LATENCY_LIMIT) >= 2) begin
          wanted++;
          if (output_flits[target] != counted)
            busy++;
          else if (shown < 4) begin
            note($sformatf("%s: output %0d idle,%s", what, target, waiting_reads(target, LATENCY_LIMIT)));
            shown++;
          end
        end
      end
      rate_busy = wanted == 0 ? 100.0 : percent(busy, wanted);
      note($sformatf("%s: output %0d sent in %0d of the %0d cycles in which packets waited for it in two ports, %0d idle",
                     what, target, busy, wanted, wanted - busy));
      worst = worst_stream(what, growth);
      note($sformatf("%s: worst flow at %0.2f%%", what, worst));
      if (rate_busy < lowest)
        lowest = rate_busy;
      if (worst < lowest_flow)
        lowest_flow = worst;
      if (round > 0)
        drawn_wanted += wanted;
      if (wanted == 0 && round == 0)
        fail($sformatf("%s: packets never waited for output %0d in two ports, the test needs contention", what,
                       target));
      else if (rate_busy < 99.9)
        fail($sformatf("%s: output %0d idle in %0d of the %0d cycles in which whole packets waited for it with credit in two ports",
                       what, target, wanted - busy, wanted));
      if (worst < FLOW_KEPT)
        fail($sformatf("%s: a flow kept only %0.2f%% of its offered rate", what, worst));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    if (partial_draws > 0 && drawn_wanted == 0)
      fail("packets never waited in two ports in the drawn rounds, the test needs contention");
    $display("FIGURE partial_load_contention_busy_pct %0.2f", lowest);
    $display("FIGURE partial_load_contention_worst_flow_pct %0.2f", lowest_flow);
  endtask

  // OUTPUT UNDER CONTENTION WHOSE OFFER IS TAKEN ELSEWHERE
  // Round 0 is a traced case at 0.96 on output 2: links 0, 1 and 2 send
  // toward it at 0.34 (VC2), 0.36 and 0.26 (VC0), and links 0 and 2 toward
  // output 0 at 0.30 (VC0 and VC1), packets of 1 to 16 flits drawn per
  // packet, the generators in step. Each of the +taken_offer_draws further
  // rounds draws a target fed by four links (three in every sixth round,
  // from round 3) at 0.92 to 0.95 in all, each on a VC drawn for it. Two of
  // them also send toward a second output and a third link toward a third
  // output, each such flow at 0.30 on another VC of its link, so that two
  // ports hold packets for the target and for the second output at once.
  // Round 1 and every sixth after it take 2-flit packets, round 4 and every
  // sixth after it 5-flit packets, and the others lengths of 1 to 16 drawn
  // per packet, with the generators' phases drawn. Packets go whole toward
  // an egress port of their output drawn per packet, and every downstream
  // drains at once. Over 5,000 cycles after 1,500 of start, the target must
  // send in 99.9% of the cycles in which whole packets for it, with credit,
  // have waited in two ports or more for more than 13 cycles. An offer that
  // a port takes for another output must not cost the target a cycle while
  // another port holds a packet for it. The first idle cycles of a round
  // are printed with the outputs that the waiting ports were feeding.
  task automatic test_contention_taken_offer();
    int shown;
    int rate[4];                              // per mille toward the target, 0 for none
    int vc[4];
    int side_output[4];                       // other output of the link, -1 for none
    int side_vc[4];
    int order[4];
    int target;
    int shared;
    int length;
    int links;
    int spare;
    int total;
    int sum;
    int swap;
    int k;
    bit drawn;
    longint wanted;
    longint busy;
    longint counted;
    longint growth;
    real rate_busy;
    real worst;
    real lowest;
    string what;
    if (taken_offer_draws < 0) begin
      fail($sformatf("%0d draws of contention_taken_offer", taken_offer_draws));
      return;
    end
    watchdog_cycles = (taken_offer_draws + 1) * 12000;
    lowest = 100.0;
    for (int round = 0; round <= taken_offer_draws; round++) begin
      if (round > 0)
        restart_bench();
      if (round == 0) begin
        target = 2;
        length = 0;
        rate = '{340, 360, 260, 0};
        vc = '{2, 0, 0, 0};
        side_output = '{0, -1, 0, -1};
        side_vc = '{0, 0, 1, 0};
      end else begin
        target = random_range(0, 3);
        length = round % 6 == 1 ? 2 : round % 6 == 4 ? 5 : 0;
        links = round % 6 == 3 ? 3 : 4;
        spare = links == 4 ? -1 : random_range(0, 3);   // the link that sends nothing toward the target
        // Two links toward the target share a second output, and a third
        // link, the spare one if any, feeds a third output.
        for (int p = 0; p < 4; p++)
          order[p] = p;
        for (int p = 3; p > 0; p--) begin
          k = random_range(0, p);
          swap = order[p];
          order[p] = order[k];
          order[k] = swap;
        end
        if (spare >= 0)
          for (int p = 0; p < 4; p++)
            if (order[p] == spare) begin
              order[p] = order[2];
              order[2] = spare;
            end
        for (int p = 0; p < 4; p++)
          side_output[p] = -1;
        shared = (target + random_range(1, 3)) % 4;
        side_output[order[0]] = shared;
        side_output[order[1]] = shared;
        do
          side_output[order[2]] = random_range(0, 3);
        while (side_output[order[2]] == target || side_output[order[2]] == shared);
        // rates toward the target, 0.10 at least each, 0.50 at most beside another flow and 0.60 alone
        total = random_range(920, 950);
        drawn = 0;
        while (!drawn) begin
          sum = 0;
          drawn = 1;
          for (int p = 0; p < 4; p++)
            rate[p] = 0;
          for (int p = 0; p < 4; p++)
            if (p != spare) begin
              rate[p] = random_range(100, side_output[p] >= 0 ? 500 : 600);
              sum += rate[p];
            end
          // the last link toward the target takes what is left of the total
          for (int p = 3; p >= 0; p--)
            if (p != spare) begin
              sum -= rate[p];
              rate[p] = total - sum;
              if (rate[p] < 100 || rate[p] > (side_output[p] >= 0 ? 500 : 600))
                drawn = 0;
              break;
            end
        end
        for (int p = 0; p < 4; p++) begin
          vc[p] = random_range(0, 3);
          side_vc[p] = (vc[p] + random_range(1, 3)) % 4;
        end
      end
      total = rate[0] + rate[1] + rate[2] + rate[3];
      what = $sformatf("round %0d, output %0d at %0.3f load, %s", round, target, real'(total) / 1000.0,
                       length == 0 ? "1 to 16 flits" : $sformatf("%0d flits", length));
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: link %0d %s%s", what, p,
                       rate[p] > 0 ? $sformatf("at %0.3f on VC%0d toward output %0d", real'(rate[p]) / 1000.0, vc[p],
                                               target) : "nothing toward the target",
                       side_output[p] >= 0 ? $sformatf(", at 0.300 on VC%0d toward output %0d", side_vc[p],
                                                       side_output[p]) : ""));
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++) begin
        if (rate[p] > 0)
          fixed_flow(p, 0, vc[p], target, rate[p], length == 0 ? 1 : length);
        if (side_output[p] >= 0)
          fixed_flow(p, 1, side_vc[p], side_output[p], 300, length == 0 ? 1 : length);
        for (int s = 0; s < 2; s++) begin
          if (length == 0)
            stream_max_length[p][s] = 16;
          if (round > 0)
            stream_accumulated[p][s] = random_range(0, 1000 * stream_max_length[p][s] - 1);
        end
      end
      wait_cycles(1500);
      open_flow_window();

      // cycles in which whole packets with credit have waited in two ports
      // or more for longer than the uncontended latency of 13 cycles
      wanted = 0;
      busy = 0;
      shown = 0;
      repeat (5000) begin
        counted = output_flits[target];
        @(posedge clk_core);
        if (waiting_ports(target, LATENCY_LIMIT) >= 2) begin
          wanted++;
          if (output_flits[target] != counted)
            busy++;
          else if (shown < 4) begin
            note($sformatf("%s: output %0d idle,%s", what, target, waiting_reads(target, LATENCY_LIMIT)));
            shown++;
          end
        end
      end
      rate_busy = wanted == 0 ? 100.0 : percent(busy, wanted);
      note($sformatf("%s: output %0d sent in %0d of the %0d cycles in which packets waited for it in two ports, %0d idle",
                     what, target, busy, wanted, wanted - busy));
      worst = worst_stream(what, growth);
      note($sformatf("%s: worst flow at %0.2f%%", what, worst));
      if (rate_busy < lowest)
        lowest = rate_busy;
      if (wanted == 0 && round == 0)
        fail($sformatf("%s: packets never waited for output %0d in two ports, the test needs contention", what,
                       target));
      else if (rate_busy < 99.9)
        fail($sformatf("%s: output %0d idle in %0d of the %0d cycles in which whole packets waited for it with credit in two ports",
                       what, target, wanted - busy, wanted));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE contention_taken_offer_busy_pct %0.2f", lowest);
  endtask

  // FLOW TOWARD AN OUTPUT THAT ONE PORT FEEDS
  // Three or four links load one output, and two other outputs have one
  // source link each, which also sends toward the loaded output. Packets go
  // whole, each toward an egress port of its output drawn per packet, every
  // downstream drains at once and the generators start in step. Round 0
  // sends five-flit packets: links 0 to 3 at 0.25 toward output 1 on VC1,
  // link 0 at 0.30 toward output 2 on VC2 and link 3 at 0.30 toward output 0
  // on VC3. Round 1 sends 16-flit packets: links 0, 1 and 2 at 0.40 (VC0),
  // 0.25 and 0.25 (VC1) toward output 1, link 0 at 0.30 toward output 0 on
  // VC1 and link 3 at 0.30 toward output 2 on VC3. Each of the +feed_draws
  // further rounds draws the loaded output, the one-source outputs and their
  // links, the VCs and one packet length from 3 to 8, at the rates of round
  // 0. Over 5,000 cycles after 1,500 of start, every flow must keep
  // FLOW_KEPT of its offered rate.
  task automatic test_single_feed_rate();
    int rate[4];                              // per mille toward the loaded output
    int vc[4];
    int side_output[4];                       // one-source output of the link, -1 for none
    int side_vc[4];
    int loaded;
    int length;
    int first;
    int second;
    longint growth;
    real worst;
    real lowest;
    string what;
    if (feed_draws < 0) begin
      fail($sformatf("%0d draws of single_feed_rate", feed_draws));
      return;
    end
    watchdog_cycles = (feed_draws + 2) * 12000;
    lowest = 100.0;
    for (int round = 0; round < feed_draws + 2; round++) begin
      if (round > 0)
        restart_bench();
      if (round == 0) begin
        loaded = 1;
        length = 5;
        rate = '{250, 250, 250, 250};
        vc = '{1, 1, 1, 1};
        side_output = '{2, -1, -1, 0};
        side_vc = '{2, 0, 0, 3};
      end else if (round == 1) begin
        loaded = 1;
        length = 16;
        rate = '{400, 250, 250, 0};
        vc = '{0, 1, 1, 0};
        side_output = '{0, -1, -1, 2};
        side_vc = '{1, 0, 0, 3};
      end else begin
        loaded = random_range(0, 3);
        length = random_range(3, 8);
        rate = '{250, 250, 250, 250};
        first = random_range(0, 3);
        do
          second = random_range(0, 3);
        while (second == first);
        for (int p = 0; p < 4; p++) begin
          vc[p] = random_range(0, 3);
          side_vc[p] = (vc[p] + random_range(1, 3)) % 4;
          side_output[p] = -1;
        end
        side_output[first] = (loaded + random_range(1, 3)) % 4;
        do
          side_output[second] = (loaded + random_range(1, 3)) % 4;
        while (side_output[second] == side_output[first]);
      end
      what = $sformatf("round %0d, output %0d at %0.2f load, %0d flits", round, loaded,
                       real'(rate[0] + rate[1] + rate[2] + rate[3]) / 1000.0, length);
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: link %0d %s%s", what, p,
                       rate[p] > 0 ? $sformatf("at %0.2f on VC%0d toward output %0d", real'(rate[p]) / 1000.0, vc[p],
                                               loaded) : "nothing toward the loaded output",
                       side_output[p] >= 0 ? $sformatf(", at 0.30 on VC%0d toward output %0d", side_vc[p],
                                                       side_output[p]) : ""));
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      power_up();
      for (int p = 0; p < 4; p++) begin
        if (rate[p] > 0)
          fixed_flow(p, 0, vc[p], loaded, rate[p], length);
        if (side_output[p] >= 0)
          fixed_flow(p, 1, side_vc[p], side_output[p], 300, length);
      end
      wait_cycles(1500);
      open_flow_window();
      wait_cycles(5000);
      worst = worst_stream(what, growth);
      note($sformatf("%s: worst flow at %0.2f%%", what, worst));
      if (worst < lowest)
        lowest = worst;
      if (worst < FLOW_KEPT)
        fail($sformatf("%s: a flow kept only %0.2f%% of its offered rate, below %0.2f%%", what, worst, FLOW_KEPT));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE single_feed_rate_worst_flow_pct %0.2f", lowest);
  endtask

  // GAPPED PACKETS CONTENDING FOR ONE OUTPUT
  // Each link has one or two lanes on VCs of their own, which send packets of
  // 8 to 16 flits toward output 2. In the second lane, elsewhere per mille of
  // the packets go to output 3 instead. A lane sends runs of run_low to
  // run_high flits with one idle cycle after each run, or as many idle cycles
  // as the run had flits where long_gaps is set, and the lanes of a link take
  // turns. Packets fall due at rate flits per 1,000 cycles and lane, and none
  // starts after the given cycles.
  // Flits are queued as directed flits one cycle at a time, and a head only
  // once the link holds credit for its whole packet. A body flit would
  // otherwise wait behind a head and close the gaps.
  task automatic gapped_sources(int cycles, int rate, int vcs[4][2], int run_low[4][2], int run_high[4][2],
                                bit long_gaps[4], int elsewhere, ref qm_packet packets[$],
                                output longint contended);
    qm_packet current[4][2];
    qm_packet open[4][$];
    int due[4][2][$];
    int accumulated[4][2];
    int next_length[4][2];
    int index[4][2];
    int run_left[4][2];
    int run_drawn[4][2];
    longint ready[4][2];
    int last_lane[4];
    int lane;
    int egress;
    int ports;
    bit busy;
    longint t;

    for (int p = 0; p < 4; p++) begin
      last_lane[p] = 1;
      for (int l = 0; l < 2; l++) begin
        current[p][l] = null;
        next_length[p][l] = random_range(8, 16);
        accumulated[p][l] = random_range(0, 1000 * next_length[p][l] - 1);
        ready[p][l] = 0;
      end
    end
    contended = 0;
    t = 0;
    do begin
      @(posedge clk_core);
      busy = 0;
      ports = 0;
      for (int p = 0; p < 4; p++) begin
        // packets due
        for (int l = 0; l < 2; l++)
          if (vcs[p][l] >= 0 && t < cycles) begin
            accumulated[p][l] += rate;
            if (accumulated[p][l] >= 1000 * next_length[p][l]) begin
              accumulated[p][l] -= 1000 * next_length[p][l];
              due[p][l].push_back(next_length[p][l]);
              next_length[p][l] = random_range(8, 16);
            end
          end

        // next flit of the link
        if (raw_fifo[p].size() == 0)
          for (int k = 1; k <= 2; k++) begin
            lane = (last_lane[p] + k) % 2;
            if (vcs[p][lane] < 0 || t < ready[p][lane])
              continue;
            if (current[p][lane] == null) begin
              if (t >= cycles || due[p][lane].size() == 0
                  || link_credits[p].credits[vcs[p][lane]] < due[p][lane][0])
                continue;
              egress = lane == 1 && random_chance(elsewhere) ? 48 : 32;
              current[p][lane] = make_routed(p, vcs[p][lane], due[p][lane].pop_front(), egress + random_range(0, 15),
                                             random_range(0, 1), random_range(0, 1));
              if (egress == 32) begin
                packets.push_back(current[p][lane]);
                open[p].push_back(current[p][lane]);
              end
              index[p][lane] = 0;
              run_left[p][lane] = 0;
            end
            if (run_left[p][lane] == 0) begin
              run_drawn[p][lane] = random_range(run_low[p][lane], run_high[p][lane]);
              run_left[p][lane] = run_drawn[p][lane];
            end
            raw_flit(p, current[p][lane], index[p][lane], index[p][lane] == 0,
                     index[p][lane] == current[p][lane].length - 1, 0);
            index[p][lane]++;
            run_left[p][lane]--;
            ready[p][lane] = t + 1;
            if (run_left[p][lane] == 0)
              ready[p][lane] += long_gaps[p] ? run_drawn[p][lane] : 1;
            if (index[p][lane] == current[p][lane].length)
              current[p][lane] = null;
            last_lane[p] = lane;
            break;
          end

        // ports holding a packet whose head has not left
        // Nested tests, because the simulator's coverage build does not stop at the size test and
        // reads the empty queue's handle.
        while (open[p].size() > 0) begin
          if (open[p][0].delivered == 0)
            break;
          void'(open[p].pop_front());
        end
        if (open[p].size() > 0) begin
          if (open[p][0].transferred > 0)
            ports++;
        end
        for (int l = 0; l < 2; l++)
          if (current[p][l] != null || (t < cycles && vcs[p][l] >= 0))
            busy = 1;
      end
      if (ports >= 2)
        contended++;
      t++;
    end while (busy || !upstream_idle());
  endtask

  // Heads in the order in which they left output 2, with the changes of
  // port, and those that follow a packet whose head left before its tail
  // had arrived.
  task automatic gapped_phase(string what, int cycles, int rate, int vcs[4][2], int run_low[4][2],
                              int run_high[4][2], bit long_gaps[4], int elsewhere);
    qm_packet packets[$];
    qm_packet order[longint];
    qm_packet previous;
    longint contended;
    longint first_cycle;
    int early;
    int changes;
    int early_changes;

    first_cycle = cycle;
    gapped_sources(cycles, rate, vcs, run_low, run_high, long_gaps, elsewhere, packets, contended);
    drain();
    foreach (packets[i])
      order[packets[i].head_out_cycle] = packets[i];
    early = 0;
    changes = 0;
    early_changes = 0;
    previous = null;
    foreach (order[when]) begin
      if (order[when].head_out_cycle < order[when].last_in_cycle)
        early++;
      if (previous != null) begin
        if (previous.link != order[when].link) begin
          changes++;
          if (previous.head_out_cycle < previous.last_in_cycle)
            early_changes++;
        end
      end
      previous = order[when];
    end
    note($sformatf("%s: %0d packets toward output 2 in %0d cycles, %0d left before they were whole", what,
                   packets.size(), cycle - first_cycle, early));
    note($sformatf("%s: %0d changes of port, %0d after such a packet, waiting in two ports or more in %0d cycles",
                   what, changes, early_changes, contended));
    if (order.num() != packets.size())
      fail($sformatf("%s: %0d packets, %0d heads seen on output 2", what, packets.size(), order.num()));
    if (early_changes == 0)
      fail($sformatf("%s: output 2 never changed port after a packet that left before it was whole", what));
    check_counters();
  endtask

  // Every link sends toward output 2 at 0.2 flits per cycle, first on VC 0.
  // Links 0 and 2 leave one idle cycle after every flit, and links 1 and 3
  // leave as many idle cycles as they sent flits, in runs of 1 to 3. The
  // second phase gives each link two VCs at 0.14 flits per cycle each, with
  // runs of its own between single idle cycles, and half the packets of the
  // second VC go to output 3. Packets are often granted before their tails
  // arrive, so output 2 changes port while the holder's packets are still
  // coming in. No rate is judged, since gaps allow idle cycles at the output.
  task automatic test_gapped_contention();
    int one_vc[4][2] = '{'{0, -1}, '{0, -1}, '{0, -1}, '{0, -1}};
    int single_low[4][2] = '{'{1, 1}, '{1, 1}, '{1, 1}, '{1, 1}};
    int single_high[4][2] = '{'{1, 1}, '{3, 3}, '{1, 1}, '{3, 3}};
    bit single_gaps[4] = '{1'b0, 1'b1, 1'b0, 1'b1};
    int two_vcs[4][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}};
    int pair_low[4][2] = '{'{1, 1}, '{2, 1}, '{3, 2}, '{1, 1}};
    int pair_high[4][2] = '{'{1, 1}, '{2, 1}, '{3, 2}, '{4, 1}};
    bit pair_gaps[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
    watchdog_cycles = 60000;
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 128, 1);
    power_up();
    gapped_phase("VC 0", 3000, 200, one_vc, single_low, single_high, single_gaps, 0);
    gapped_phase("two VCs per link", 3000, 140, two_vcs, pair_low, pair_high, pair_gaps, 500);
  endtask

  // COLD FLOWS BESIDE A HOT SPOT
  // Every link sends toward egress port 6 on VC0 at a quarter of a flit per
  // cycle, four times what its downstream frees, and two cold flows toward
  // other egress ports. Each upstream holds the flows in Xoff and starts the
  // flows that it has not isolated first. The first round takes fixed egress
  // ports and routes for the cold flows, and rounds 1 and 2 draw them. In the
  // last round the cold flows toward outputs 1 to 3 draw their egress port
  // per packet, so that the port's own detection names many cold keys.
  task automatic test_hot_spot_cold();
    int cold_output[4][2] = '{'{1, 2}, '{2, 3}, '{3, 1}, '{1, 0}};
    int cold_rate[2] = '{350, 200};
    int egress;
    longint wanted;
    longint busy;
    longint growth;
    real worst;
    real lowest;
    string what;
    watchdog_cycles = 90000;
    lowest = 100.0;
    for (int round = 0; round < 4; round++) begin
      if (round > 0)
        restart_bench();
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 64, 1);
      set_downstream(0, 0, 64, 4);
      power_up();
      favour_open = 1;
      for (int p = 0; p < 4; p++) begin
        fixed_flow(p, 0, 0, 0, 250, 4);
        stream_egress[p][0] = 6;
        for (int c = 0; c < 2; c++) begin
          fixed_flow(p, c + 1, p == 3 && c == 1 ? 1 : 0, cold_output[p][c], cold_rate[c], 4);
          stream_cold[p][c + 1] = 1;
          if (round == 0) begin
            egress = cold_output[p][c] * 16 + 8 + p;
            stream_hop1[p][c + 1] = 0;
          end else begin
            do
              egress = cold_output[p][c] * 16 + random_range(0, 15);
            while (egress == 6);
            stream_hop1[p][c + 1] = random_range(0, 63);
          end
          if (round == 3 && cold_output[p][c] != 0)
            egress = -1;
          stream_egress[p][c + 1] = egress;
        end
      end
      what = $sformatf("round %0d", round);
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: link %0d cold flows toward egress ports %0d and %0d, second hops %0d and %0d", what, p,
                       stream_egress[p][1], stream_egress[p][2], stream_hop1[p][1], stream_hop1[p][2]));
      wait_cycles(2500);
      open_flow_window();
      busy_window(1, 6000, wanted, busy);
      note($sformatf("%s: output 1 sent in %0d of the %0d cycles in which a packet waited for it", what, busy,
                     wanted));
      for (int p = 0; p < 4; p++)
        stream_rate[p][0] = 0;
      worst = worst_stream(what, growth);
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: receive link %0d: %0d isolation, %0d Xoff, %0d Xon, %0d release messages", what, p,
                       tracker[p].count[1], tracker[p].count[3], tracker[p].count[4], tracker[p].count[2]));
      if (worst < lowest)
        lowest = worst;
      if (worst < 95.0)
        fail($sformatf("%s: a cold flow kept only %0.2f%% of its offered rate beside the hot spot", what, worst));
      clear_streams();
      discard_unsent();
      set_downstream(0, 0, 64, 1);
      drain(40000);
      check_counters();
    end
    $display("FIGURE hot_spot_cold_worst_pct %0.2f", lowest);
  endtask

  // COLD FLOWS DRAWN PER PACKET BESIDE A HOT SPOT
  // Registers at their reset values and packets of 1 to 16 flits. Every link
  // sends toward the hot egress port at a quarter of a flit per cycle, four
  // times what its downstream frees on that VC, and two cold flows, each of
  // whose packets draws its egress port among those of its output other than
  // the hot one. The first draw takes egress port 3 and VC2. Later draws take
  // the hot port and VC at random and move the cold flows with them, their
  // outputs by the hot output and their VCs by the hot VC.
  task automatic test_hot_spot_drawn();
    int cold_output[4][2] = '{'{1, 2}, '{2, 3}, '{3, 1}, '{1, 0}};
    int cold_rate[2] = '{350, 200};
    int hot_egress;
    int hot_output;
    int hot_vc;
    int vc;
    int target;
    longint wanted;
    longint busy;
    longint growth;
    real worst;
    real lowest;
    string what;
    if (spot_draws < 1) begin
      fail($sformatf("%0d draws of the hot spot", spot_draws));
      return;
    end
    watchdog_cycles = spot_draws * 25000;
    lowest = 100.0;
    for (int draw = 0; draw < spot_draws; draw++) begin
      if (draw > 0)
        restart_bench();
      hot_egress = draw == 0 ? 3 : random_range(0, 63);
      hot_vc = draw == 0 ? 2 : random_range(0, 3);
      hot_output = hot_egress / 16;
      what = $sformatf("draw %0d, hot egress port %0d on vc %0d", draw, hot_egress, hot_vc);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 64, 1);
      set_downstream(hot_output, hot_vc, 64, 4);
      power_up();
      favour_open = 1;
      for (int p = 0; p < 4; p++) begin
        fixed_flow(p, 0, hot_vc, hot_output, 250, 1);
        stream_max_length[p][0] = 16;
        stream_egress[p][0] = hot_egress;
        for (int c = 0; c < 2; c++) begin
          vc = (hot_vc + (p == 3 && c == 1 ? 1 : 0)) % 4;
          target = (cold_output[p][c] + hot_output) % 4;
          fixed_flow(p, c + 1, vc, target, cold_rate[c], 1);
          stream_max_length[p][c + 1] = 16;
          stream_avoid[p][c + 1] = hot_egress;
          stream_cold[p][c + 1] = 1;
        end
      end
      wait_cycles(2500);
      open_flow_window();
      busy_window((hot_output + 1) % 4, 6000, wanted, busy);
      note($sformatf("%s: output %0d sent in %0d of the %0d cycles in which a packet waited for it", what,
                     (hot_output + 1) % 4, busy, wanted));
      for (int p = 0; p < 4; p++)
        stream_rate[p][0] = 0;
      worst = worst_stream(what, growth);
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: receive link %0d: %0d isolation, %0d Xoff, %0d Xon, %0d release messages", what, p,
                       tracker[p].count[1], tracker[p].count[3], tracker[p].count[4], tracker[p].count[2]));
      note($sformatf("%s: worst cold flow at %0.2f%%", what, worst));
      if (worst < lowest)
        lowest = worst;
      if (worst < 95.0)
        fail($sformatf("%s: a cold flow kept only %0.2f%% of its offered rate beside the hot spot", what, worst));
      clear_streams();
      discard_unsent();
      set_downstream(hot_output, hot_vc, 64, 1);
      drain(40000);
      check_counters();
    end
    $display("FIGURE hot_spot_drawn_worst_pct %0.2f", lowest);
  endtask

  // COLD FLOWS BESIDE A HOT SPOT, ONE LINK SPREAD OVER THREE OUTPUTS
  // As hot_spot_drawn, with 128 slots per VC downstream and link 3's first
  // cold flow drawing its output per packet among the three other than the
  // hot one. The first draw takes egress port 12 on VC3, and later draws
  // take the hot port and VC at random and move the cold flows with them.
  // +spread_seed seeds the draws in place of +seed.
  task automatic test_hot_spot_spread();
    int cold_output[4][2] = '{'{1, 2}, '{2, 3}, '{3, 1}, '{-1, 0}};
    int cold_rate[2] = '{350, 200};
    int hot_egress;
    int hot_output;
    int hot_vc;
    int vc;
    longint growth;
    real worst;
    real lowest;
    string what;
    if (spread_draws < 1) begin
      fail($sformatf("%0d draws of the hot spot", spread_draws));
      return;
    end
    watchdog_cycles = spread_draws * 25000;
    if (spread_seed > 0)
      seed_random(spread_seed);
    lowest = 100.0;
    for (int draw = 0; draw < spread_draws; draw++) begin
      if (draw > 0)
        restart_bench();
      hot_egress = draw == 0 ? 12 : random_range(0, 63);
      hot_vc = draw == 0 ? 3 : random_range(0, 3);
      hot_output = hot_egress / 16;
      what = $sformatf("draw %0d, hot egress port %0d on vc %0d", draw, hot_egress, hot_vc);
      for (int o = 0; o < 4; o++)
        for (int v = 0; v < 4; v++)
          set_downstream(o, v, 128, 1);
      set_downstream(hot_output, hot_vc, 128, 4);
      power_up();
      favour_open = 1;
      for (int p = 0; p < 4; p++) begin
        fixed_flow(p, 0, hot_vc, hot_output, 250, 1);
        stream_max_length[p][0] = 16;
        stream_egress[p][0] = hot_egress;
        for (int c = 0; c < 2; c++) begin
          vc = (hot_vc + (p == 3 && c == 1 ? 1 : 0)) % 4;
          if (cold_output[p][c] < 0) begin
            fixed_flow(p, c + 1, vc, -1, cold_rate[c], 1);
            stream_output_mask[p][c + 1] = 4'hf & ~(1 << hot_output);
          end else begin
            fixed_flow(p, c + 1, vc, (cold_output[p][c] + hot_output) % 4, cold_rate[c], 1);
          end
          stream_max_length[p][c + 1] = 16;
          stream_avoid[p][c + 1] = hot_egress;
          stream_cold[p][c + 1] = 1;
        end
      end
      wait_cycles(2500);
      open_flow_window();
      wait_cycles(6000);
      for (int p = 0; p < 4; p++)
        stream_rate[p][0] = 0;
      worst = worst_stream(what, growth);
      for (int p = 0; p < 4; p++)
        note($sformatf("%s: receive link %0d: %0d isolation, %0d Xoff, %0d Xon, %0d release messages", what, p,
                       tracker[p].count[1], tracker[p].count[3], tracker[p].count[4], tracker[p].count[2]));
      note($sformatf("%s: worst cold flow at %0.2f%%", what, worst));
      if (worst < lowest)
        lowest = worst;
      if (worst < 95.0)
        fail($sformatf("%s: a cold flow kept only %0.2f%% of its offered rate beside the hot spot", what, worst));
      clear_streams();
      discard_unsent();
      set_downstream(hot_output, hot_vc, 128, 1);
      drain(40000);
      check_counters();
    end
    $display("FIGURE hot_spot_spread_worst_pct %0.2f", lowest);
  endtask

  // COLD FLOWS BESIDE A HOT SPOT AFTER A COLD PHASE
  // Registers at their reset values, packets of 1 to 16 flits drawn per
  // packet, 128 slots per VC downstream and the generators' phases drawn.
  // The cold flows run alone first: 0.35 toward outputs 0, 1, 2 and 0 from
  // links 0 to 3, and 0.20 toward outputs 1, 2 and 0 from links 0 to 2 and
  // toward output 3 on VC1 from link 3, all others on VC0, each packet
  // toward an egress port of its output other than 62. Their rates over the
  // last 2,000 of 2,500 cycles are printed and not judged. Every link then
  // adds 0.25 toward egress port 62 on VC0, four times what output 3 frees
  // on that VC, and over 6,000 cycles after 2,500 of settling every cold
  // flow must keep 95% of its offered rate. +mixed_seed seeds the draws in
  // place of +seed.
  task automatic test_hot_spot_cold_mixed();
    int cold_output[4][2] = '{'{0, 1}, '{1, 2}, '{2, 0}, '{0, 3}};
    int cold_rate[2] = '{350, 200};
    longint growth;
    real worst;
    watchdog_cycles = 40000;
    for (int o = 0; o < 4; o++)
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 128, 1);
    set_downstream(3, 0, 128, 4);
    power_up();
    // Seeded after the power-up, whose length in core cycles depends on the
    // phase of the register clock, so that a seed gives the same draws alone
    // and after other tests.
    seed_random(mixed_seed > 0 ? mixed_seed : seed);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 2; c++) begin
        fixed_flow(p, c + 1, p == 3 && c == 1 ? 1 : 0, cold_output[p][c], cold_rate[c], 1);
        stream_max_length[p][c + 1] = 16;
        stream_avoid[p][c + 1] = 62;
        stream_cold[p][c + 1] = 1;
        stream_accumulated[p][c + 1] = random_range(0, 15999);
      end

    // cold flows alone
    wait_cycles(500);
    open_flow_window();
    wait_cycles(2000);
    worst = worst_stream("cold flows alone", growth);
    note($sformatf("cold flows alone: worst cold flow at %0.2f%%", worst));

    // hot spot added
    for (int p = 0; p < 4; p++) begin
      fixed_flow(p, 0, 0, 3, 250, 1);
      stream_max_length[p][0] = 16;
      stream_egress[p][0] = 62;
      stream_accumulated[p][0] = random_range(0, 15999);
    end
    wait_cycles(2500);
    open_flow_window();
    wait_cycles(6000);
    for (int p = 0; p < 4; p++)
      stream_rate[p][0] = 0;
    worst = worst_stream("beside the hot spot", growth);
    for (int p = 0; p < 4; p++)
      note($sformatf("beside the hot spot: receive link %0d: %0d isolation, %0d Xoff, %0d Xon, %0d release messages", p,
                     tracker[p].count[1], tracker[p].count[3], tracker[p].count[4], tracker[p].count[2]));
    note($sformatf("beside the hot spot: worst cold flow at %0.2f%%", worst));
    if (worst < 95.0)
      fail($sformatf("beside the hot spot: a cold flow kept only %0.2f%% of its offered rate, below 95%%", worst));
    clear_streams();
    discard_unsent();
    set_downstream(3, 0, 128, 1);
    drain(40000);
    check_counters();
    $display("FIGURE hot_spot_cold_mixed_worst_pct %0.2f", worst);
  endtask

  // DRAIN OF A NEARLY FULL PORT
  // Output o returns no credit from the power-up until port p holds all
  // but 42 flits of its allotment, while link p sends packets of one length
  // on the four VCs in turn, each whole. Each round draws the port, the
  // output and an idle start of up to 63 cycles.
  task automatic test_full_port_drain();
    int lengths[] = '{2, 2, 2, 2, 1, 5};
    int p;
    int o;
    int offset;
    int held;
    int waited;
    longint link_before;
    longint output_before;
    real output_rate;
    real link_rate;
    real lowest_output;
    real lowest_link;
    string what;
    if (drain_all_lengths) begin
      lengths = new[16];
      foreach (lengths[k])
        lengths[k] = k + 1;
    end
    if (drain_window < 1) begin
      fail($sformatf("a measured window of %0d cycles", drain_window));
      return;
    end

    // A passing round spends about 2,000 cycles outside its window. Each
    // round is given 8,000, which keeps 60,000 for the six default rounds.
    watchdog_cycles = lengths.size() * (drain_window + 8000);
    lowest_output = 100.0;
    lowest_link = 100.0;
    foreach (lengths[k]) begin
      if (k > 0)
        restart_bench();
      p = random_range(0, 3);
      o = random_range(0, 3);
      offset = random_range(0, 63);
      what = $sformatf("round %0d, length %0d, port %0d, output %0d, start %0d", k, lengths[k], p, o, offset);
      for (int v = 0; v < 4; v++)
        set_downstream(o, v, 128, 1);
      hold_output(o, 1);
      power_up();
      wait_cycles(offset);
      for (int v = 0; v < 4; v++) begin
        stream_backlog[p][v] = 4;
        stream_output[p][v] = o;
        stream_vc_mask[p][v] = 1 << v;
        stream_min_length[p][v] = lengths[k];
        stream_max_length[p][v] = lengths[k];
      end

      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        held = 0;
        foreach (board.expected[id])
          held += board.expected[id].sent - board.expected[id].delivered;
      end while (held < 4 * ALLOTMENT - 42 && waited < 2000);
      if (held < 4 * ALLOTMENT - 42)
        fail($sformatf("%s: only %0d flits wait after the credit pause", what, held));
      hold_output(o, 0);

      wait_output_flit(o, 300, what);
      wait_cycles(200);
      link_before = link_flits[p];
      output_before = output_flits[o];
      wait_cycles(drain_window);
      link_rate = percent(link_flits[p] - link_before, drain_window);
      output_rate = percent(output_flits[o] - output_before, drain_window);
      note($sformatf("%s: output at %0.2f%%, link at %0.2f%%", what, output_rate, link_rate));
      if (output_rate < lowest_output)
        lowest_output = output_rate;
      if (link_rate < lowest_link)
        lowest_link = link_rate;
      if (output_rate < 99.9)
        fail($sformatf("%s: output at %0.2f%% of one flit per cycle after the stall", what, output_rate));
      if (link_rate < 99.9)
        fail($sformatf("%s: link at %0.2f%% of one flit per cycle after the stall", what, link_rate));
      clear_streams();
      discard_unsent();
      drain();
      check_counters();
    end
    $display("FIGURE full_port_drain_rate_pct %0.2f", lowest_output);
    $display("FIGURE full_port_drain_link_pct %0.2f", lowest_link);
  endtask

  task automatic restart_bench();
    monitor_on = 0;
    reg_monitor_on = 0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    init_bench();
  endtask

  task automatic run_test(string name);
    test_name = name;
    test_start_cycle = cycle;
    test_errors_start = errors;
    watchdog_cycles = 60000;
    seed_random(seed);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "no_isolation": test_no_isolation();
      "order": test_order(1'b0);
      "churn": test_order(1'b1);
      "isolation": test_isolation();
      "xon_xoff": test_xon_xoff();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "malformed": test_malformed();
      "bank_pressure": test_bank_pressure();
      "gaps": test_gaps();
      "upstream_reset": test_upstream_reset();
      "downstream_reset": test_downstream_reset();
      "message_storm": test_message_storm();
      "stall_backlog": test_stall_backlog();
      "stall_isolated": test_stall_isolated();
      "stall_one_bank": test_stall_one_bank();
      "stall_write_bank": test_stall_write_bank();
      "stall_two_runs": test_stall_two_runs();
      "stall_three_runs": test_stall_three_runs();
      "stall_short_runs": test_stall_short_runs();
      "walker_drain": test_walker_drain();
      "walker_scan": test_walker_scan();
      "iso_refill": test_iso_refill();
      "full_resume": test_full_resume();
      "handover_gap": test_handover_gap();
      "paused_handover": test_paused_handover();
      "spaced_grants": test_spaced_grants();
      "output_contention": test_output_contention();
      "output_sharing": test_output_sharing();
      "root_tokens": test_root_tokens();
      "output_credits": test_output_credits();
      "reg_inflight_reset": test_reg_inflight_reset();
      "held_messages": test_held_messages();
      "full_port": test_full_port();
      "notify_low_vc": test_notify_low_vc();
      "reset_backlog": test_reset_backlog();
      "reset_counts": test_reset_counts();
      "reset_drops": test_reset_drops();
      "open_tail": test_open_tail();
      "open_queues": test_open_queues();
      "iso_turns": test_iso_turns();
      "queue_turns": test_queue_turns();
      "gapped_turns": test_gapped_turns();
      "marker_vc3": test_marker_vc3();
      "port_messages": test_port_messages();
      "marker_other_output": test_marker_other_output();
      "way_records": test_way_records();
      "peer_ways": test_peer_ways();
      "iso_rotation": test_iso_rotation();
      "open_ways": test_open_ways();
      "iso_backlog": test_iso_backlog();
      "walker_join": test_walker_join();
      "walker_yield": test_walker_yield();
      "walker_race": test_walker_race();
      "downstream_reset_records": test_downstream_reset_records();
      "reg_read_core_reset": test_reg_read_core_reset();
      "iso_renumber": test_iso_renumber();
      "xoff_xon_release": test_xoff_xon_release();
      "long_head_repeat": test_long_head_repeat();
      "contention_holder": test_contention_holder();
      "granted_elsewhere": test_granted_elsewhere();
      "full_load_contention": test_full_load_contention();
      "partial_load_contention": test_partial_load_contention();
      "contention_taken_offer": test_contention_taken_offer();
      "single_feed_rate": test_single_feed_rate();
      "gapped_contention": test_gapped_contention();
      "output_shares": test_output_shares();
      "credit_steps": test_credit_steps();
      "single_handover": test_single_handover();
      "single_offer": test_single_offer();
      "sparse_holder": test_sparse_holder();
      "lapsed_turn": test_lapsed_turn();
      "ended_turn": test_ended_turn();
      "hot_spot_cold": test_hot_spot_cold();
      "hot_spot_drawn": test_hot_spot_drawn();
      "hot_spot_spread": test_hot_spot_spread();
      "hot_spot_cold_mixed": test_hot_spot_cold_mixed();
      "detect_reserve": test_detect_reserve();
      "detect_turns": test_detect_turns();
      "full_port_drain": test_full_port_drain();
      default: fail({"unknown test ", test_name});
    endcase
    end_test();
  endtask

  // A run names one test or several, separated by commas, each from its own power-up.
  initial begin
    int start;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug=%d", debug_period));
    void'($value$plusargs("drain_period=%d", drain_period));
    void'($value$plusargs("drain_window=%d", drain_window));
    drain_all_lengths = $test$plusargs("drain_all_lengths");
    void'($value$plusargs("one_bank_flits=%d", one_bank_flits));
    void'($value$plusargs("spot_draws=%d", spot_draws));
    void'($value$plusargs("spread_draws=%d", spread_draws));
    void'($value$plusargs("spread_seed=%d", spread_seed));
    void'($value$plusargs("three_runs_rounds=%d", three_runs_rounds));
    void'($value$plusargs("partial_draws=%d", partial_draws));
    void'($value$plusargs("short_runs_rounds=%d", short_runs_rounds));
    void'($value$plusargs("taken_offer_draws=%d", taken_offer_draws));
    void'($value$plusargs("feed_draws=%d", feed_draws));
    void'($value$plusargs("mixed_seed=%d", mixed_seed));
    init_bench();
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        if (start > 0)
          restart_bench();
        run_test(test_list.substr(start, i - 1));
        start = i + 1;
      end
    finish_run();
  end

endmodule
