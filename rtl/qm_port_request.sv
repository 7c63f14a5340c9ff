// Request side of a port toward the central partition.
module qm_port_request
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 16,
  parameter int QUEUES = VCS + ISO_QUEUES,
  parameter int QUEUE_BITS = $clog2(QUEUES),
  parameter int DESC_BITS = HOP_BITS + VC_BITS + LENGTH_BITS,
  parameter int STANDARD_DEPTH = 4,
  parameter int ISO_DEPTH = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // LOOKUP
  input  logic                               select_valid,
  input  logic [QUEUE_BITS-1:0]              select_queue,
  input  logic                               select_head,
  input  logic                               select_tail,
  input  logic [DESC_BITS-1:0]               select_desc,

  // WRITE STAGE
  input  logic                               write_valid,
  input  logic [QUEUE_BITS-1:0]              write_queue,
  input  logic                               write_tail,
  input  logic                               bank_room,

  // DESCRIPTORS FROM LINK WORDS
  output logic                               write_missing,     // head at write whose descriptor was not pushed
  input  logic [QUEUES-1:0]                  refill_valid,
  input  logic [QUEUES*DESC_BITS-1:0]        refill_desc,
  output logic [QUEUES-1:0]                  queue_missing,
  output logic [QUEUES-1:0]                  queue_full,

  // ELIGIBILITY
  input  logic [QUEUES-1:0]                  queue_hold,        // waiting for a marker or in Xoff
  input  logic [ISO_QUEUES*VC_BITS-1:0]      queue_vc,          // VC of each isolation queue
  output logic [QUEUES*UNREQUESTED_BITS-1:0] queue_unrequested, // heads selected up to the previous cycle and not yet requested
  output logic [QUEUES-1:0]                  queue_request,     // the front packet is requested in this cycle
  output logic [VCS-1:0]                     front_valid,       // standard queues, for detection
  output logic [VCS*HOP_BITS-1:0]            front_egress,

  // CENTRAL
  input  logic [OUTPUTS*VCS-1:0]             xq_credit_ok,
  input  logic                               xq_grant_valid,
  input  logic [1:0]                         xq_grant_output,
  output logic [OUTPUTS-1:0]                 xq_req_valid,
  output logic [OUTPUTS*VC_BITS-1:0]         xq_req_vc,
  output logic [OUTPUTS*LENGTH_BITS-1:0]     xq_req_length,
  output logic [OUTPUTS-1:0]                 xq_req_whole,      // the packet is whole before it can be granted
  output logic                               xq_tail_valid,     // a tail was read in the previous cycle
  output logic [1:0]                         xq_tail_output,
  output logic                               xq_read_steady,    // reads of known grants do not pause from the previous cycle to two cycles on
  output logic [OUTPUTS-1:0]                 xq_output_whole,   // every packet requested toward the output has its tail written, with bank room

  // READ LIST
  output logic                               packet_valid,
  output logic [QUEUE_BITS-1:0]              packet_queue,
  output logic [HOP_BITS-1:0]                packet_egress,
  output logic                               packet_last,       // next flit read is the packet's tail
  input  logic                               read_issue
);

  localparam int MISSING_BITS = 7;          // a queue holds one VC, so at most VC_ALLOTMENT packets
  localparam int COMPLETE_BITS = 7;       // packets of one queue, at most the credits of its VC
  localparam int OUTSTANDING = 6;
  localparam int READ_LIST_DEPTH = 16;
  localparam int PENDING_BITS = 5;
  localparam int ISO_BITS = $clog2(ISO_QUEUES);
  localparam int ENTRY_BITS = QUEUE_BITS + HOP_BITS + LENGTH_BITS;

  // BOUNDARY REGISTERS
  logic [OUTPUTS*VCS-1:0] credit_ok_q;
  logic                   grant_valid_q;
  logic [1:0]             grant_output_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok_q <= '0;
      grant_valid_q <= 1'b0;
      grant_output_q <= '0;
    end else begin
      credit_ok_q <= xq_credit_ok;
      grant_valid_q <= xq_grant_valid;
      grant_output_q <= xq_grant_output;
    end
  end

  // QUEUE STATE
  logic [QUEUES-1:0]       fifo_filled;
  logic [QUEUES-1:0]       fifo_full;
  logic [MISSING_BITS-1:0] missing [QUEUES];
  logic [2:0]              outstanding [QUEUES];
  logic [PENDING_BITS-1:0] pending [QUEUES];       // requested and not yet read to the tail
  logic [1:0]              request_output [QUEUES];
  logic [DESC_BITS-1:0]    front [QUEUES];
  logic [COMPLETE_BITS-1:0] complete [QUEUES];   // packets with their tail written and not yet read
  logic [QUEUES-1:0]       whole;                // the next packet to request has its tail written

  // OUTSTANDING REQUESTS PER OUTPUT
  logic [ENTRY_BITS-1:0]   waiting_entry [OUTPUTS][OUTSTANDING];
  logic [2:0]              waiting_read [OUTPUTS];
  logic [2:0]              waiting_write [OUTPUTS];
  logic [2:0]              waiting_count [OUTPUTS];
  logic [OUTPUTS-1:0]      waiting_room;
  logic [ENTRY_BITS-1:0]   waiting_front [OUTPUTS];   // copy of the oldest entry, so a grant reads four flops
  logic [PENDING_BITS-1:0] total;
  logic                    list_room;

  // ELIGIBILITY
  logic [QUEUES-1:0] eligible;
  logic [QUEUES-1:0] last_granted;      // the only outstanding request is granted now
  logic [1:0]        front_output [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [VC_BITS-1:0] vc;
      front_output[q] = front[q][DESC_BITS-1 -: 2];
      vc = front[q][LENGTH_BITS +: VC_BITS];
      eligible[q] = fifo_filled[q]
                  && !queue_hold[q]
                  && credit_ok_q[{front_output[q], vc}]
                  && (outstanding[q] == '0 || request_output[q] == front_output[q] || last_granted[q])
                  && waiting_room[front_output[q]]
                  && list_room;
    end
    for (int v = 0; v < VCS; v++) begin
      front_valid[v] = fifo_filled[v];
      front_egress[v*HOP_BITS +: HOP_BITS] = front[v][DESC_BITS-1 -: HOP_BITS];
    end
  end

  // ARBITRATION
  // Serve standard queues first and each class round-robin per output. Keep the choice one-hot so
  // that a pop does not wait for the queue number to be encoded.
  logic [1:0]            standard_pointer [OUTPUTS];
  logic [ISO_BITS-1:0]   iso_pointer [OUTPUTS];
  logic [OUTPUTS-1:0]    request;
  logic [QUEUES-1:0]     pick [OUTPUTS];
  logic [QUEUE_BITS-1:0] chosen [OUTPUTS];
  logic [DESC_BITS-1:0]  chosen_desc [OUTPUTS];
  logic [OUTPUTS-1:0]    chosen_standard;
  logic [QUEUES-1:0]     pop;

  function automatic logic [QUEUES-1:0] first_one(input logic [QUEUES-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  always_comb begin
    pop = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [QUEUES-1:0] standard_request;
      logic [QUEUES-1:0] iso_request;
      logic [QUEUES-1:0] standard_above;
      logic [QUEUES-1:0] iso_above;
      for (int q = 0; q < QUEUES; q++) begin
        standard_request[q] = q < VCS && eligible[q] && front_output[q] == 2'(o);
        iso_request[q] = q >= VCS && eligible[q] && front_output[q] == 2'(o);
        standard_above[q] = q > 32'(standard_pointer[o]);
        iso_above[q] = q > VCS + 32'(iso_pointer[o]);
      end
      chosen_standard[o] = standard_request != '0;
      if ((standard_request & standard_above) != '0) begin
        pick[o] = first_one(standard_request & standard_above);
      end else if (chosen_standard[o]) begin
        pick[o] = first_one(standard_request);
      end else if ((iso_request & iso_above) != '0) begin
        pick[o] = first_one(iso_request & iso_above);
      end else begin
        pick[o] = first_one(iso_request);
      end
      request[o] = pick[o] != '0;
      pop = pop | pick[o];
      chosen[o] = '0;
      chosen_desc[o] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (pick[o][q]) begin
          chosen[o] = chosen[o] | QUEUE_BITS'(q);
          chosen_desc[o] = chosen_desc[o] | front[q];
        end
      end
    end
  end

  assign queue_request = pop;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_req_valid <= '0;
      xq_req_vc <= '0;
      xq_req_length <= '0;
      xq_req_whole <= '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        standard_pointer[o] <= '0;
        iso_pointer[o] <= '0;
      end
    end else begin
      xq_req_valid <= request;
      for (int o = 0; o < OUTPUTS; o++) begin
        xq_req_whole[o] <= |(pick[o] & whole);
        xq_req_vc[o*VC_BITS +: VC_BITS] <= chosen_desc[o][LENGTH_BITS +: VC_BITS];
        xq_req_length[o*LENGTH_BITS +: LENGTH_BITS] <= chosen_desc[o][0 +: LENGTH_BITS];
        if (request[o] && chosen_standard[o]) begin
          standard_pointer[o] <= chosen[o][1:0];
        end
        if (request[o] && !chosen_standard[o]) begin
          iso_pointer[o] <= ISO_BITS'(chosen[o] - QUEUE_BITS'(VCS));
        end
      end
    end
  end

  // GRANTS
  logic [ENTRY_BITS-1:0] granted;
  logic [QUEUE_BITS-1:0] granted_queue;

  always_comb begin
    granted = waiting_front[grant_output_q];
    granted_queue = granted[ENTRY_BITS-1 -: QUEUE_BITS];
    for (int q = 0; q < QUEUES; q++) begin
      last_granted[q] = grant_valid_q && granted_queue == QUEUE_BITS'(q) && outstanding[q] == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        waiting_read[o] <= '0;
        waiting_write[o] <= '0;
        waiting_count[o] <= '0;
        waiting_room[o] <= 1'b1;
        waiting_front[o] <= '0;
        for (int k = 0; k < OUTSTANDING; k++) begin
          waiting_entry[o][k] <= '0;
        end
      end
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        logic                  taken;
        logic [2:0]            count_kept;
        logic [2:0]            read_next;
        logic [ENTRY_BITS-1:0] entry;
        taken = grant_valid_q && grant_output_q == 2'(o);
        entry = {chosen[o], chosen_desc[o][DESC_BITS-1 -: HOP_BITS], chosen_desc[o][0 +: LENGTH_BITS]};
        if (request[o]) begin
          waiting_entry[o][waiting_write[o]] <= entry;
          waiting_write[o] <= (waiting_write[o] == 3'(OUTSTANDING-1)) ? '0 : waiting_write[o] + 1'b1;
        end
        read_next = waiting_read[o];
        if (taken) begin
          read_next = (waiting_read[o] == 3'(OUTSTANDING-1)) ? '0 : waiting_read[o] + 1'b1;
        end
        waiting_read[o] <= read_next;
        if (request[o] && waiting_write[o] == read_next) begin
          waiting_front[o] <= entry;
        end else begin
          waiting_front[o] <= waiting_entry[o][read_next];
        end
        count_kept = waiting_count[o] - 3'(taken);
        waiting_count[o] <= request[o] ? count_kept + 1'b1 : count_kept;
        waiting_room[o] <= request[o] ? count_kept < 3'(OUTSTANDING - 1) : count_kept < 3'(OUTSTANDING);
      end
    end
  end

  // READ LIST
  logic [ENTRY_BITS-1:0]                list [READ_LIST_DEPTH];
  logic [$clog2(READ_LIST_DEPTH)-1:0]   list_read;
  logic [$clog2(READ_LIST_DEPTH)-1:0]   list_write;
  logic [$clog2(READ_LIST_DEPTH):0]     list_count;
  logic [LENGTH_BITS-1:0]               flit_index;
  logic [ENTRY_BITS-1:0]                packet;
  logic                                 packet_done;

  always_comb begin
    if (list_count != '0) begin
      packet = list[list_read];
    end else begin
      packet = granted;
    end
    packet_valid = list_count != '0 || grant_valid_q;
    packet_queue = packet[ENTRY_BITS-1 -: QUEUE_BITS];
    packet_egress = packet[LENGTH_BITS +: HOP_BITS];
    packet_last = flit_index == packet[0 +: LENGTH_BITS];
  end

  assign packet_done = read_issue && packet_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_read <= '0;
      list_write <= '0;
      list_count <= '0;
      flit_index <= '0;
      for (int k = 0; k < READ_LIST_DEPTH; k++) begin
        list[k] <= '0;
      end
    end else begin
      logic push;
      logic drop_entry;
      drop_entry = list_count == '0 && packet_done;
      push = grant_valid_q && !drop_entry;
      // Write the entry without waiting for the read, because a grant always finds the write slot free.
      if (grant_valid_q) begin
        list[list_write] <= granted;
      end
      if (push) begin
        list_write <= list_write + 1'b1;
      end
      if (packet_done && !drop_entry) begin
        list_read <= list_read + 1'b1;
      end
      list_count <= list_count + ($clog2(READ_LIST_DEPTH)+1)'(push) - ($clog2(READ_LIST_DEPTH)+1)'(packet_done && !drop_entry);
      if (read_issue) begin
        flit_index <= packet_last ? '0 : flit_index + 1'b1;
      end
    end
  end

  // TAIL REPORT
  // A flit takes exactly three cycles from its read to the crossbar input, so the central partition
  // can hand the output over on this report, one cycle before the tail passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_tail_valid <= 1'b0;
      xq_tail_output <= '0;
    end else begin
      xq_tail_valid <= packet_done;
      xq_tail_output <= packet_egress[HOP_BITS-1 -: 2];
    end
  end

  // STEADY READS
  // Raise the flag only when no read of a packet known to be granted can pause for four cycles, because
  // the allocator hands the output over on it before the last tail is read. Every such packet, and the
  // one whose grant arrives in this cycle, must have its tail written, and both banks must have room for
  // four writes.
  logic [QUEUES-1:0]       granted_complete;
  logic [QUEUES-1:0]       grant_arriving;
  logic [QUEUES-1:0]       tail_written;
  logic [QUEUES-1:0]       tail_selected;

  // A packet whose tail is written in the cycle of its request, or selected at lookup, is whole
  // before it can be granted.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      tail_written[q] = write_valid && write_tail && write_queue == QUEUE_BITS'(q);
      tail_selected[q] = select_valid && select_tail && select_queue == QUEUE_BITS'(q);
      grant_arriving[q] = grant_valid_q && granted_queue == QUEUE_BITS'(q);
      granted_complete[q] = grant_arriving[q] ? complete[q] > COMPLETE_BITS'(pending[q] - PENDING_BITS'(outstanding[q]))
                                              : complete[q] >= COMPLETE_BITS'(pending[q] - PENDING_BITS'(outstanding[q]));
      whole[q] = complete[q] > COMPLETE_BITS'(pending[q])
              || (complete[q] == COMPLETE_BITS'(pending[q]) && (tail_written[q] || tail_selected[q]));
    end
  end

  // WHOLE PER OUTPUT
  // Only the newest requested packet of a queue can lack its tail, and its output is that of the
  // queue's latest request. The pops of this cycle count, because the allocator reads the flag two
  // cycles on, when a request popped now can already be granted. A tail written in this cycle counts
  // only from the next, as for the steady flag: reads that paused for it resume a cycle later, and
  // the drain rule takes the holder's flits to flow from the cycle in which the flag is sent.
  logic [QUEUES-1:0]  newest_partial;   // the newest requested packet has no tail written
  logic [OUTPUTS-1:0] output_partial;

  always_comb begin
    output_partial = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (newest_partial[q]) begin
        output_partial[request_output[q]] = 1'b1;
      end
      if (pop[q] && !whole[q]) begin
        output_partial[front_output[q]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_read_steady <= 1'b0;
      xq_output_whole <= '0;
      newest_partial <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        complete[q] <= '0;
      end
    end else begin
      xq_read_steady <= bank_room && (&granted_complete);
      xq_output_whole <= {OUTPUTS{bank_room}} & ~output_partial;
      for (int q = 0; q < QUEUES; q++) begin
        if (pop[q]) begin
          newest_partial[q] <= !whole[q];
        end else if (tail_written[q]) begin
          newest_partial[q] <= 1'b0;
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        logic tail_read;
        tail_read = packet_done && packet_queue == QUEUE_BITS'(q);
        complete[q] <= complete[q] + COMPLETE_BITS'(tail_written[q]) - COMPLETE_BITS'(tail_read);
      end
    end
  end

  // IN-FLIGHT PACKETS
  // The count takes the registered requests, one cycle late, and the eligibility limit allows for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      list_room <= 1'b1;
    end else begin
      logic [PENDING_BITS-1:0] total_next;
      total_next = total - PENDING_BITS'(packet_done) + PENDING_BITS'($countones(xq_req_valid));
      total <= total_next;
      list_room <= total_next <= PENDING_BITS'(READ_LIST_DEPTH - 2 * OUTPUTS);
    end
  end

  // DESCRIPTOR FIFOS
  logic [QUEUES-1:0] head_here;
  logic [QUEUES-1:0] push_lookup;
  logic [QUEUES-1:0] push_refill;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_here[q] = select_valid && select_head && select_queue == QUEUE_BITS'(q);
      push_lookup[q] = head_here[q] && missing[q] == '0 && !fifo_full[q];
      push_refill[q] = refill_valid[q];
      queue_missing[q] = missing[q] != '0;
      queue_full[q] = fifo_full[q];
    end
  end

  // Store the flag with the descriptor in the link word of the previous flit, so that a scan or read
  // of that word pushes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_missing <= 1'b0;
    end else begin
      write_missing <= |(head_here & ~push_lookup);
    end
  end

  // Standard queues take the backlog of a blocked head, so their FIFOs are deeper.
  // An entry leaves out the VC, because a queue holds one VC: a standard queue's number, or the VC
  // that an isolation queue takes at its allocation and keeps until its release.
  localparam int ENTRY_DESC_BITS = HOP_BITS + LENGTH_BITS;

  for (genvar q = 0; q < QUEUES; q++) begin : g_fifo
    localparam int DEPTH = q < VCS ? STANDARD_DEPTH : ISO_DEPTH;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [ENTRY_DESC_BITS-1:0] entry [DEPTH];     // entry 0 is the front
    logic [COUNT_BITS-1:0]      count;
    logic                       push;
    logic [DESC_BITS-1:0]       pushed;
    logic [VC_BITS-1:0]         vc;

    if (q < VCS) begin : g_standard_vc
      assign vc = VC_BITS'(q);
    end else begin : g_iso_vc
      assign vc = queue_vc[(q-VCS)*VC_BITS +: VC_BITS];
    end

    assign push = push_lookup[q] || push_refill[q];
    assign pushed = push_lookup[q] ? select_desc : refill_desc[q*DESC_BITS +: DESC_BITS];
    assign front[q] = {entry[0][LENGTH_BITS +: HOP_BITS], vc, entry[0][0 +: LENGTH_BITS]};
    assign fifo_filled[q] = count != '0;
    assign fifo_full[q] = count == COUNT_BITS'(DEPTH);
    assign queue_unrequested[q*UNREQUESTED_BITS +: UNREQUESTED_BITS] = UNREQUESTED_BITS'(missing[q]) + UNREQUESTED_BITS'(count);

    // Prepare both next counts, because the request decision arrives late.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        for (int k = 0; k < DEPTH; k++) begin
          entry[k] <= '0;
        end
      end else begin
        logic [COUNT_BITS-1:0] count_kept;
        for (int k = 0; k < DEPTH; k++) begin
          if (pop[q]) begin
            if (push && count == COUNT_BITS'(k + 1)) begin
              entry[k] <= {pushed[DESC_BITS-1 -: HOP_BITS], pushed[0 +: LENGTH_BITS]};
            end else if (k < DEPTH - 1) begin
              entry[k] <= entry[(k + 1) % DEPTH];
            end
          end else if (push && count == COUNT_BITS'(k)) begin
            entry[k] <= {pushed[DESC_BITS-1 -: HOP_BITS], pushed[0 +: LENGTH_BITS]};
          end
        end
        count_kept = count + COUNT_BITS'(push);
        count <= pop[q] ? count_kept - 1'b1 : count_kept;
      end
    end
  end

  // REQUEST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        missing[q] <= '0;
        outstanding[q] <= '0;
        request_output[q] <= '0;
        pending[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic                    granted_here;
        logic                    done_here;
        logic [2:0]              outstanding_kept;
        logic [PENDING_BITS-1:0] pending_kept;
        granted_here = grant_valid_q && granted_queue == QUEUE_BITS'(q);
        done_here = packet_done && packet_queue == QUEUE_BITS'(q);
        if (pop[q]) begin
          request_output[q] <= front_output[q];
        end
        outstanding_kept = outstanding[q] - 3'(granted_here);
        pending_kept = pending[q] - PENDING_BITS'(done_here);
        outstanding[q] <= pop[q] ? outstanding_kept + 1'b1 : outstanding_kept;
        pending[q] <= pop[q] ? pending_kept + 1'b1 : pending_kept;
        missing[q] <= missing[q] + MISSING_BITS'(head_here[q] && !push_lookup[q]) - MISSING_BITS'(push_refill[q]);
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

  for (genvar q = 0; q < QUEUES; q++) begin : g_fifo_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && g_fifo[q].push) begin
        assert (g_fifo[q].pushed[LENGTH_BITS +: VC_BITS] == g_fifo[q].vc)
          else $error("queue %0d: descriptor of vc %0d pushed into a queue of vc %0d", q,
                      g_fifo[q].pushed[LENGTH_BITS +: VC_BITS], g_fifo[q].vc);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!grant_valid_q || waiting_count[grant_output_q] != '0);
      assert (list_count <= ($clog2(READ_LIST_DEPTH)+1)'(READ_LIST_DEPTH));
      assert (!grant_valid_q || list_count < ($clog2(READ_LIST_DEPTH)+1)'(READ_LIST_DEPTH));
      assert (!packet_done || complete[packet_queue] != '0);
      for (int q = 0; q < QUEUES; q++) begin
        assert (pending[q] >= PENDING_BITS'(outstanding[q]));
        assert (!tail_written[q] || complete[q] != '1);
        // a refill fills a missing place in order, so it never meets a full FIFO or a lookup push
        assert (missing[q] <= MISSING_BITS'(VC_ALLOTMENT));
        assert (!refill_valid[q] || (missing[q] != '0 && !fifo_full[q] && !push_lookup[q]))
          else $error("refill of queue %0d without a missing descriptor or into a full FIFO", q);
      end
    end
  end
`endif

endmodule
