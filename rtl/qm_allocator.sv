// Packet allocator of the crossbar.
module qm_allocator
  import qm_pkg::*;
#(
  parameter int REQUEST_DEPTH = 6,
  parameter int IN_FLIGHT_BITS = 10,
  parameter int PORT_FLITS_READY = 5
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [PORTS-1:0][OUTPUTS-1:0]                  req_valid,
  input  logic [PORTS-1:0][OUTPUTS-1:0][VC_BITS-1:0]     req_vc,
  input  logic [PORTS-1:0][OUTPUTS-1:0][LENGTH_BITS-1:0] req_length,
  input  logic [PORTS-1:0][OUTPUTS-1:0]                  req_whole,
  input  logic [PORTS-1:0]                               tail_valid,
  input  logic [PORTS-1:0][1:0]                          tail_output,
  input  logic [PORTS-1:0]                               read_steady,
  input  logic [PORTS-1:0][OUTPUTS-1:0]                  output_whole,
  input  logic [OUTPUTS-1:0][VCS-1:0]                    credit_return,
  input  logic [OUTPUTS-1:0]                             tail_passed,
  input  logic [PORTS-1:0]                               flit_passed,
  input  logic [OUTPUTS-1:0]                             output_ready,
  output logic [PORTS-1:0]                               grant_valid,
  output logic [PORTS-1:0][1:0]                          grant_output,
  output logic [OUTPUTS-1:0][VCS-1:0]                    credit_ok,
  output logic [OUTPUTS-1:0]                             discard,
  output logic                                           link_up
);

  localparam int REQUEST_BITS = 1 + VC_BITS + LENGTH_BITS;
  localparam int TURN_BITS = 7;           // flits of a turn, up to 64 and one packet beyond
  localparam int PORT_FLITS_BITS = 9;
  localparam int PROMISED_BITS = 9;      // six requests of 16 flits from each of four ports
  localparam int DRAIN_FLITS = 4;          // flits that pass in the four cycles before a new head

  // One-hot request from pointer
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] pick;
    logic       found;
    logic [1:0] index;
    pick = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = pointer + 2'(k);
      if (request[index] && !found) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      if (onehot[k]) begin
        index = index | 2'(k);
      end
    end
    return index;
  endfunction

  // REQUEST CAPTURE
  logic [PORTS-1:0][OUTPUTS-1:0]                  req_valid_q;
  logic [PORTS-1:0][OUTPUTS-1:0][VC_BITS-1:0]     req_vc_q;
  logic [PORTS-1:0][OUTPUTS-1:0][LENGTH_BITS-1:0] req_length_q;
  logic [PORTS-1:0][OUTPUTS-1:0]                  req_whole_q;
  logic [OUTPUTS-1:0][VCS-1:0]                    credit_return_q;
  logic [OUTPUTS-1:0]                             ready_q;
  logic [PORTS-1:0]                               tail_valid_q;
  logic [PORTS-1:0][1:0]                          tail_output_q;
  logic [PORTS-1:0]                               read_steady_q;
  logic [PORTS-1:0][OUTPUTS-1:0]                  output_whole_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      req_vc_q <= '0;
      req_length_q <= '0;
      req_whole_q <= '0;
      credit_return_q <= '0;
      ready_q <= '0;
      tail_valid_q <= '0;
      tail_output_q <= '0;
      read_steady_q <= '0;
      output_whole_q <= '0;
    end else begin
      req_valid_q <= req_valid;
      req_vc_q <= req_vc;
      req_length_q <= req_length;
      req_whole_q <= req_whole;
      credit_return_q <= credit_return;
      ready_q <= output_ready;
      tail_valid_q <= tail_valid;
      tail_output_q <= tail_output;
      read_steady_q <= read_steady;
      output_whole_q <= output_whole;
    end
  end

  // REQUEST FIFOS
  logic [OUTPUTS-1:0][PORTS-1:0]                  grant;
  logic [OUTPUTS-1:0][PORTS-1:0]                  head_valid;
  logic [OUTPUTS-1:0][PORTS-1:0][VC_BITS-1:0]     head_vc;
  logic [OUTPUTS-1:0][PORTS-1:0][LENGTH_BITS-1:0] head_length;
  logic [OUTPUTS-1:0][PORTS-1:0]                  head_whole;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      qm_request_fifo #(
        .DEPTH (REQUEST_DEPTH),
        .WIDTH (REQUEST_BITS)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push_valid (req_valid_q[p][o]),
        .push_data  ({req_whole_q[p][o], req_vc_q[p][o], req_length_q[p][o]}),
        .pop        (grant[o][p]),
        .head_valid (head_valid[o][p]),
        .head_data  ({head_whole[o][p], head_vc[o][p], head_length[o][p]})
      );
    end
  end

  // OUTPUT STATE
  logic [OUTPUTS-1:0][1:0]                         holder;
  logic [OUTPUTS-1:0][VCS-1:0][TX_CREDIT_BITS-1:0] credit;
  logic [OUTPUTS-1:0][VCS-1:0]                     credit_full;   // at least one packet of any length
  logic [OUTPUTS-1:0][IN_FLIGHT_BITS-1:0]          in_flight;
  logic [OUTPUTS-1:0][IN_FLIGHT_BITS-1:0]          unread;     // granted packets whose tail is not yet read
  logic [OUTPUTS-1:0]                              tail_read;
  logic [OUTPUTS-1:0]                              turn_open;
  logic [OUTPUTS-1:0][TURN_BITS-1:0]               turn_flits;
  logic [PORTS-1:0][1:0]                           input_pointer;

  // DOWNSTREAM RESET
  // Drop every flit toward the output and grant nothing from a downstream reset until the last packet
  // granted before it has passed. Such a packet is dropped even before its head leaves, because its
  // credits belonged to the downstream that was reset.
  logic [OUTPUTS-1:0] draining;

  assign discard = ~ready_q | draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        draining[o] <= discard[o] & (in_flight[o] != '0);
      end
    end
  end

  // PORT LOAD
  // Grant a port only while few of its granted flits are still to pass its crossbar input, so that an
  // output does not wait behind the port's packets for other outputs.
  logic [PORTS-1:0][PORT_FLITS_BITS-1:0] port_flits;
  logic [PORTS-1:0]                      port_ready;
  logic [PORTS-1:0]                      port_low;

  // PORT DRAIN
  // Hand the output over before the holder's last tail is read only if every flit of the holder's packets
  // for the output passes its crossbar input before the new head arrives, four cycles on. The holder's
  // steady flag (sent two cycles ago) covers its grants up to four cycles ago, and the grants of the last
  // three cycles must be for whole packets. At most four flits may remain up to the last one for the
  // output, and at most one, two and three from the grants of the last one, two and three cycles, because
  // a port reads a flit two cycles after its grant at the earliest.
  logic [PORTS-1:0][2:0] recent_flits [2];   // flits of the grants one and two cycles ago, counted up to four
  logic [PORTS-1:0]      recent_ok;
  logic [PORTS-1:0][2:0] recent_partial;     // grants of the last three cycles for packets not yet whole

  // HOLDER REACH
  // The port reads in grant order, so the packets granted to the holder after its last one for the
  // output do not delay the output. In the cycle after its grant the output takes the holder's count and
  // recent grants from the port's registers, and from then on keeps its own copy, aged without the
  // holder's later grants. Registering the grant first keeps the copy off the grant path.
  logic [OUTPUTS-1:0]                      output_granted;   // the output granted in the previous cycle
  logic [OUTPUTS-1:0][PORT_FLITS_BITS-1:0] reach;
  logic [OUTPUTS-1:0]                      reach_ready;
  logic [OUTPUTS-1:0]                      reach_low;
  logic [OUTPUTS-1:0][2:0]                 reach_flits [2];
  logic [OUTPUTS-1:0]                      reach_ok;
  logic [OUTPUTS-1:0][2:0]                 reach_partial;
  logic [OUTPUTS-1:0][PORT_FLITS_BITS-1:0] held_count;
  logic [OUTPUTS-1:0]                      held_ready;
  logic [OUTPUTS-1:0]                      held_low;
  logic [OUTPUTS-1:0][2:0]                 held_flits [2];
  logic [OUTPUTS-1:0]                      held_ok;
  logic [OUTPUTS-1:0][2:0]                 held_partial;
  logic [OUTPUTS-1:0]                      drained;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (output_granted[o]) begin
        held_count[o] = port_flits[holder[o]];
        held_ready[o] = port_ready[holder[o]];
        held_low[o] = port_low[holder[o]];
        held_flits[0][o] = recent_flits[0][holder[o]];
        held_flits[1][o] = recent_flits[1][holder[o]];
        held_ok[o] = recent_ok[holder[o]];
        held_partial[o] = recent_partial[holder[o]];
      end else begin
        held_count[o] = reach[o];
        held_ready[o] = reach_ready[o];
        held_low[o] = reach_low[o];
        held_flits[0][o] = reach_flits[0][o];
        held_flits[1][o] = reach_flits[1][o];
        held_ok[o] = reach_ok[o];
        held_partial[o] = reach_partial[o];
      end
    end
  end

  // OUTPUT CLAIMS
  // An output whose holder is about to drain while packets for it wait in other ports claims every port
  // with a request for it, the holder included. Other outputs then grant a claimed port only packets that
  // it reads before the claiming output can need it, which is after the holder's flits and the packets of
  // the ready ports ranked ahead of it. A longer one could leave every waiting port busy when the output
  // changes port. The claim is registered and acts one cycle late, so it covers the holder as well, which
  // another output may take in the cycle in which its turn ends. An output that claims, or that has
  // packets waiting in two ports or more, is not held back itself, because claims on all of its ports
  // would starve it. The room is kept in steps of four flits.
  localparam int CLAIM_FLITS = 20;   // holder flits below which an output claims
  localparam int CLAIM_MARGIN = 8;   // flits that the holder passes after a change, and those ahead of a new head
  localparam int CLAIM_SHORT = 2;    // packets that leave the port eligible are never held back
  localparam int ROOM_BITS = 3;
  localparam int REACH_BITS = 5;

  logic [OUTPUTS-1:0][PORTS-1:0]   claim;
  logic [PORTS-1:0][OUTPUTS-1:0]   claimed_by;
  logic [PORTS-1:0][ROOM_BITS-1:0] claim_room;   // step of the longest packet that another output may grant
  logic [OUTPUTS-1:0]              contended;    // the holder is about to drain and other ports wait
  logic [OUTPUTS-1:0]              several;      // packets wait in two ports or more
  logic [OUTPUTS-1:0]              exempt;       // not held back by claims
  logic [OUTPUTS-1:0]              output_busy;
  logic [OUTPUTS-1:0][PORTS-1:0]   too_long;     // the head request is longer than a claimed port's room

  // ELIGIBILITY
  // Compare only the low four bits of the count, because a set credit flag covers a whole packet of any
  // length.
  logic [OUTPUTS-1:0][PORTS-1:0] wanted;
  logic [OUTPUTS-1:0][PORTS-1:0] eligible;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        case (claim_room[p])
          3'd0: too_long[o][p] = head_length[o][p] >= LENGTH_BITS'(CLAIM_SHORT);
          3'd1: too_long[o][p] = head_length[o][p] >= LENGTH_BITS'(4);
          3'd2: too_long[o][p] = head_length[o][p] >= LENGTH_BITS'(8);
          3'd3: too_long[o][p] = head_length[o][p] >= LENGTH_BITS'(12);
          default: too_long[o][p] = 1'b0;
        endcase
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [3:0] credit_low;
        credit_low = credit[o][head_vc[o][p]][3:0];
        wanted[o][p] = head_valid[o][p] & ~discard[o]
                     & (credit_full[o][head_vc[o][p]] | (credit_low > head_length[o][p]));
        eligible[o][p] = wanted[o][p] & port_ready[p]
                       & ~((|(claimed_by[p] & ~(4'b0001 << o))) & ~exempt[o]
                           & too_long[o][p]);
      end
    end
  end

  // OUTPUT ARBITRATION
  // Grant the holder again while its turn lasts, and move on round-robin once the holder has drained for
  // the output or its last tail is reported read. The crossbar follows a new holder one cycle after the
  // grant, so it still steers that tail to the output.
  always_comb begin
    tail_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (tail_valid_q[p] && (tail_output_q[p] == 2'(o))) begin
          tail_read[o] = 1'b1;
        end
      end
    end
  end

  // HOLDER THAT CANNOT FEED THE OUTPUT
  // A holder whose latest grant went to another output reads that packet first, so its turn ends once
  // another port can be served. A drained holder whose latest grant was for this output ranks the output
  // last at its input and would take another output that has a request of it with a packet of credit,
  // so it is not offered while another port waits. That request is taken from registers alone, to keep
  // it off the arbitration path.
  logic [OUTPUTS-1:0][PORTS-1:0] ready_request;
  logic [OUTPUTS-1:0][PORTS-1:0] ready_elsewhere;   // a ready request of the port at another output
  logic [OUTPUTS-1:0]            holder_own;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int p = 0; p < PORTS; p++) begin
        ready_request[o][p] = head_valid[o][p] & ~discard[o] & credit_full[o][head_vc[o][p]];
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      holder_own[o] = input_pointer[holder[o]] == 2'(o + 1);
      ready_elsewhere[o] = '0;
      for (int other = 0; other < OUTPUTS; other++) begin
        if (other != o) begin
          ready_elsewhere[o] = ready_elsewhere[o] | ready_request[other];
        end
      end
    end
  end

  // HOLDER'S PACKETS WHOLE
  // Each port keeps the outputs toward which it was granted a packet not known to be whole. At each
  // grant of the output, note those of the granted port, and clear them as the port reports them
  // whole. Packets that the port is granted later are read after the output's, so they cannot hold
  // the output. Any set flag of the port also shows bank room.
  logic [PORTS-1:0][OUTPUTS-1:0]   granted_partial;
  logic [OUTPUTS-1:0][OUTPUTS-1:0] unsettled;   // outputs with packets possibly partial, up to the holder's last grant
  logic [OUTPUTS-1:0]              holder_whole;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      holder_whole[o] = ((unsettled[o] & ~output_whole_q[holder[o]]) == '0) & (|output_whole_q[holder[o]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_partial <= '0;
      unsettled <= '1;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          granted_partial[p][o] <= (granted_partial[p][o] & ~output_whole_q[p][o])
                                 | (grant[o][p] & ~head_whole[o][p] & ~output_whole_q[p][o]);
        end
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        unsettled[o] <= unsettled[o] & ~output_whole_q[holder[o]];
        for (int p = 0; p < PORTS; p++) begin
          if (grant[o][p]) begin
            unsettled[o] <= (granted_partial[p] & ~output_whole_q[p])
                          | ({{(OUTPUTS-1){1'b0}}, ~head_whole[o][p] & ~output_whole_q[p][o]} << o);
          end
        end
      end
    end
  end

  // PORT BUSY
  // A port is busy while a flit granted to it before would still be unread when the head of a grant in
  // this cycle could be read, two cycles on. Such a port reads that flit first, so it would delay a new
  // head at the output. The flag is the drain rule of the holder applied to the port's own registers.
  logic [PORTS-1:0] port_busy;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = ~(read_steady_q[p] & (flit_passed[p] ? port_ready[p] : port_low[p]) & recent_ok[p]
                       & (recent_partial[p] == '0));
    end
  end

  // Rank of the ports at each output: ports that are not busy first, then round-robin from the port
  // after the holder. The masks come from registers alone, so the arbitration below is one level of
  // masking over the eligible requests.
  logic [OUTPUTS-1:0][PORTS-1:0][PORTS-1:0] ahead;   // ports ranked before each port

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < PORTS; k++) begin
        for (int j = 0; j < PORTS; j++) begin
          logic [1:0] distance_j;
          logic [1:0] distance_k;
          distance_j = 2'(j) - holder[o] - 2'd1;
          distance_k = 2'(k) - holder[o] - 2'd1;
          ahead[o][k][j] = (j != k) && ({port_busy[j], distance_j} < {port_busy[k], distance_k});
        end
      end
    end
  end

  logic [OUTPUTS-1:0][PORTS-1:0] offer;
  logic [OUTPUTS-1:0]            needed;   // the holder is the only waiting port that can take a grant
  logic [OUTPUTS-1:0]            hold;
  logic [OUTPUTS-1:0]            turn_end;
  logic [OUTPUTS-1:0]            open;   // the output may go to a new port

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [3:0] holder_onehot;
      logic       holder_eligible;
      logic       holder_wanted;
      logic       holder_pulled;
      logic       others;
      logic       busy;
      holder_onehot = 4'b0001 << holder[o];
      holder_eligible = |(eligible[o] & holder_onehot);
      holder_wanted = |(wanted[o] & holder_onehot);
      others = |(eligible[o] & ~holder_onehot);
      busy = (unread[o] != '0) & ~((unread[o] == IN_FLIGHT_BITS'(1)) & tail_read[o]);
      output_busy[o] = busy;
      drained[o] = ((read_steady_q[holder[o]] & (held_partial[o] == '0)) | holder_whole[o])
                 & (flit_passed[holder[o]] ? held_ready[o] : held_low[o]) & held_ok[o];
      holder_pulled = |(ready_elsewhere[o] & holder_onehot) & drained[o];
      hold[o] = turn_open[o] & holder_eligible
              & (~others | (~turn_flits[o][TURN_BITS-1] & holder_own[o] & ~holder_pulled));
      turn_end[o] = turn_open[o] & others & (~holder_wanted | turn_flits[o][TURN_BITS-1] | ~holder_own[o]);
      open[o] = ~hold[o] & (~busy | drained[o]);
      needed[o] = turn_open[o] & holder_eligible & ~others & (|(wanted[o] & ~holder_onehot));
      for (int k = 0; k < PORTS; k++) begin
        if (hold[o]) begin
          offer[o][k] = holder_onehot[k];
        end else begin
          offer[o][k] = open[o] & eligible[o][k] & ~|(eligible[o] & ahead[o][k]);
        end
      end
    end
  end

  // Claims of each output and their registered effect on each port
  logic [OUTPUTS-1:0][PORTS-1:0][REACH_BITS-1:0] claim_reach;   // flits that the output sends before the port

  function automatic logic [REACH_BITS-1:0] add_reach(input logic [REACH_BITS-1:0] sum, input logic [REACH_BITS-1:0] flits);
    logic [REACH_BITS:0] total;
    total = (REACH_BITS+1)'(sum) + (REACH_BITS+1)'(flits);
    return total[REACH_BITS] ? '1 : total[REACH_BITS-1:0];
  endfunction

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      logic [PORTS-1:0] candidate;
      candidate = wanted[o] & ~(4'b0001 << holder[o]);
      several[o] = (wanted[o] & (wanted[o] - 1'b1)) != '0;
      contended[o] = output_busy[o] & (held_count[o] <= PORT_FLITS_BITS'(CLAIM_FLITS)) & (|candidate);
      for (int k = 0; k < PORTS; k++) begin
        claim[o][k] = contended[o] & wanted[o][k];
        claim_reach[o][k] = REACH_BITS'(held_count[o]);
        for (int j = 0; j < PORTS; j++) begin
          if (j != k && wanted[o][j] && port_ready[j] && ahead[o][k][j]) begin
            claim_reach[o][k] = add_reach(claim_reach[o][k], REACH_BITS'(head_length[o][j]) + REACH_BITS'(1));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed_by <= '0;
      claim_room <= '0;
      exempt <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        exempt[o] <= contended[o] | several[o];
      end
      for (int p = 0; p < PORTS; p++) begin
        logic [ROOM_BITS-1:0] room;
        logic [ROOM_BITS-1:0] fits;
        room = '1;
        for (int o = 0; o < OUTPUTS; o++) begin
          claimed_by[p][o] <= claim[o][p];
          fits = (claim_reach[o][p] >= REACH_BITS'(CLAIM_MARGIN + 16)) ? 3'd4
               : (claim_reach[o][p] >= REACH_BITS'(CLAIM_MARGIN + 12)) ? 3'd3
               : (claim_reach[o][p] >= REACH_BITS'(CLAIM_MARGIN + 8)) ? 3'd2
               : (claim_reach[o][p] >= REACH_BITS'(CLAIM_MARGIN + 4)) ? 3'd1 : 3'd0;
          if (claim[o][p] && fits < room) begin
            room = fits;
          end
        end
        claim_room[p] <= room;
      end
    end
  end

  // INPUT ARBITRATION
  // Each port takes one of its offers round-robin, but a holder takes first the output for which packets
  // wait in other ports that cannot take a grant now, because another grant would leave that output
  // without a port to feed it. Such an output always offers to its holder, so the choice needs only the
  // holder registers beside the offers. An open output whose offer was declined has a second
  // chance in the same cycle: a port without an offer picks round-robin among the open outputs for which
  // it is eligible, and each such output grants the best-ranked port that picked it. The pick depends on
  // the eligible requests only, so it settles beside the offers.
  logic [PORTS-1:0][OUTPUTS-1:0] offered;
  logic [PORTS-1:0][OUTPUTS-1:0] accepted;
  logic [PORTS-1:0][OUTPUTS-1:0] needed_at;
  logic [PORTS-1:0][OUTPUTS-1:0] second_pick;
  logic [OUTPUTS-1:0][PORTS-1:0] second_picked;
  logic [OUTPUTS-1:0]            taken;
  logic [OUTPUTS-1:0][PORTS-1:0] second_grant;
  logic [PORTS-1:0][OUTPUTS-1:0] chosen;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [OUTPUTS-1:0] spare;
      for (int o = 0; o < OUTPUTS; o++) begin
        offered[p][o] = offer[o][p];
        spare[o] = eligible[o][p] & open[o];
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        needed_at[p][o] = needed[o] & (holder[o] == 2'(p));
      end
      accepted[p] = (|needed_at[p]) ? round_robin(needed_at[p], input_pointer[p])
                                    : round_robin(offered[p], input_pointer[p]);
      second_pick[p] = round_robin(spare, input_pointer[p]) & {OUTPUTS{~|offered[p]}};
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      taken[o] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        taken[o] = taken[o] | accepted[p][o];
        second_picked[o][p] = second_pick[p][o];
      end
      for (int p = 0; p < PORTS; p++) begin
        second_grant[o][p] = ~taken[o] & second_picked[o][p] & ~|(second_picked[o] & ahead[o][p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        chosen[p][o] = accepted[p][o] | second_grant[o][p];
        grant[o][p] = chosen[p][o];
      end
    end
  end

  // GRANTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_output <= '0;
      input_pointer <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        grant_valid[p] <= |chosen[p];
        grant_output[p] <= encode(chosen[p]);
        if (|chosen[p]) begin
          input_pointer[p] <= encode(chosen[p]) + 2'd1;
        end
      end
    end
  end

  // Port flit counts and drain flags
  logic [OUTPUTS-1:0][PORTS-1:0][PORT_FLITS_BITS-1:0] grant_after;   // port's flits after a grant of the output
  logic [OUTPUTS-1:0][PORTS-1:0]                      grant_ready;
  logic [OUTPUTS-1:0][PORTS-1:0]                      grant_low;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        grant_after[o][p] = port_flits[p] - PORT_FLITS_BITS'(flit_passed[p]) + PORT_FLITS_BITS'(head_length[o][p])
                          + PORT_FLITS_BITS'(1);
        grant_ready[o][p] = grant_after[o][p] <= PORT_FLITS_BITS'(PORT_FLITS_READY);
        grant_low[o][p] = grant_after[o][p] <= PORT_FLITS_BITS'(DRAIN_FLITS);
      end
    end
  end

  // Recent-grant state of each port after a grant of each output, ready before the grant settles
  logic [OUTPUTS-1:0][PORTS-1:0][2:0] grant_flits;
  logic [OUTPUTS-1:0][PORTS-1:0]      grant_ok;
  logic [PORTS-1:0]                   idle_ok;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      idle_ok[p] = recent_flits[0][p] <= 3'd2 && 4'(recent_flits[0][p]) + 4'(recent_flits[1][p]) <= 4'd3;
      for (int o = 0; o < OUTPUTS; o++) begin
        grant_flits[o][p] = (head_length[o][p] > LENGTH_BITS'(2)) ? 3'd4 : 3'(head_length[o][p]) + 3'd1;
        grant_ok[o][p] = head_length[o][p] == '0 && recent_flits[0][p] <= 3'd1
                       && recent_flits[0][p] + recent_flits[1][p] <= 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_flits <= '0;
      port_ready <= '1;
      port_low <= '1;
      recent_flits[0] <= '0;
      recent_flits[1] <= '0;
      recent_ok <= '0;
      recent_partial <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [PORT_FLITS_BITS-1:0] kept;
        logic [PORT_FLITS_BITS-1:0] added;
        logic                       ready_added;
        logic                       low_added;
        logic [2:0]                 flits_added;
        logic                       ok_added;
        logic                       partial;
        kept = port_flits[p] - PORT_FLITS_BITS'(flit_passed[p]);
        added = kept;
        ready_added = 1'b0;
        low_added = 1'b0;
        flits_added = '0;
        ok_added = 1'b0;
        partial = 1'b0;
        for (int o = 0; o < OUTPUTS; o++) begin
          if (chosen[p][o]) begin
            added = grant_after[o][p];
            ready_added = grant_ready[o][p];
            low_added = grant_low[o][p];
            flits_added = grant_flits[o][p];
            ok_added = grant_ok[o][p];
            partial = !head_whole[o][p] && !output_whole_q[p][o];
          end
        end
        port_flits[p] <= (|chosen[p]) ? added : kept;
        port_ready[p] <= (|chosen[p]) ? ready_added : (kept <= PORT_FLITS_BITS'(PORT_FLITS_READY));
        port_low[p] <= (|chosen[p]) ? low_added : (kept <= PORT_FLITS_BITS'(DRAIN_FLITS));
        recent_flits[0][p] <= flits_added;
        recent_flits[1][p] <= recent_flits[0][p];
        recent_partial[p] <= {recent_partial[p][1:0], partial};
        recent_ok[p] <= (|chosen[p]) ? ok_added : idle_ok[p];
      end
    end
  end

  // Age the holder's state as if it had no further grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_granted <= '0;
      reach <= '0;
      reach_ready <= '1;
      reach_low <= '1;
      reach_flits[0] <= '0;
      reach_flits[1] <= '0;
      reach_ok <= '0;
      reach_partial <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        logic [PORT_FLITS_BITS-1:0] left;
        output_granted[o] <= |grant[o];
        left = held_count[o] - PORT_FLITS_BITS'(flit_passed[holder[o]] && held_count[o] != '0);
        reach[o] <= left;
        reach_ready[o] <= left <= PORT_FLITS_BITS'(PORT_FLITS_READY);
        reach_low[o] <= left <= PORT_FLITS_BITS'(DRAIN_FLITS);
        reach_flits[0][o] <= '0;
        reach_flits[1][o] <= held_flits[0][o];
        reach_ok[o] <= held_flits[0][o] <= 3'd2 && 4'(held_flits[0][o]) + 4'(held_flits[1][o]) <= 4'd3;
        reach_partial[o] <= {held_partial[o][1:0], 1'b0};
      end
    end
  end

  // TURNS
  // Add the flits of a grant to the turn one cycle later, to keep the addition off the arbitration path.
  // A new turn starts only after the last packet has passed, so no earlier addition is pending then.
  logic [OUTPUTS-1:0][TURN_BITS-1:0] turn_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder <= '0;
      turn_open <= '0;
      turn_flits <= '0;
      turn_add <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        turn_add[o] <= '0;
        for (int p = 0; p < PORTS; p++) begin
          if (grant[o][p]) begin
            turn_add[o] <= TURN_BITS'(head_length[o][p]) + TURN_BITS'(1);
          end
        end
        if ((|grant[o]) && !hold[o]) begin
          holder[o] <= encode(grant[o]);
          turn_open[o] <= 1'b1;
          turn_flits[o] <= '0;
        end else begin
          if (!turn_flits[o][TURN_BITS-1]) begin
            turn_flits[o] <= turn_flits[o] + turn_add[o];
          end
          if (turn_end[o] && !(|grant[o])) begin
            turn_open[o] <= 1'b0;
          end
        end
      end
    end
  end

  // PACKETS IN FLIGHT
  logic [OUTPUTS-1:0][IN_FLIGHT_BITS-1:0] in_flight_next;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      in_flight_next[o] = in_flight[o];
      if ((|grant[o]) && !tail_passed[o]) begin
        in_flight_next[o] = in_flight[o] + 1'b1;
      end else if (!(|grant[o]) && tail_passed[o]) begin
        in_flight_next[o] = in_flight[o] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      unread <= '0;
    end else begin
      in_flight <= in_flight_next;
      for (int o = 0; o < OUTPUTS; o++) begin
        if ((|grant[o]) && !tail_read[o]) begin
          unread[o] <= unread[o] + 1'b1;
        end else if (!(|grant[o]) && tail_read[o]) begin
          unread[o] <= unread[o] - 1'b1;
        end
      end
    end
  end

  // OUTPUT CREDITS
  // Prepare the count and flag after a grant for every port before the arbitration settles, so that only
  // a select follows the grant. Credit pulses are captured with the ready level, and the pulses of a cycle
  // with the downstream down are dropped with the counts.
  logic [OUTPUTS-1:0][VCS-1:0][TX_CREDIT_BITS-1:0]   credit_base;
  logic [OUTPUTS-1:0][PORTS-1:0][TX_CREDIT_BITS-1:0] credit_after;
  logic [OUTPUTS-1:0][VCS-1:0][TX_CREDIT_BITS-1:0]   credit_next;
  logic [OUTPUTS-1:0][VCS-1:0]                       credit_full_next;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        credit_base[o][v] = credit[o][v] + TX_CREDIT_BITS'(credit_return_q[o][v]);
      end
      for (int p = 0; p < PORTS; p++) begin
        credit_after[o][p] = credit_base[o][head_vc[o][p]] - TX_CREDIT_BITS'(head_length[o][p]) - 1'b1;
      end
      for (int v = 0; v < VCS; v++) begin
        logic [PORTS-1:0]          hit;
        logic [TX_CREDIT_BITS-1:0] taken;
        logic                      taken_ok;
        taken = '0;
        taken_ok = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          hit[p] = grant[o][p] & (head_vc[o][p] == VC_BITS'(v));
          taken = taken | (credit_after[o][p] & {TX_CREDIT_BITS{hit[p]}});
          taken_ok = taken_ok | (hit[p] & (credit_after[o][p] >= TX_CREDIT_BITS'(MAX_PACKET)));
        end
        credit_next[o][v] = (|hit) ? taken : credit_base[o][v];
        credit_full_next[o][v] = (|hit) ? taken_ok : (credit_base[o][v] >= TX_CREDIT_BITS'(MAX_PACKET));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_full <= '0;
      link_up <= 1'b0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (ready_q[o]) begin
          credit[o] <= credit_next[o];
          credit_full[o] <= credit_full_next[o];
        end else begin
          credit[o] <= '0;
          credit_full[o] <= '0;
        end
      end
      link_up <= 1'b1;
    end
  end

  // CREDIT FLAGS FOR THE PORTS
  // Hold the flag of a VC low while its waiting requests would use up its credits, so that other VCs do
  // not wait behind a request without credit. The flag lags the count by one cycle to keep the
  // subtraction off the grant path.
  logic [OUTPUTS-1:0][VCS-1:0][PROMISED_BITS-1:0] promised;   // flits of the waiting requests

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised <= '0;
      credit_ok <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int v = 0; v < VCS; v++) begin
          logic [PROMISED_BITS-1:0] kept;
          logic [PROMISED_BITS-1:0] taken;
          logic [PORTS-1:0]         hit;
          logic [PROMISED_BITS:0]   spare;
          kept = promised[o][v];
          for (int p = 0; p < PORTS; p++) begin
            if (req_valid_q[p][o] && req_vc_q[p][o] == VC_BITS'(v)) begin
              kept = kept + PROMISED_BITS'(req_length_q[p][o]) + PROMISED_BITS'(1);
            end
          end
          taken = '0;
          for (int p = 0; p < PORTS; p++) begin
            logic [PROMISED_BITS-1:0] after;
            after = kept - PROMISED_BITS'(head_length[o][p]) - PROMISED_BITS'(1);
            hit[p] = grant[o][p] & (head_vc[o][p] == VC_BITS'(v));
            taken = taken | (after & {PROMISED_BITS{hit[p]}});
          end
          promised[o][v] <= (|hit) ? taken : kept;
          spare = (PROMISED_BITS+1)'(credit[o][v]) - (PROMISED_BITS+1)'(promised[o][v]);
          credit_ok[o][v] <= ready_q[o] && !spare[PROMISED_BITS] && spare >= (PROMISED_BITS+1)'(MAX_PACKET);
        end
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

  // Tail reports never exceed the grants and are all in once the port has no granted flit left to pass.
  logic [PORTS-1:0][OUTPUTS-1:0][7:0] unreported;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreported <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < OUTPUTS; o++) begin
          unreported[p][o] <= unreported[p][o] + 8'(grant[o][p]) - 8'(tail_valid_q[p] && tail_output_q[p] == 2'(o));
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    flit_needs_port_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      flit_passed[p] |-> (port_flits[p] != '0));
    report_needs_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      tail_valid_q[p] |-> (unreported[p][tail_output_q[p]] != '0));
    reports_complete: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (port_flits[p] == '0) |-> (unreported[p] == '0));
    one_grant_per_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0(chosen[p]));
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_check
    tail_needs_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      tail_passed[o] |-> (in_flight[o] != '0));
    tail_read_needs_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      tail_read[o] |-> (unread[o] != '0));
    read_before_passed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      unread[o] <= in_flight[o]);
    reach_within_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      held_count[o] <= port_flits[holder[o]]);
    one_grant_per_output: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0(grant[o]));
    no_grant_while_discarding: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      discard[o] |-> (grant[o] == '0));
    hold_grants_holder: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      hold[o] |-> ((grant[o] & ~(4'b0001 << holder[o])) == '0));
    new_holder_once_drained: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      ((|grant[o]) && !hold[o]) |-> open[o]);
  end
`endif

endmodule
