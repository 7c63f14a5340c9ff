// Isolation table of a port.
module qm_iso_table
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 16,
  parameter int QUEUES = VCS + ISO_QUEUES,
  parameter int QUEUE_BITS = $clog2(QUEUES)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // QUEUE COUNTS
  input  logic [QUEUES*QUEUE_COUNT_BITS-1:0]  select_count,
  input  logic [QUEUES*QUEUE_COUNT_BITS-1:0]  dequeue_count,
  input  logic [QUEUES*UNREQUESTED_BITS-1:0]  queue_unrequested,
  input  logic [QUEUES-1:0]                   queue_request,
  input  logic [VCS-1:0]                      open_valid,
  input  logic [VCS*QUEUE_BITS-1:0]           open_queue,
  input  logic [ISO_QUEUES-1:0]               lookup_match,
  input  logic [VCS-1:0]                      credit_short,   // upstream holds fewer than 16 credits
  input  logic                                link_busy,      // a flit on the receive link
  input  logic [VCS-1:0]                      front_valid,
  input  logic [VCS*HOP_BITS-1:0]             front_egress,

  // SETTINGS
  input  logic                                isolation_enable,
  input  logic                                detection_enable,
  input  logic [9:0]                          input_threshold,
  input  logic [9:0]                          propagate_threshold,
  input  logic [9:0]                          xoff_level,
  input  logic [9:0]                          xon_level,
  input  logic [15:0]                         release_time,

  // TABLE
  output logic [ISO_QUEUES-1:0]               entry_valid,
  output logic [ISO_QUEUES*KEY_BITS-1:0]      entry_key,
  output logic [ISO_QUEUES*2-1:0]             entry_hops,
  output logic [ISO_QUEUES*VC_BITS-1:0]       entry_vc,
  output logic [QUEUES-1:0]                   queue_hold,

  // CENTRAL
  input  logic                                xq_notify_valid,
  input  logic [HOP_BITS-1:0]                 xq_notify_egress,
  input  logic [VC_BITS-1:0]                  xq_notify_vc,
  input  logic                                xq_msg_valid,
  input  logic [MSG_BITS-1:0]                 xq_msg,
  output logic                                xq_answer_valid,
  output logic [1:0]                          xq_answer_kind,
  output logic [HOP_BITS-1:0]                 xq_answer_egress,
  output logic [VC_BITS-1:0]                  xq_answer_vc,
  output logic                                xq_release_valid,
  output logic [HOP_BITS-1:0]                 xq_release_egress,
  output logic [VC_BITS-1:0]                  xq_release_vc,
  output logic                                xq_msg_ready,

  // UPSTREAM
  input  logic                                link_up,        // rx_link_up, registered
  input  logic                                rx_link_up,
  output logic                                rx_msg_valid,
  output logic [MSG_BITS-1:0]                 rx_msg,
  input  logic                                rx_msg_ready,

  // COUNTER EVENTS
  output logic                                event_allocation,
  output logic                                event_release,
  output logic                                event_dropped_notify
);

  localparam int SETS = ISO_QUEUES / 4;
  localparam int WAYS = 4;
  localparam int PEERS = WAYS - 1;
  localparam int ISO_BITS = $clog2(ISO_QUEUES);
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1;
  localparam int BUFFER_DEPTH = 4;
  localparam int BUFFER_BITS = 4 + 5 + 2 + KEY_BITS + HOP_BITS + VC_BITS;
  localparam int TIMER_BITS = 16;

  // COUNTS
  logic [QUEUE_COUNT_BITS-1:0] selected [QUEUES];
  logic [QUEUE_COUNT_BITS-1:0] dequeued [QUEUES];
  logic [QUEUE_COUNT_BITS-1:0] occupancy [QUEUES];
  logic [UNREQUESTED_BITS-1:0] unrequested [QUEUES];   // after this cycle's request

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      selected[q] = select_count[q*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS];
      dequeued[q] = dequeue_count[q*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS];
      occupancy[q] = selected[q] - dequeued[q];
      unrequested[q] = queue_unrequested[q*UNREQUESTED_BITS +: UNREQUESTED_BITS] - UNREQUESTED_BITS'(queue_request[q]);
    end
  end

  // ENTRIES
  logic [ISO_QUEUES-1:0]       allocated;
  logic [ISO_QUEUES-1:0]       waiting;
  logic [ISO_QUEUES-1:0]       loading;
  logic [KEY_BITS-1:0]         key [ISO_QUEUES];
  logic [1:0]                  hops [ISO_QUEUES];
  logic [VC_BITS-1:0]          vc [ISO_QUEUES];
  logic [ISO_QUEUES-1:0]       down_valid;
  logic [HOP_BITS-1:0]         down_egress [ISO_QUEUES];
  logic [4:0]                  down_queue [ISO_QUEUES];
  logic [ISO_QUEUES-1:0]       down_xoff;
  logic [ISO_QUEUES-1:0]       propagated;
  logic [ISO_QUEUES-1:0]       xoff_sent;
  logic [TIMER_BITS-1:0]       timer [ISO_QUEUES];
  logic [ISO_QUEUES-1:0]       pend_isolation;
  logic [ISO_QUEUES-1:0]       pend_xoff;
  logic [ISO_QUEUES-1:0]       pend_xon;
  logic [ISO_QUEUES-1:0]       pend_release;
  logic [UNREQUESTED_BITS-1:0] standard_ahead [ISO_QUEUES];          // packets up to the marker not yet requested
  logic [UNREQUESTED_BITS-1:0] peer_ahead [ISO_QUEUES][PEERS];

  function automatic int peer_of(input int entry, input int k);
    return (entry / WAYS) * WAYS + ((entry % WAYS) + 1 + k) % WAYS;
  endfunction

  // The same for an entry known only at run time, from its bits, since WAYS is four
  function automatic logic [ISO_BITS-1:0] peer_bits(input logic [ISO_BITS-1:0] entry, input int k);
    return {entry[ISO_BITS-1:2], 2'(entry[1:0] + 2'd1 + 2'(k))};
  endfunction

  always_comb begin
    for (int i = 0; i < ISO_QUEUES; i++) begin
      entry_valid[i] = allocated[i];
      entry_key[i*KEY_BITS +: KEY_BITS] = key[i];
      entry_hops[i*2 +: 2] = hops[i];
      entry_vc[i*VC_BITS +: VC_BITS] = vc[i];
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (q < VCS) begin
        queue_hold[q] = 1'b0;
      end else begin
        queue_hold[q] = waiting[q-VCS] | (down_valid[q-VCS] & down_xoff[q-VCS]);
      end
    end
  end

  // INPUT REGISTERS
  logic                notify_valid_q;
  logic [HOP_BITS-1:0] notify_egress_q;
  logic [VC_BITS-1:0]  notify_vc_q;
  logic                msg_valid_q;
  logic [MSG_BITS-1:0] msg_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_valid_q <= 1'b0;
      notify_egress_q <= '0;
      notify_vc_q <= '0;
      msg_valid_q <= 1'b0;
      msg_q <= '0;
    end else begin
      notify_valid_q <= xq_notify_valid;
      notify_egress_q <= xq_notify_egress;
      notify_vc_q <= xq_notify_vc;
      msg_valid_q <= xq_msg_valid;
      msg_q <= xq_msg;
    end
  end

  // MESSAGE BUFFER
  // oldest message in entry 0
  logic [BUFFER_BITS-1:0] buffer [BUFFER_DEPTH];
  logic [2:0]             buffer_count;
  logic [BUFFER_BITS-1:0] message;
  logic                   message_valid;
  logic [3:0]             message_kind;
  logic [4:0]             message_queue;
  logic [1:0]             message_hops;
  logic [KEY_BITS-1:0]    message_key;
  logic [HOP_BITS-1:0]    message_egress;
  logic [VC_BITS-1:0]     message_vc;

  always_comb begin
    message = buffer[0];
    message_valid = buffer_count != '0;
    {message_kind, message_queue, message_hops, message_key, message_egress, message_vc} = message;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      xq_msg_ready <= 1'b0;
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        buffer[k] <= '0;
      end
    end else begin
      logic [2:0]             count_next;
      logic [2:0]             slot;
      logic [BUFFER_BITS-1:0] arriving;
      arriving = {msg_q[MSG_KIND_LSB +: 4], msg_q[MSG_QUEUE_LSB +: 5], msg_q[MSG_HOPS_LSB +: 2],
                  msg_q[MSG_KEY_LSB +: KEY_BITS], msg_q[MSG_EGRESS_LSB +: HOP_BITS], msg_q[MSG_VC_LSB +: VC_BITS]};
      slot = message_valid ? buffer_count - 1'b1 : buffer_count;
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        if (msg_valid_q && slot == 3'(k)) begin
          buffer[k] <= arriving;
        end else if (message_valid && k < BUFFER_DEPTH - 1) begin
          buffer[k] <= buffer[(k + 1) % BUFFER_DEPTH];
        end
      end
      count_next = buffer_count + 3'(msg_valid_q) - 3'(message_valid);
      buffer_count <= count_next;
      xq_msg_ready <= count_next <= 3'(BUFFER_DEPTH - 2);
    end
  end

  // DOWNSTREAM RECORDS
  logic message_isolation;
  logic [ISO_QUEUES-1:0] record_hit;
  logic [ISO_QUEUES-1:0] output_hit;

  always_comb begin
    message_isolation = message_valid && message_kind == MSG_ISOLATION
                     && (message_hops == 2'd1 || message_hops == 2'd2) && isolation_enable;
    for (int i = 0; i < ISO_QUEUES; i++) begin
      record_hit[i] = down_valid[i] && down_egress[i] == message_egress && down_queue[i] == message_queue;
      output_hit[i] = down_egress[i][HOP_BITS-1 -: 2] == message_egress[HOP_BITS-1 -: 2];
    end
  end

  // ALLOCATION REQUEST
  logic                notify_pending;
  logic [HOP_BITS-1:0] notify_egress;
  logic [VC_BITS-1:0]  notify_vc;
  logic                detect_pending;
  logic [HOP_BITS-1:0] detect_egress;
  logic [VC_BITS-1:0]  detect_vc;
  logic                use_message;
  logic                use_notify;
  logic                use_detect;
  logic [KEY_BITS-1:0] want_key;
  logic [1:0]          want_hops;
  logic [VC_BITS-1:0]  want_vc;

  always_comb begin
    use_message = message_isolation;
    use_notify = !use_message && notify_pending;
    use_detect = !use_message && !notify_pending && detect_pending;
    if (use_message) begin
      want_key = {message_egress, message_key[KEY_BITS-1 -: HOP_BITS],
                  (message_hops == 2'd2) ? message_key[KEY_BITS-HOP_BITS-1 -: HOP_BITS] : HOP_BITS'(0)};
      want_hops = message_hops + 1'b1;
      want_vc = message_vc;
    end else if (use_notify) begin
      want_key = {notify_egress, 12'b0};
      want_hops = 2'd1;
      want_vc = notify_vc;
    end else begin
      want_key = {detect_egress, 12'b0};
      want_hops = 2'd1;
      want_vc = detect_vc;
    end
  end

  // ALLOCATION
  logic                  allocate_any;
  logic [ISO_QUEUES-1:0] present_hit;
  logic                  present;
  logic [SET_BITS-1:0]   want_set;
  logic [ISO_QUEUES-1:0] free_way;
  logic [ISO_QUEUES-1:0] other_walker;   // free, and not in the group of the walker of its VC's standard queue
  logic [ISO_QUEUES-1:0] spare_walker;   // also in a group without an allocated isolation queue
  logic [VCS-1:0]        group_taken;
  logic                  found_free;
  logic [ISO_BITS-1:0]   new_entry;
  logic                  do_allocate;
  logic                  do_drop;
  logic [PEERS-1:0]      new_peer_valid;

  always_comb begin
    allocate_any = use_message | use_notify | use_detect;
    want_set = SET_BITS'(({1'b0, want_key[KEY_BITS-1 -: HOP_BITS]} + (HOP_BITS+1)'(want_vc)) % (HOP_BITS+1)'(SETS));
    for (int i = 0; i < ISO_QUEUES; i++) begin
      present_hit[i] = allocated[i] && key[i] == want_key && hops[i] == want_hops && vc[i] == want_vc && allocate_any;
      free_way[i] = !allocated[i] && !pend_isolation[i] && !pend_xoff[i] && !pend_xon[i] && !pend_release[i]
                  && (i / WAYS) == 32'(want_set);
    end
    present = |present_hit;

    // Own detection leaves the last free way of a set to notifications and downstream messages,
    // because its detections of cold egress ports could otherwise hold every way while a root waits.
    if (use_detect) begin
      found_free = (free_way & (free_way - 1'b1)) != '0;
    end else begin
      found_free = |free_way;
    end

    group_taken = '0;
    for (int i = 0; i < ISO_QUEUES; i++) begin
      group_taken[i % VCS] = group_taken[i % VCS] | allocated[i];
    end
    for (int i = 0; i < ISO_QUEUES; i++) begin
      other_walker[i] = free_way[i] && (VCS + i) % VCS != 32'(want_vc);
      spare_walker[i] = other_walker[i] && !group_taken[i % VCS];
    end
    new_entry = '0;
    for (int i = ISO_QUEUES-1; i >= 0; i--) begin
      if (spare_walker != '0 ? spare_walker[i] : other_walker != '0 ? other_walker[i] : free_way[i]) begin
        new_entry = ISO_BITS'(i);
      end
    end
    do_allocate = allocate_any && isolation_enable && !present && found_free;
    do_drop = allocate_any && !present && (!isolation_enable || !found_free);
    for (int k = 0; k < PEERS; k++) begin
      logic [ISO_BITS-1:0] j;
      logic                prefix;
      j = peer_bits(new_entry, k);
      prefix = key[j][KEY_BITS-1 -: HOP_BITS] == want_key[KEY_BITS-1 -: HOP_BITS]
            && (hops[j] < 2'd2 || key[j][KEY_BITS-HOP_BITS-1 -: HOP_BITS] == want_key[KEY_BITS-HOP_BITS-1 -: HOP_BITS]);
      new_peer_valid[k] = allocated[j] && vc[j] == want_vc && hops[j] < want_hops && prefix;
    end
  end

  // RELEASE CHOICE
  // Choose the entry before the lookup and the allocation request are known, and defer a release that
  // either of them touches to the next cycle, to keep both off the release path.
  logic [ISO_QUEUES-1:0] occupied;
  logic [ISO_QUEUES-1:0] ripe;
  logic [ISO_QUEUES-1:0] expired;
  logic                  release_found;
  logic                  release_any;
  logic [ISO_BITS-1:0]   release_entry;

  always_comb begin
    for (int i = 0; i < ISO_QUEUES; i++) begin
      occupied[i] = selected[VCS+i] != dequeued[VCS+i];
      for (int v = 0; v < VCS; v++) begin
        if (open_valid[v] && open_queue[v*QUEUE_BITS +: QUEUE_BITS] == QUEUE_BITS'(VCS + i)) begin
          occupied[i] = 1'b1;
        end
      end
      expired[i] = allocated[i] && !occupied[i] && ripe[i];
    end
    release_found = |expired;
    release_entry = '0;
    for (int i = ISO_QUEUES-1; i >= 0; i--) begin
      if (expired[i]) begin
        release_entry = ISO_BITS'(i);
      end
    end
    release_any = release_found && !lookup_match[release_entry] && !present_hit[release_entry];
  end

  // LATE COPIES
  // Register the threshold compares of the isolation queues, the release timer compare against
  // RELEASE_TIME and the input threshold of the standard queues. Messages, releases and detection
  // follow them one cycle late.
  logic [ISO_QUEUES-1:0] above_propagate;
  logic [ISO_QUEUES-1:0] above_xoff;
  logic [ISO_QUEUES-1:0] below_xon;
  logic [VCS-1:0]        standard_above;
  logic [9:0]            xoff_early;

  // While the upstream is short of credits on the queue's VC, the Xoff leaves one longest packet
  // below XOFF_LEVEL. The packets that the upstream starts before the Xoff reaches it would
  // otherwise take the slots that the allotment keeps above XOFF_LEVEL for the VC's other flows.
  assign xoff_early = xoff_level > 10'd16 ? xoff_level - 10'd16 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ripe <= '0;
      standard_above <= '0;
      above_propagate <= '0;
      above_xoff <= '0;
      below_xon <= '1;
    end else begin
      for (int i = 0; i < ISO_QUEUES; i++) begin
        above_propagate[i] <= occupancy[VCS+i] > {1'b0, propagate_threshold};
        above_xoff[i] <= occupancy[VCS+i] > {1'b0, credit_short[vc[i]] ? xoff_early : xoff_level};
        below_xon[i] <= occupancy[VCS+i] < {1'b0, xon_level};
        ripe[i] <= timer[i] >= release_time;
      end
      for (int v = 0; v < VCS; v++) begin
        standard_above[v] <= occupancy[v] > {1'b0, input_threshold};
      end
    end
  end

  // UPSTREAM MESSAGE CHOICE
  // one-hot key select per entry
  logic [ISO_QUEUES-1:0] pend_any;
  logic [ISO_QUEUES-1:0] send_first;
  logic [ISO_QUEUES-1:0] send_keyed;
  logic                  send_any;
  logic [ISO_BITS-1:0]   send_entry;
  logic [3:0]            send_kind;
  logic [1:0]            send_hops;
  logic [KEY_BITS-1:0]   send_key;
  logic [VC_BITS-1:0]    send_vc;

  always_comb begin
    pend_any = pend_isolation | pend_xoff | pend_xon | pend_release;
    send_any = |pend_any;
    send_first = pend_any & ~(pend_any - 1'b1);
    send_entry = '0;
    send_hops = '0;
    send_key = '0;
    send_vc = '0;
    for (int i = 0; i < ISO_QUEUES; i++) begin
      send_keyed[i] = send_first[i] & (pend_isolation[i] | (pend_release[i] & !pend_xoff[i] & !pend_xon[i]));
      if (send_first[i]) begin
        send_entry = send_entry | ISO_BITS'(i);
      end
      if (send_keyed[i]) begin
        send_hops = send_hops | hops[i];
        send_key = send_key | key[i];
        send_vc = send_vc | vc[i];
      end
    end
    if (pend_isolation[send_entry]) begin
      send_kind = MSG_ISOLATION;
    end else if (pend_xoff[send_entry]) begin
      send_kind = MSG_XOFF;
    end else if (pend_xon[send_entry]) begin
      send_kind = MSG_XON;
    end else begin
      send_kind = MSG_RELEASE;
    end
  end

  // UPSTREAM MESSAGE REGISTER
  // Hold a message until the upstream takes it and choose the next one only then, so that the pending
  // flags of a queue are its messages not yet offered. rx_msg_ready is used in the cycle it arrives.
  // The message register holds the complement, because the kit's flops have an inverted output only.
  // Its output then reaches the pins without an inverter on each bit. Bits that no sent message sets
  // (kind bit 63, the target, the queue number above ISO_BITS, the egress field and bits 24:0) share
  // one register, which always holds the complement of zero, so that synthesis drops their own flops.
  // A tie in its place would be a constant output, which sign-off's structure check refuses.
  localparam logic [MSG_BITS-1:0] MSG_SENT_BITS = (MSG_BITS'(7) << MSG_KIND_LSB)
                                                | (MSG_BITS'((1 << ISO_BITS) - 1) << MSG_QUEUE_LSB)
                                                | (MSG_BITS'(3) << MSG_HOPS_LSB)
                                                | (MSG_BITS'((1 << KEY_BITS) - 1) << MSG_KEY_LSB)
                                                | (MSG_BITS'(3) << MSG_VC_LSB);

  logic                send_load;
  logic                send_go;
  logic [MSG_BITS-1:0] send_msg;
  logic [MSG_BITS-1:0] rx_msg_n;
  logic                unsent_n;

  always_comb begin
    send_load = !rx_msg_valid || rx_msg_ready;
    send_go = send_any && send_load && link_up;
    send_msg = '0;
    send_msg[MSG_KIND_LSB +: 4] = send_go ? send_kind : MSG_NONE;
    send_msg[MSG_QUEUE_LSB +: 5] = 5'(send_entry);
    send_msg[MSG_HOPS_LSB +: 2] = send_hops;
    send_msg[MSG_KEY_LSB +: KEY_BITS] = send_key;
    send_msg[MSG_VC_LSB +: VC_BITS] = send_vc;
  end

  assign rx_msg = ~(rx_msg_n & MSG_SENT_BITS | {MSG_BITS{unsent_n}} & ~MSG_SENT_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_msg_valid <= 1'b0;
      rx_msg_n <= '1;
      unsent_n <= 1'b1;
    end else begin
      unsent_n <= 1'b1;
      if (send_load) begin
        rx_msg_valid <= send_go;
        rx_msg_n <= ~send_msg;
      end

      // drop a message not yet taken, because the upstream has lost its queues
      if (!rx_link_up || !link_up) begin
        rx_msg_valid <= 1'b0;
      end
    end
  end

  // NOTIFICATION, DETECTION AND ANSWERS
  logic [1:0] detect_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_pending <= 1'b0;
      notify_egress <= '0;
      notify_vc <= '0;
      detect_pending <= 1'b0;
      detect_egress <= '0;
      detect_vc <= '0;
      detect_pointer <= '0;
      xq_answer_valid <= 1'b0;
      xq_answer_kind <= '0;
      xq_answer_egress <= '0;
      xq_answer_vc <= '0;
      xq_release_valid <= 1'b0;
      xq_release_egress <= '0;
      xq_release_vc <= '0;
      event_allocation <= 1'b0;
      event_release <= 1'b0;
      event_dropped_notify <= 1'b0;
    end else begin
      if (notify_valid_q) begin
        notify_pending <= 1'b1;
        notify_egress <= notify_egress_q;
        notify_vc <= notify_vc_q;
      end else if (use_notify) begin
        notify_pending <= 1'b0;
      end

      // A request taken in this cycle frees the register for the standard queue under the pointer,
      // so that no queue loses its turn to the one before it.
      detect_pointer <= detect_pointer + 1'b1;
      if ((use_detect || !detect_pending) && isolation_enable && detection_enable && front_valid[detect_pointer]
          && standard_above[detect_pointer]) begin
        detect_pending <= 1'b1;
        detect_egress <= front_egress[detect_pointer*HOP_BITS +: HOP_BITS];
        detect_vc <= detect_pointer;
      end else if (use_detect) begin
        detect_pending <= 1'b0;
      end

      xq_answer_valid <= use_notify;
      xq_answer_egress <= notify_egress;
      xq_answer_vc <= notify_vc;
      if (present) begin
        xq_answer_kind <= ANSWER_PRESENT;
      end else if (do_allocate) begin
        xq_answer_kind <= ANSWER_ALLOCATED;
      end else begin
        xq_answer_kind <= ANSWER_DROPPED;
      end

      xq_release_valid <= release_any && hops[release_entry] == 2'd1;
      xq_release_egress <= key[release_entry][KEY_BITS-1 -: HOP_BITS];
      xq_release_vc <= vc[release_entry];

      event_allocation <= do_allocate;
      event_release <= release_any;
      event_dropped_notify <= do_drop;
    end
  end

  // ENTRY UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      waiting <= '0;
      loading <= '0;
      down_valid <= '0;
      down_xoff <= '0;
      propagated <= '0;
      xoff_sent <= '0;
      pend_isolation <= '0;
      pend_xoff <= '0;
      pend_xon <= '0;
      pend_release <= '0;
      for (int i = 0; i < ISO_QUEUES; i++) begin
        key[i] <= '0;
        hops[i] <= '0;
        vc[i] <= '0;
        down_egress[i] <= '0;
        down_queue[i] <= '0;
        timer[i] <= '0;
        standard_ahead[i] <= '0;
        for (int k = 0; k < PEERS; k++) begin
          peer_ahead[i][k] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < ISO_QUEUES; i++) begin
        logic sent;
        logic sent_xoff;
        logic sent_xon;
        logic want_off;
        logic want_on;
        logic markers_left;

        // markers
        // Markers hold all ones from the allocation to the load, except a peer marker without a peer.
        if (loading[i]) begin
          loading[i] <= 1'b0;
          standard_ahead[i] <= unrequested[QUEUE_BITS'(vc[i])];
          for (int k = 0; k < PEERS; k++) begin
            peer_ahead[i][k] <= peer_ahead[i][k][0] ? unrequested[VCS + peer_of(i, k)] : '0;
          end
        end else begin
          if (queue_request[QUEUE_BITS'(vc[i])] && standard_ahead[i] != '0) begin
            standard_ahead[i] <= standard_ahead[i] - 1'b1;
          end
          for (int k = 0; k < PEERS; k++) begin
            if (queue_request[VCS + peer_of(i, k)] && peer_ahead[i][k] != '0) begin
              peer_ahead[i][k] <= peer_ahead[i][k] - 1'b1;
            end
          end
        end
        // Let the queue request in the cycle after its last marked request, to keep the output busy.
        markers_left = loading[i]
                    || (standard_ahead[i] != '0 && !(standard_ahead[i] == 1 && queue_request[QUEUE_BITS'(vc[i])]));
        for (int k = 0; k < PEERS; k++) begin
          markers_left = markers_left
                      || (peer_ahead[i][k] != '0 && !(peer_ahead[i][k] == 1 && queue_request[VCS + peer_of(i, k)]));
        end
        if (allocated[i] && !markers_left) begin
          waiting[i] <= 1'b0;
        end

        // release timer
        // Hold it while the upstream is short of credits on the queue's VC or sends other flows,
        // because the queue's flows may then wait upstream with the queue empty.
        if (!allocated[i] || occupied[i]) begin
          timer[i] <= '0;
        end else if (timer[i] != '1 && !credit_short[vc[i]] && !link_busy) begin
          timer[i] <= timer[i] + 1'b1;
        end

        // downstream records
        if (message_valid && record_hit[i]) begin
          if (message_kind == MSG_XOFF) begin
            down_xoff[i] <= 1'b1;
          end
          if (message_kind == MSG_XON) begin
            down_xoff[i] <= 1'b0;
          end
          if (message_kind == MSG_RELEASE) begin
            down_valid[i] <= 1'b0;
            down_xoff[i] <= 1'b0;
          end
        end
        if (message_valid && message_kind == MSG_DOWN_RESET && output_hit[i]) begin
          down_valid[i] <= 1'b0;
          down_xoff[i] <= 1'b0;
        end
        // An isolation for another number of a held key can overtake the release of the old number,
        // so the record moves to the new number and drops the old Xoff.
        if (use_message && present_hit[i] && !record_hit[i]) begin
          down_valid[i] <= 1'b1;
          down_egress[i] <= message_egress;
          down_queue[i] <= message_queue;
          down_xoff[i] <= 1'b0;
        end

        // upstream messages and cancels
        // Decode the kind sent from the entry's flags, to keep the encoded choice off this path.
        sent = send_first[i] && send_load && link_up;
        sent_xoff = sent && !pend_isolation[i] && pend_xoff[i];
        sent_xon = sent && !pend_isolation[i] && !pend_xoff[i] && pend_xon[i];
        if (sent) begin
          if (pend_isolation[i]) begin
            pend_isolation[i] <= 1'b0;
          end else if (pend_xoff[i]) begin
            pend_xoff[i] <= 1'b0;
          end else if (pend_xon[i]) begin
            pend_xon[i] <= 1'b0;
          end else begin
            pend_release[i] <= 1'b0;
          end
        end
        if (allocated[i] && link_up && !propagated[i] && hops[i] != 2'd3 && above_propagate[i]) begin
          propagated[i] <= 1'b1;
          pend_isolation[i] <= 1'b1;
        end
        want_off = allocated[i] && propagated[i] && !xoff_sent[i] && above_xoff[i];
        want_on = allocated[i] && propagated[i] && xoff_sent[i] && below_xon[i];
        if (want_off) begin
          xoff_sent[i] <= 1'b1;
          if (pend_xon[i] && !sent_xon) begin
            pend_xon[i] <= 1'b0;
          end else begin
            pend_xoff[i] <= 1'b1;
          end
        end
        if (want_on) begin
          xoff_sent[i] <= 1'b0;
          if (pend_xoff[i] && !sent_xoff) begin
            pend_xoff[i] <= 1'b0;
          end else begin
            pend_xon[i] <= 1'b1;
          end
        end

        // release and its markers
        for (int k = 0; k < PEERS; k++) begin
          if (release_any && release_entry == ISO_BITS'(peer_of(i, k))) begin
            peer_ahead[i][k] <= '0;
          end
        end
        if (release_any && release_entry == ISO_BITS'(i)) begin
          allocated[i] <= 1'b0;
          waiting[i] <= 1'b0;
          loading[i] <= 1'b0;
          standard_ahead[i] <= '0;
          for (int k = 0; k < PEERS; k++) begin
            peer_ahead[i][k] <= '0;
          end
          down_valid[i] <= 1'b0;
          down_xoff[i] <= 1'b0;
          propagated[i] <= 1'b0;
          xoff_sent[i] <= 1'b0;
          pend_xoff[i] <= 1'b0;
          pend_release[i] <= propagated[i];
          // An Xoff that has left gets its Xon ahead of the release, also when the late XON_LEVEL
          // compare has not yet let the Xon fall due. A pending Xoff is withdrawn instead.
          if (xoff_sent[i] && (!pend_xoff[i] || sent_xoff)) begin
            pend_xon[i] <= 1'b1;
          end
        end

        // allocation
        if (do_allocate && new_entry == ISO_BITS'(i)) begin
          allocated[i] <= 1'b1;
          waiting[i] <= 1'b1;
          loading[i] <= 1'b1;
          key[i] <= want_key;
          hops[i] <= want_hops;
          vc[i] <= want_vc;
          standard_ahead[i] <= '1;
          for (int k = 0; k < PEERS; k++) begin
            peer_ahead[i][k] <= {UNREQUESTED_BITS{new_peer_valid[k]}};
          end
          down_valid[i] <= use_message;
          down_egress[i] <= message_egress;
          down_queue[i] <= message_queue;
          down_xoff[i] <= 1'b0;
          propagated[i] <= 1'b0;
          xoff_sent[i] <= 1'b0;
          timer[i] <= '0;
        end
      end

      // on link down nothing falls due, and every queue must be propagated again
      if (!link_up) begin
        propagated <= '0;
        xoff_sent <= '0;
        pend_isolation <= '0;
        pend_xoff <= '0;
        pend_xon <= '0;
        pend_release <= '0;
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

  // offered message kept
  logic                offered_valid;
  logic [MSG_BITS-1:0] offered_msg;

  // release timer held while the upstream is busy
  logic [ISO_QUEUES-1:0] timer_frozen;
  logic [TIMER_BITS-1:0] timer_seen [ISO_QUEUES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ISO_QUEUES; i++) begin
      timer_frozen[i] <= rst_n && allocated[i] && !occupied[i] && (credit_short[vc[i]] || link_busy)
                      && !(do_allocate && new_entry == ISO_BITS'(i));
      timer_seen[i] <= timer[i];
    end
    if (rst_n && reset_seen) begin
      for (int i = 0; i < ISO_QUEUES; i++) begin
        assert (!timer_frozen[i] || timer[i] == timer_seen[i])
          else $error("release timer of queue %0d counted while the upstream was busy", VCS + i);
      end
    end
  end

  always_ff @(posedge clk) begin
    offered_valid <= rst_n && rx_msg_valid && !rx_msg_ready && rx_link_up && link_up;
    offered_msg <= rx_msg;
    if (rst_n && reset_seen) begin
      assert (!(msg_valid_q && buffer_count == 3'(BUFFER_DEPTH) && !message_valid));
      assert ($onehot0(present_hit));
      assert ((~rx_msg_n & ~MSG_SENT_BITS) == '0)
        else $error("upstream message %h sets a bit outside the sent fields", ~rx_msg_n);
      for (int i = 0; i < ISO_QUEUES; i++) begin
        assert (!queue_request[VCS+i] || !waiting[i])
          else $error("isolation queue %0d requested before its markers were met", VCS + i);
        // a marker counts part of its queue's unrequested packets, so it can never ask for more
        if (allocated[i] && !loading[i]) begin
          assert (standard_ahead[i] <= queue_unrequested[vc[i]*UNREQUESTED_BITS +: UNREQUESTED_BITS])
            else $error("marker of queue %0d ahead of standard queue %0d", VCS + i, vc[i]);
          for (int k = 0; k < PEERS; k++) begin
            assert (peer_ahead[i][k] <= queue_unrequested[(VCS + peer_of(i, k))*UNREQUESTED_BITS +: UNREQUESTED_BITS])
              else $error("marker of queue %0d ahead of queue %0d", VCS + i, VCS + peer_of(i, k));
          end
        end
      end
      if (offered_valid) begin
        assert (rx_msg_valid && rx_msg == offered_msg)
          else $error("upstream message %h lost before it was taken", offered_msg);
      end
    end
  end
`endif

endmodule
