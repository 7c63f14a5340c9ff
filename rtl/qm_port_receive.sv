// Receive stage of a port.
module qm_port_receive
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 16,
  parameter int QUEUES = VCS + ISO_QUEUES,
  parameter int QUEUE_BITS = $clog2(QUEUES),
  parameter int DESC_BITS = HOP_BITS + VC_BITS + LENGTH_BITS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // RECEIVE LINK
  input  logic                                  rx_valid,
  input  logic [VC_BITS-1:0]                    rx_vc,
  input  logic                                  rx_head,
  input  logic                                  rx_tail,
  input  logic                                  rx_error,
  input  logic [FLIT_BITS-1:0]                  rx_data,
  input  logic                                  rx_link_up,
  output logic                                  rx_ready,
  output logic [VCS-1:0]                        rx_credit,
  output logic                                  link_up,           // rx_link_up, registered
  output logic [VCS-1:0]                        credit_short,      // upstream holds fewer than 16 credits
  output logic                                  link_busy,         // a flit on the link

  // ISOLATION TABLE
  input  logic [ISO_QUEUES-1:0]                 entry_valid,
  input  logic [ISO_QUEUES*KEY_BITS-1:0]        entry_key,
  input  logic [ISO_QUEUES*2-1:0]               entry_hops,
  input  logic [ISO_QUEUES*VC_BITS-1:0]         entry_vc,
  output logic [ISO_QUEUES-1:0]                 lookup_match,      // head at lookup matches the entry
  output logic [VCS-1:0]                        open_valid,
  output logic [VCS*QUEUE_BITS-1:0]             open_queue,

  // SELECT
  output logic                                  select_valid,
  output logic [QUEUE_BITS-1:0]                 select_queue,
  output logic                                  select_head,
  output logic                                  select_tail,
  output logic [DESC_BITS-1:0]                  select_desc,
  output logic [QUEUES*QUEUE_COUNT_BITS-1:0]    select_count,

  // WRITE STAGE
  output logic                                  write_valid,
  output logic [QUEUE_BITS-1:0]                 write_queue,
  output logic                                  write_head,
  output logic                                  write_tail,
  output logic                                  write_error,
  output logic [VC_BITS-1:0]                    write_vc,
  output logic [DESC_BITS-1:0]                  write_desc,
  output logic [FLIT_BITS-1:0]                  write_data,

  // FREED SLOTS
  input  logic                                  free_valid,
  input  logic [VC_BITS-1:0]                    free_vc,

  // ENQUEUE EVENT
  output logic                                  xq_enqueue_valid,
  output logic [HOP_BITS-1:0]                   xq_enqueue_egress,
  output logic [VC_BITS-1:0]                    xq_enqueue_vc,

  // COUNTER EVENTS
  output logic                                  event_drop,
  output logic                                  event_closed
);

  localparam int CREDIT_BITS = 7;
  localparam int HELD_BITS = 7;

  // FILLER SOURCE
  // Close the packets left open by a link fall with fillers. They enter the receive register in cycles
  // without a link flit and take the normal path into the queue of their packet.
  logic                   fill_busy;
  logic [VC_BITS-1:0]     fill_vc;
  logic [LENGTH_BITS-1:0] fill_left;              // fillers still to send, the tail included
  logic                   take;
  logic                   inject;
  logic                   fill_last;

  always_comb begin
    take = rx_valid && rx_link_up;
    inject = fill_busy && !take;
    fill_last = fill_left == LENGTH_BITS'(1);
  end

  // RECEIVE REGISTER
  logic                 valid_q;
  logic [VC_BITS-1:0]   vc_q;
  logic                 head_q;
  logic                 tail_q;
  logic                 error_q;
  logic                 filler_q;
  logic [FLIT_BITS-1:0] data_q;
  logic                 ready_seen;
  logic                 receive_clk;

  qm_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (rx_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      vc_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      error_q <= 1'b0;
      filler_q <= 1'b0;
      ready_seen <= 1'b0;
      rx_ready <= 1'b0;
      link_up <= 1'b1;                            // see LINK STATE
    end else begin
      valid_q <= take || inject;
      vc_q <= take ? rx_vc : fill_vc;
      head_q <= take && rx_head;
      tail_q <= take ? rx_tail : fill_last;
      error_q <= take ? rx_error : fill_last;
      filler_q <= inject;
      ready_seen <= rx_ready;
      rx_ready <= 1'b1;
      link_up <= rx_link_up;
    end
  end

  // Filler data is zeroed at the lookup, so the link data register keeps its plain path.
  always_ff @(posedge receive_clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= rx_data;
    end
  end

  // ROUTE KEY
  logic [POINTER_BITS-1:0] pointer;
  logic [HOP_BITS-1:0]     hop [ROUTE_HOPS];
  logic [HOP_BITS-1:0]     key_hop [KEY_HOPS];
  logic [KEY_BITS-1:0]     route_key;

  always_comb begin
    pointer = data_q[HEADER_POINTER_LSB +: POINTER_BITS];
    for (int k = 0; k < ROUTE_HOPS; k++) begin
      hop[k] = data_q[HEADER_HOPS_LSB + HOP_BITS*k +: HOP_BITS];
    end
    for (int j = 0; j < KEY_HOPS; j++) begin
      logic [POINTER_BITS:0] index;
      index = {1'b0, pointer} + (POINTER_BITS+1)'(j);
      key_hop[j] = index[POINTER_BITS] ? '0 : hop[index[POINTER_BITS-1:0]];
    end
    route_key = {key_hop[0], key_hop[1], key_hop[2]};
  end

  // TABLE LOOKUP
  logic [ISO_QUEUES-1:0] match;
  logic [ISO_QUEUES-1:0] match_long;
  logic [ISO_QUEUES-1:0] hops_two;
  logic [ISO_QUEUES-1:0] hops_three;

  always_comb begin
    for (int i = 0; i < ISO_QUEUES; i++) begin
      logic [KEY_BITS-1:0] key;
      logic [1:0]          hops;
      key = entry_key[i*KEY_BITS +: KEY_BITS];
      hops = entry_hops[i*2 +: 2];
      hops_two[i] = (hops == 2'd2);
      hops_three[i] = (hops == 2'd3);
      match[i] = entry_valid[i]
               & (entry_vc[i*VC_BITS +: VC_BITS] == vc_q)
               & (key[17:12] == route_key[17:12])
               & ((hops < 2'd2) | (key[11:6] == route_key[11:6]))
               & ((hops < 2'd3) | (key[5:0] == route_key[5:0]));
    end
    if (|(match & hops_three)) begin
      match_long = match & hops_three;
    end else if (|(match & hops_two)) begin
      match_long = match & hops_two;
    end else begin
      match_long = match & ~hops_two & ~hops_three;
    end
  end

  // OPEN-PACKET RECORDS
  logic [VCS-1:0]         rec_open;
  logic [VCS-1:0]         rec_discard;
  logic [QUEUE_BITS-1:0]  rec_queue [VCS];
  logic [HOP_BITS-1:0]    rec_egress [VCS];
  logic [LENGTH_BITS-1:0] rec_left [VCS];           // flits still due after the last one taken

  logic                  iso_hit;
  logic [QUEUE_BITS-1:0] iso_queue;

  always_comb begin
    iso_hit = |match_long;
    iso_queue = '0;
    for (int i = 0; i < ISO_QUEUES; i++) begin
      if (match_long[i]) begin
        iso_queue = iso_queue | QUEUE_BITS'(VCS + i);
      end
    end
  end

  // CREDITS IN USE
  // Count a credit from the cycle it is registered toward the pin, so that the count is never below
  // what a conforming upstream holds. Every flit is charged, also one sent without credit, so the
  // count can go below zero until the credits of its dropped flits come back. A negative count is read
  // as zero before the VC multiplexer, which keeps the sign off the path after it.
  logic signed [8:0]      outstanding [VCS];
  logic [VCS-1:0]         outstanding_small;           // below 16, negative included
  logic [LENGTH_BITS-1:0] outstanding_low [VCS];
  logic [LENGTH_BITS-1:0] length;
  logic                   too_long;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      outstanding_small[v] = outstanding[v][8] || outstanding[v][7:LENGTH_BITS] == '0;
      outstanding_low[v] = outstanding[v][8] ? '0 : outstanding[v][LENGTH_BITS-1:0];
    end
    length = data_q[HEADER_LENGTH_LSB +: LENGTH_BITS];
    too_long = outstanding_small[vc_q] && length >= outstanding_low[vc_q];
  end

  // QUEUE SELECT
  logic                  flit_valid;
  logic                  cur_open;
  logic                  cur_discard;
  logic                  drop;
  logic                  accept;
  logic [QUEUE_BITS-1:0] queue;
  logic [HOP_BITS-1:0]   egress;

  always_comb begin
    flit_valid = valid_q & ready_seen;
    cur_open = rec_open[vc_q];
    cur_discard = rec_discard[vc_q];
    if (cur_discard) begin
      drop = 1'b1;
    end else if (head_q) begin
      drop = cur_open | too_long;
    end else begin
      drop = !cur_open;
    end
    drop = drop & flit_valid;
    accept = flit_valid & !drop;
    if (head_q) begin
      queue = iso_hit ? iso_queue : QUEUE_BITS'(vc_q);
      egress = key_hop[0];
    end else begin
      queue = rec_queue[vc_q];
      egress = rec_egress[vc_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_open <= '0;
      rec_discard <= '0;
      for (int v = 0; v < VCS; v++) begin
        rec_queue[v] <= '0;
        rec_egress[v] <= '0;
        rec_left[v] <= '0;
      end
    end else begin
      if (flit_valid) begin
        if (cur_discard) begin
          if (tail_q) begin
            rec_discard[vc_q] <= 1'b0;
          end
        end else if (head_q && (cur_open || too_long)) begin
          rec_discard[vc_q] <= !tail_q;
        end else if (head_q) begin
          rec_open[vc_q] <= !tail_q;
          rec_queue[vc_q] <= queue;
          rec_egress[vc_q] <= egress;
          rec_left[vc_q] <= length;
        end else if (cur_open) begin
          if (tail_q) begin
            rec_open[vc_q] <= 1'b0;
          end
          rec_left[vc_q] <= rec_left[vc_q] - 1'b1;
        end
      end

      // the upstream has dropped the packets that were being discarded
      if (!link_up) begin
        rec_discard <= '0;
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      open_valid[v] = rec_open[v];
      open_queue[v*QUEUE_BITS +: QUEUE_BITS] = rec_queue[v];
    end
    lookup_match = match & {ISO_QUEUES{flit_valid & head_q}};
    select_valid = accept;
    select_queue = queue;
    select_head = head_q;
    select_tail = tail_q;
    select_desc = {egress, vc_q, length};
  end

  // SELECT COUNTS
  logic [QUEUE_COUNT_BITS-1:0] count [QUEUES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        count[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (accept && queue == QUEUE_BITS'(q)) begin
          count[q] <= count[q] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      select_count[q*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] = count[q];
    end
  end

  // LOOKUP REGISTER
  logic                 write_filler;
  logic                 write_clk;
  logic [FLIT_BITS-1:0] data_out;

  always_comb begin
    data_out = filler_q ? '0 : data_q;
    if (head_q) begin
      data_out[HEADER_POINTER_LSB +: POINTER_BITS] = pointer + 1'b1;
    end
  end

  qm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (accept | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_queue <= '0;
      write_head <= 1'b0;
      write_tail <= 1'b0;
      write_error <= 1'b0;
      write_filler <= 1'b0;
      write_desc <= '0;
      event_drop <= 1'b0;
      event_closed <= 1'b0;
    end else begin
      write_valid <= accept;
      write_queue <= queue;
      write_head <= head_q;
      write_tail <= tail_q;
      write_error <= tail_q && error_q;
      write_filler <= filler_q;
      write_desc <= select_desc;
      event_drop <= drop;
      event_closed <= accept && filler_q && tail_q;
    end
  end

  // The enqueue report and the write stage's VC are taken from the written descriptor
  assign write_vc = write_desc[LENGTH_BITS +: VC_BITS];
  assign xq_enqueue_valid = write_valid;
  assign xq_enqueue_egress = write_desc[LENGTH_BITS + VC_BITS +: HOP_BITS];
  assign xq_enqueue_vc = write_desc[LENGTH_BITS +: VC_BITS];

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= data_out;
    end
  end

  // FLITS HELD PER VC
  // one cycle behind the lookup
  logic [HELD_BITS-1:0] held [VCS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        held[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic written;
        logic freed;
        written = write_valid && write_vc == VC_BITS'(v);
        freed = free_valid && free_vc == VC_BITS'(v);
        held[v] <= held[v] + HELD_BITS'(written) - HELD_BITS'(freed);
      end
    end
  end

  // LINK STATE
  // Reopen the link after a fall only once it is up and the last filler is counted as held, because the
  // recount of credits must see every filler. Reset leaves the link up and open, so that the allotment
  // leaves as soon as rx_ready is high. With the pin low the link closes in the cycle after reset.
  logic               link_open;
  logic [VCS-1:0]     fill_pending;
  logic               closing;
  logic               reopen;
  logic               fill_start;
  logic [VC_BITS-1:0] fill_first;

  always_comb begin
    closing = fill_busy || fill_pending != '0 || filler_q || write_filler;
    reopen = !link_open && link_up && !closing;
    fill_start = !fill_busy && fill_pending != '0;
    fill_first = '0;
    for (int v = VCS-1; v >= 0; v--) begin
      if (fill_pending[v]) begin
        fill_first = VC_BITS'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_open <= 1'b1;
      fill_pending <= '0;
      fill_busy <= 1'b0;
      fill_vc <= '0;
      fill_left <= '0;
    end else begin
      if (link_open && !link_up) begin
        link_open <= 1'b0;
        fill_pending <= rec_open;
      end else if (reopen) begin
        link_open <= 1'b1;
      end

      if (fill_start) begin
        fill_busy <= 1'b1;
        fill_vc <= fill_first;
        fill_left <= (rec_left[fill_first] == '0) ? LENGTH_BITS'(1) : rec_left[fill_first];
        fill_pending[fill_first] <= 1'b0;
      end else if (inject) begin
        fill_left <= fill_left - 1'b1;
        if (fill_last) begin
          fill_busy <= 1'b0;
        end
      end
    end
  end

  // LINK CREDITS
  // Gate only the credit flops with rx_link_up, to keep the pin off the counters. A credit that it holds
  // back is counted as sent, which is harmless because the link then closes and the counts are set again.
  logic [CREDIT_BITS-1:0] credit_count [VCS];
  logic                   credit_enable;

  assign credit_enable = rx_ready && link_open && link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= '0;
      for (int v = 0; v < VCS; v++) begin
        credit_count[v] <= CREDIT_BITS'(VC_ALLOTMENT);
        outstanding[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VCS; v++) begin
        logic send;
        logic from_drop;
        logic from_free;
        logic used;
        send = credit_enable && credit_count[v] != '0;
        from_drop = drop && vc_q == VC_BITS'(v);
        from_free = free_valid && free_vc == VC_BITS'(v);
        used = flit_valid && !filler_q && vc_q == VC_BITS'(v);
        rx_credit[v] <= send && rx_link_up;
        if (reopen) begin
          credit_count[v] <= CREDIT_BITS'(VC_ALLOTMENT) - CREDIT_BITS'(held[v]) + CREDIT_BITS'(from_free);
        end else begin
          credit_count[v] <= credit_count[v] + CREDIT_BITS'(from_drop) + CREDIT_BITS'(from_free) - CREDIT_BITS'(send);
        end
        if (!link_open) begin
          outstanding[v] <= '0;
        end else begin
          outstanding[v] <= outstanding[v] + 9'(send) - 9'(used);
        end
      end
    end
  end

  // CREDIT SHORTAGE
  // A tile upstream sends no packet on a VC while it holds fewer than 16 credits, and it sends the
  // flows that it has not isolated first. An isolation queue of that VC can therefore stand empty
  // while its flows wait upstream, in a cycle with few credits or with a flit on the link.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_short[v] = link_open && outstanding_small[v];
    end
    link_busy = link_open && flit_valid && !filler_q;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int v = 0; v < VCS; v++) begin
        assert (held[v] <= HELD_BITS'(VC_ALLOTMENT))
          else $error("vc %0d holds %0d flits, more than its allotment", v, held[v]);
        assert (outstanding[v] <= 9'sd128 && outstanding[v] >= -9'sd128)
          else $error("vc %0d has %0d credits in use", v, outstanding[v]);
      end
      // fillers stay inside their open packet
      if (flit_valid && filler_q) begin
        assert (cur_open && !cur_discard && rec_left[vc_q] != '0 && tail_q == (rec_left[vc_q] == LENGTH_BITS'(1)))
          else $error("filler on vc %0d outside its packet", vc_q);
      end
    end
  end
`endif

endmodule
