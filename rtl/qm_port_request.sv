// Descriptor FIFOs, requests and grants toward the central partition, and the read list of a port.
module qm_port_request
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 16,
  parameter int QUEUES = VCS + ISO_QUEUES,
  parameter int QUEUE_BITS = $clog2(QUEUES),
  parameter int DESC_BITS = HOP_BITS + VC_BITS + LENGTH_BITS
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // LOOKUP
  input  logic                               select_valid,
  input  logic [QUEUE_BITS-1:0]              select_queue,
  input  logic                               select_head,
  input  logic [DESC_BITS-1:0]               select_desc,

  // DESCRIPTORS FROM LINK WORDS
  input  logic                               refill_valid,
  input  logic [QUEUE_BITS-1:0]              refill_queue,
  input  logic [DESC_BITS-1:0]               refill_desc,
  output logic [QUEUES-1:0]                  refill_ok,

  // ELIGIBILITY
  input  logic [QUEUES-1:0]                  queue_hold,        // waiting for a marker or in Xoff
  output logic [VCS-1:0]                     front_valid,       // standard queues, for detection
  output logic [VCS*HOP_BITS-1:0]            front_egress,

  // CENTRAL
  input  logic [OUTPUTS*VCS-1:0]             xq_credit_ok,
  input  logic                               xq_grant_valid,
  input  logic [1:0]                         xq_grant_output,
  output logic [OUTPUTS-1:0]                 xq_req_valid,
  output logic [OUTPUTS*VC_BITS-1:0]         xq_req_vc,
  output logic [OUTPUTS*LENGTH_BITS-1:0]     xq_req_length,

  // READ LIST
  output logic                               packet_valid,
  output logic [QUEUE_BITS-1:0]              packet_queue,
  output logic [1:0]                         packet_output,
  output logic [HOP_BITS-1:0]                packet_egress,
  output logic                               packet_last,       // next flit read is the packet's tail
  input  logic                               read_issue
);

  localparam int FIFO_DEPTH = 4;
  localparam int MISSING_BITS = 10;
  localparam int OUTSTANDING = 6;
  localparam int READ_LIST_DEPTH = 16;
  localparam int PENDING_BITS = 5;
  localparam int ISO_BITS = $clog2(ISO_QUEUES);
  localparam int ENTRY_BITS = QUEUE_BITS + HOP_BITS + LENGTH_BITS;
  localparam int LIST_BITS = ENTRY_BITS + 2;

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
  logic [DESC_BITS-1:0]    fifo [QUEUES][FIFO_DEPTH];
  logic [1:0]              fifo_read [QUEUES];
  logic [1:0]              fifo_write [QUEUES];
  logic [2:0]              fifo_count [QUEUES];
  logic [MISSING_BITS-1:0] missing [QUEUES];
  logic [2:0]              outstanding [QUEUES];
  logic [1:0]              request_output [QUEUES];
  logic [PENDING_BITS-1:0] pending [QUEUES];
  logic [DESC_BITS-1:0]    front [QUEUES];

  // OUTSTANDING REQUESTS PER OUTPUT
  logic [ENTRY_BITS-1:0]   waiting_entry [OUTPUTS][OUTSTANDING];
  logic [2:0]              waiting_read [OUTPUTS];
  logic [2:0]              waiting_write [OUTPUTS];
  logic [2:0]              waiting_count [OUTPUTS];
  logic [PENDING_BITS-1:0] total;

  // ELIGIBILITY
  logic [QUEUES-1:0] eligible;
  logic [1:0]        front_output [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [VC_BITS-1:0] vc;
      front[q] = fifo[q][fifo_read[q]];
      front_output[q] = front[q][DESC_BITS-1 -: 2];
      vc = front[q][LENGTH_BITS +: VC_BITS];
      eligible[q] = fifo_count[q] != '0
                  && !queue_hold[q]
                  && credit_ok_q[{front_output[q], vc}]
                  && (outstanding[q] == '0 || request_output[q] == front_output[q])
                  && waiting_count[front_output[q]] < 3'(OUTSTANDING)
                  && total <= PENDING_BITS'(READ_LIST_DEPTH - OUTPUTS);
    end
    for (int v = 0; v < VCS; v++) begin
      front_valid[v] = fifo_count[v] != '0;
      front_egress[v*HOP_BITS +: HOP_BITS] = front[v][DESC_BITS-1 -: HOP_BITS];
    end
  end

  // ARBITRATION
  // Standard queues go first, and each class is served round-robin per output.
  logic [1:0]            standard_pointer [OUTPUTS];
  logic [ISO_BITS-1:0]   iso_pointer [OUTPUTS];
  logic [OUTPUTS-1:0]    request;
  logic [QUEUE_BITS-1:0] chosen [OUTPUTS];
  logic [OUTPUTS-1:0]    chosen_standard;
  logic [QUEUES-1:0]     pop;

  always_comb begin
    pop = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [VCS-1:0]        standard_request;
      logic [ISO_QUEUES-1:0] iso_request;
      logic                  found_high;
      logic                  found_any;
      logic [1:0]            standard_high;
      logic [1:0]            standard_low;
      logic [ISO_BITS-1:0]   iso_high;
      logic [ISO_BITS-1:0]   iso_low;
      for (int q = 0; q < QUEUES; q++) begin
        if (q < VCS) begin
          standard_request[q] = eligible[q] && front_output[q] == 2'(o);
        end else begin
          iso_request[q-VCS] = eligible[q] && front_output[q] == 2'(o);
        end
      end
      found_high = 1'b0;
      standard_high = '0;
      standard_low = '0;
      for (int s = VCS-1; s >= 0; s--) begin
        if (standard_request[s]) begin
          standard_low = 2'(s);
          if (s > 32'(standard_pointer[o])) begin
            standard_high = 2'(s);
            found_high = 1'b1;
          end
        end
      end
      chosen_standard[o] = |standard_request;
      chosen[o] = QUEUE_BITS'(found_high ? standard_high : standard_low);
      found_high = 1'b0;
      found_any = |iso_request;
      iso_high = '0;
      iso_low = '0;
      for (int i = ISO_QUEUES-1; i >= 0; i--) begin
        if (iso_request[i]) begin
          iso_low = ISO_BITS'(i);
          if (i > 32'(iso_pointer[o])) begin
            iso_high = ISO_BITS'(i);
            found_high = 1'b1;
          end
        end
      end
      if (!chosen_standard[o]) begin
        chosen[o] = QUEUE_BITS'(VCS) + QUEUE_BITS'(found_high ? iso_high : iso_low);
      end
      request[o] = chosen_standard[o] | found_any;
      if (request[o]) begin
        pop[chosen[o]] = 1'b1;
      end
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_req_valid <= '0;
      xq_req_vc <= '0;
      xq_req_length <= '0;
      for (int o = 0; o < OUTPUTS; o++) begin
        standard_pointer[o] <= '0;
        iso_pointer[o] <= '0;
      end
    end else begin
      xq_req_valid <= request;
      for (int o = 0; o < OUTPUTS; o++) begin
        xq_req_vc[o*VC_BITS +: VC_BITS] <= front[chosen[o]][LENGTH_BITS +: VC_BITS];
        xq_req_length[o*LENGTH_BITS +: LENGTH_BITS] <= front[chosen[o]][0 +: LENGTH_BITS];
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
    granted = waiting_entry[grant_output_q][waiting_read[grant_output_q]];
    granted_queue = granted[ENTRY_BITS-1 -: QUEUE_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        waiting_read[o] <= '0;
        waiting_write[o] <= '0;
        waiting_count[o] <= '0;
        for (int k = 0; k < OUTSTANDING; k++) begin
          waiting_entry[o][k] <= '0;
        end
      end
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        logic taken;
        taken = grant_valid_q && grant_output_q == 2'(o);
        if (request[o]) begin
          waiting_entry[o][waiting_write[o]] <= {chosen[o], front[chosen[o]][DESC_BITS-1 -: HOP_BITS], front[chosen[o]][0 +: LENGTH_BITS]};
          waiting_write[o] <= (waiting_write[o] == 3'(OUTSTANDING-1)) ? '0 : waiting_write[o] + 1'b1;
        end
        if (taken) begin
          waiting_read[o] <= (waiting_read[o] == 3'(OUTSTANDING-1)) ? '0 : waiting_read[o] + 1'b1;
        end
        waiting_count[o] <= waiting_count[o] + 3'(request[o]) - 3'(taken);
      end
    end
  end

  // READ LIST
  logic [LIST_BITS-1:0]                 list [READ_LIST_DEPTH];
  logic [$clog2(READ_LIST_DEPTH)-1:0]   list_read;
  logic [$clog2(READ_LIST_DEPTH)-1:0]   list_write;
  logic [$clog2(READ_LIST_DEPTH):0]     list_count;
  logic [LENGTH_BITS-1:0]               flit_index;
  logic [LIST_BITS-1:0]                 packet;
  logic                                 packet_done;

  always_comb begin
    if (list_count != '0) begin
      packet = list[list_read];
    end else begin
      packet = {granted, grant_output_q};
    end
    packet_valid = list_count != '0 || grant_valid_q;
    packet_queue = packet[LIST_BITS-1 -: QUEUE_BITS];
    packet_egress = packet[2 + LENGTH_BITS +: HOP_BITS];
    packet_output = packet[1:0];
    packet_last = flit_index == packet[2 +: LENGTH_BITS];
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
      if (push) begin
        list[list_write] <= {granted, grant_output_q};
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

  // IN-FLIGHT PACKETS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total + PENDING_BITS'($countones(request)) - PENDING_BITS'(packet_done);
    end
  end

  // DESCRIPTOR FIFOS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        fifo_read[q] <= '0;
        fifo_write[q] <= '0;
        fifo_count[q] <= '0;
        missing[q] <= '0;
        outstanding[q] <= '0;
        request_output[q] <= '0;
        pending[q] <= '0;
        for (int k = 0; k < FIFO_DEPTH; k++) begin
          fifo[q][k] <= '0;
        end
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic head_here;
        logic push_lookup;
        logic push_refill;
        logic requested;
        logic granted_here;
        logic done_here;
        head_here = select_valid && select_head && select_queue == QUEUE_BITS'(q);
        push_lookup = head_here && missing[q] == '0 && fifo_count[q] != 3'(FIFO_DEPTH);
        push_refill = refill_valid && refill_queue == QUEUE_BITS'(q);
        requested = pop[q];
        granted_here = grant_valid_q && granted_queue == QUEUE_BITS'(q);
        done_here = packet_done && packet_queue == QUEUE_BITS'(q);
        if (push_lookup) begin
          fifo[q][fifo_write[q]] <= select_desc;
        end else if (push_refill) begin
          fifo[q][fifo_write[q]] <= refill_desc;
        end
        if (push_lookup || push_refill) begin
          fifo_write[q] <= fifo_write[q] + 1'b1;
        end
        if (requested) begin
          fifo_read[q] <= fifo_read[q] + 1'b1;
          request_output[q] <= front_output[q];
        end
        fifo_count[q] <= fifo_count[q] + 3'(push_lookup || push_refill) - 3'(requested);
        missing[q] <= missing[q] + MISSING_BITS'(head_here && !push_lookup) - MISSING_BITS'(push_refill);
        outstanding[q] <= outstanding[q] + 3'(requested) - 3'(granted_here);
        pending[q] <= pending[q] + PENDING_BITS'(requested) - PENDING_BITS'(done_here);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      refill_ok[q] = pending[q] == PENDING_BITS'(1) && fifo_count[q] == '0 && missing[q] != '0;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!grant_valid_q || waiting_count[grant_output_q] != '0);
      assert (list_count <= ($clog2(READ_LIST_DEPTH)+1)'(READ_LIST_DEPTH));
    end
  end

endmodule
