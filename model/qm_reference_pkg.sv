package qm_reference_pkg;

  // SIZES
  localparam int LINKS = 4;
  localparam int OUTPUTS = 4;
  localparam int VCS = 4;
  localparam int ALLOTMENT = 112;           // credits per VC on a receive link
  localparam int OUTPUT_CREDIT_LIMIT = 255; // credits the tile holds per output and VC
  localparam int LATENCY_LIMIT = 13;        // head flit, link to tile output, no contention
  localparam int OUTPUT_STOP_LIMIT = 4;     // cycles from tx_ready low to tx_valid low
  localparam int LINK_DOWN_LIMIT = 2;       // cycles from rx_link_up low to no credit or message
  localparam int MESSAGE_WAIT_LIMIT = 400;  // cycles a downstream message may wait to be taken
  localparam int ISO_QUEUES = 8;
  localparam int SETS = ISO_QUEUES / 4;

  // MESSAGES
  localparam int KIND_ISOLATION = 1;
  localparam int KIND_RELEASE = 2;
  localparam int KIND_XOFF = 3;
  localparam int KIND_XON = 4;

  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  target;
    logic [4:0]  queue;
    logic [1:0]  hops;
    logic [17:0] key;
    logic [5:0]  egress;
    logic [1:0]  vc;
    logic [24:0] unused;
  } message_t;

  function automatic logic [63:0] make_message(int kind, int target, int queue, int hops,
                                               logic [17:0] key, int egress, int vc = 0);
    message_t message;
    message = '0;
    message.kind = 4'(kind);
    message.target = 2'(target);
    message.queue = 5'(queue);
    message.hops = 2'(hops);
    message.key = key;
    message.egress = 6'(egress);
    message.vc = 2'(vc);
    return message;
  endfunction

  function automatic logic [17:0] make_key(int hop0, int hop1, int hop2);
    return {6'(hop0), 6'(hop1), 6'(hop2)};
  endfunction

  // Key of a queue, hops beyond its length cleared.
  function automatic logic [17:0] key_prefix(logic [17:0] key, int hops);
    logic [17:0] mask;
    mask = (hops >= 3) ? 18'h3ffff : (hops == 2) ? 18'h3ffc0 : (hops == 1) ? 18'h3f000 : 18'h0;
    return key & mask;
  endfunction

  function automatic bit key_matches(logic [17:0] route_key, logic [17:0] key, int hops);
    return key_prefix(route_key, hops) == key_prefix(key, hops);
  endfunction

  // Key that a port allocates for a downstream isolation message: the egress
  // port it came back through, followed by the message's key.
  function automatic logic [17:0] downstream_key(int egress, logic [17:0] key, int hops);
    return {6'(egress), key[17:6]} & key_prefix(18'h3ffff, hops + 1);
  endfunction

  function automatic int set_of(int first_hop, int vc);
    return (first_hop + vc) % SETS;
  endfunction

  function automatic int output_of(int egress);
    return egress / 16;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same stimulus.
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_f491_4f6c_dd1d ^ ({32'h0, seed} * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    longint unsigned x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    return 32'((x * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int per_mille);
    return int'(random_word() % 1000) < per_mille;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // PACKETS
  // The payload carries the packet number in bits 87:56 and the flit index in
  // bits 91:88, so that the monitor can name every flit it sees.
  class qm_packet;
    int id;
    int link;
    int vc;
    int length;
    int pointer;
    bit reserved;
    logic [47:0] hops;
    int stream;
    bit cold;
    int flit_gap;                           // idle cycles wanted between flits
    int planned;                            // flits put into a directed sequence
    int transferred;                        // flits transferred on the link
    int sent;                               // of those, flits taken into a queue
    int delivered;                          // flits seen on a tile output
    bit forwarded;
    bit dropped;
    bit abandoned;
    bit corrupt;                            // tail sent with rx_error
    bit closed;                             // completed by the port with filler flits
    bit discarded;                          // cut off at an output whose downstream went down
    bit discardable;                        // may have been granted when its output stopped
    int filler_from;                        // index of the first filler flit
    longint head_in_cycle;
    longint head_out_cycle;
    longint last_in_cycle;
    longint last_out_cycle;

    function new(int id, int link, int vc, int length, int egress, int pointer);
      this.id = id;
      this.link = link;
      this.vc = vc;
      this.length = length;
      this.pointer = pointer;
      this.reserved = id[0];
      this.stream = 0;
      this.cold = 0;
      this.flit_gap = 0;
      this.planned = 0;
      this.transferred = 0;
      this.sent = 0;
      this.delivered = 0;
      this.forwarded = 0;
      this.dropped = 0;
      this.abandoned = 0;
      this.corrupt = 0;
      this.closed = 0;
      this.discarded = 0;
      this.discardable = 0;
      this.filler_from = length;
      for (int k = 0; k < 8; k++)
        this.hops[6*k +: 6] = 6'(mix(32'(id * 8 + k)));
      this.hops[6*pointer +: 6] = 6'(egress);
    endfunction

    function int hop(int index);
      if (index > 7)
        return 0;
      return int'(hops[6*index +: 6]);
    endfunction

    function void set_hop(int index, int value);
      if (index <= 7)
        hops[6*index +: 6] = 6'(value);
    endfunction

    function int egress();
      return hop(pointer);
    endfunction

    function logic [17:0] route_key();
      return make_key(hop(pointer), hop(pointer + 1), hop(pointer + 2));
    endfunction

    // Order holds per link, VC and route key only.
    function longint flow();
      return (longint'(link * VCS + vc) << 20) | longint'(route_key());
    endfunction

    function logic [255:0] flit(int index);
      logic [255:0] data;
      for (int w = 0; w < 8; w++)
        data[32*w +: 32] = mix(32'(id) * 32'd131 + 32'(index) * 32'd17 + 32'(w));
      data[87:56] = 32'(id);
      data[91:88] = 4'(index);
      if (index == 0) begin
        data[3:0] = 4'(length - 1);
        data[6:4] = 3'(pointer);
        data[7] = reserved;
        data[55:8] = hops;
      end
      return data;
    endfunction

    // Flit as it must leave the tile: the head's turn pointer moves on by one.
    function logic [255:0] expected_flit(int index);
      logic [255:0] data;
      data = flit(index);
      if (index == 0)
        data[6:4] = 3'(pointer + 1);
      return data;
    endfunction
  endclass

  // One flit of a directed sequence, head and tail flags as given.
  class qm_raw_flit;
    qm_packet packet;
    int index;
    bit head;
    bit tail;
    bit short;                              // head sent without credit for its whole packet
    bit uncredited;                         // sent whether or not the upstream holds a credit
    int wait_cycles;
  endclass

  // RECEIVE STAGE
  // Open-packet record per VC, as the port keeps it, to predict drops.
  class qm_receive_model;
    bit open[VCS];
    bit discarding[VCS];
    int dropped;
    int accepted;

    function new();
      reset();
      dropped = 0;
      accepted = 0;
    endfunction

    function void reset();
      for (int v = 0; v < VCS; v++) begin
        open[v] = 0;
        discarding[v] = 0;
      end
    endfunction

    // Returns 1 when the flit goes into a queue, 0 when it is dropped. A head
    // is short when its length exceeds the credits that the upstream holds.
    function bit take(int vc, bit head, bit tail, bit short = 0);
      bit keep;
      if (discarding[vc]) begin
        keep = 0;
        if (tail)
          discarding[vc] = 0;
      end else if (head) begin
        if (open[vc] || short) begin
          keep = 0;
          discarding[vc] = !tail;
        end else begin
          keep = 1;
          open[vc] = !tail;
        end
      end else if (open[vc]) begin
        keep = 1;
        if (tail)
          open[vc] = 0;
      end else begin
        keep = 0;
      end
      if (keep)
        accepted++;
      else
        dropped++;
      return keep;
    endfunction
  endclass

  // SCOREBOARD
  // Predicts what leaves: output egress[5:4], whole packets per output, flits
  // in order with the head's pointer moved on, packets of one flow in order.
  class qm_scoreboard;
    qm_packet expected[int];
    int flow_order[longint][$];
    int current[OUTPUTS];                   // packet on each output, -1 between packets
    int next_index[OUTPUTS];
    int flits_out[OUTPUTS];
    int packets_out;
    int discarded_flits;
    int errors;
    string last_error;

    function new();
      for (int o = 0; o < OUTPUTS; o++) begin
        current[o] = -1;
        next_index[o] = 0;
        flits_out[o] = 0;
      end
      packets_out = 0;
      discarded_flits = 0;
      errors = 0;
    endfunction

    function void head_accepted(qm_packet packet, longint cycle);
      packet.forwarded = 1;
      packet.head_in_cycle = cycle;
      expected[packet.id] = packet;
      flow_order[packet.flow()].push_back(packet.id);
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (expected[id])
        if (!expected[id].discardable)
          count++;
      return count;
    endfunction

    function int outstanding_to(int o);
      int count;
      count = 0;
      foreach (expected[id])
        if (output_of(expected[id].egress()) == o && !expected[id].discardable)
          count++;
      return count;
    endfunction

    function int discardable_flits(int o);
      int count;
      count = 0;
      foreach (expected[id])
        if (output_of(expected[id].egress()) == o && expected[id].discardable)
          count += expected[id].length;
      return count;
    endfunction

    function void drop_whole(qm_packet packet);
      longint flow;
      flow = packet.flow();
      for (int k = 0; k < flow_order[flow].size(); k++)
        if (flow_order[flow][k] == packet.id) begin
          flow_order[flow].delete(k);
          break;
        end
      packet.discarded = 1;
      discarded_flits += packet.length;
      expected.delete(packet.id);
    endfunction

    // Packets that may have been discarded whole and have not left by now were.
    function void settle_discards();
      int ids[$];
      foreach (expected[id])
        if (expected[id].discardable)
          ids.push_back(id);
      foreach (ids[i])
        drop_whole(expected[ids[i]]);
    endfunction

    // Core reset: every flit held in the tile is discarded.
    function void flush();
      discarded_flits = 0;
      expected.delete();
      flow_order.delete();
      for (int o = 0; o < OUTPUTS; o++) begin
        current[o] = -1;
        next_index[o] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
    endfunction

    // Output o stopped for a downstream reset: the packet in progress there is
    // cut off, and every packet toward o that has not started may have been
    // granted already, and then is discarded whole. Which ones were granted
    // cannot be seen at the pins, so a packet that may have been is taken as
    // discarded when a later packet of its flow leaves, or when the tile is
    // drained.
    function void discard(int o);
      qm_packet packet;
      if (current[o] != -1) begin
        packet = expected[current[o]];
        discarded_flits += packet.length - packet.delivered;
        packet.discarded = 1;
        expected.delete(current[o]);
        current[o] = -1;
        next_index[o] = 0;
      end
      foreach (expected[id])
        if (output_of(expected[id].egress()) == o && expected[id].delivered == 0)
          expected[id].discardable = 1;
    endfunction

    // Checks one flit leaving on output o. Returns the packet, or null.
    function qm_packet flit_out(int o, int vc, bit head, bit tail, bit error, logic [255:0] data,
                                longint cycle);
      int id;
      int index;
      longint flow;
      qm_packet packet;
      id = int'(data[87:56]);
      index = head ? 0 : int'(data[91:88]);
      flits_out[o]++;
      // filler flits of a closed packet carry no name
      if (!head && current[o] != -1 && expected.exists(current[o])) begin
        packet = expected[current[o]];
        if (packet.closed && next_index[o] >= packet.filler_from) begin
          id = packet.id;
          index = next_index[o];
          if (data !== '0)
            fail($sformatf("output %0d: packet %0d filler flit %0d data %h, expected zero", o, id, index, data));
        end
      end
      if (head) begin
        if (current[o] != -1) begin
          fail($sformatf("output %0d: head of packet %0d inside packet %0d", o, id, current[o]));
          current[o] = -1;
        end
        if (!expected.exists(id)) begin
          fail($sformatf("output %0d: head of unknown or finished packet %0d", o, id));
          return null;
        end
        packet = expected[id];
        if (packet.delivered != 0) begin
          fail($sformatf("output %0d: packet %0d leaves twice", o, id));
          return null;
        end
        if (output_of(packet.egress()) != o)
          fail($sformatf("output %0d: packet %0d for egress %0d belongs on output %0d", o, id,
                         packet.egress(), output_of(packet.egress())));
        flow = packet.flow();
        packet.discardable = 0;
        while (flow_order[flow].size() > 0 && flow_order[flow][0] != id && expected.exists(flow_order[flow][0])
               && expected[flow_order[flow][0]].discardable)
          drop_whole(expected[flow_order[flow][0]]);
        if (flow_order[flow].size() == 0 || flow_order[flow][0] != id)
          fail($sformatf("output %0d: packet %0d of flow link %0d vc %0d key %h out of order (next expected %0d)",
                         o, id, packet.link, packet.vc, packet.route_key(),
                         flow_order[flow].size() ? flow_order[flow][0] : -1));
        for (int k = 0; k < flow_order[flow].size(); k++)
          if (flow_order[flow][k] == id) begin
            flow_order[flow].delete(k);
            break;
          end
        packet.head_out_cycle = cycle;
        current[o] = id;
        next_index[o] = 0;
      end else begin
        if (current[o] == -1) begin
          fail($sformatf("output %0d: body flit of packet %0d with no packet started", o, id));
          return null;
        end
        if (id != current[o]) begin
          fail($sformatf("output %0d: flit of packet %0d inside packet %0d", o, id, current[o]));
          return null;
        end
        packet = expected[id];
        if (index != next_index[o])
          fail($sformatf("output %0d: packet %0d flit %0d where flit %0d was due", o, id, index,
                         next_index[o]));
      end
      index = next_index[o];
      if (vc != packet.vc)
        fail($sformatf("output %0d: packet %0d on vc %0d, sent on vc %0d", o, id, vc, packet.vc));
      if (index >= packet.sent)
        fail($sformatf("output %0d: packet %0d flit %0d leaves before it was received", o, id, index));
      if (!(packet.closed && index >= packet.filler_from) && data !== packet.expected_flit(index))
        fail($sformatf("output %0d: packet %0d flit %0d data %h, expected %h", o, id, index, data,
                       packet.expected_flit(index)));
      if (tail != (index == packet.length - 1))
        fail($sformatf("output %0d: packet %0d flit %0d tail flag %0d", o, id, index, tail));
      if (error !== (tail && (packet.corrupt || packet.closed)))
        fail($sformatf("output %0d: packet %0d flit %0d error %b, corrupt %0d closed %0d", o, id, index, error,
                       packet.corrupt, packet.closed));
      packet.delivered++;
      packet.last_out_cycle = cycle;
      next_index[o] = index + 1;
      if (tail || index >= packet.length - 1) begin
        current[o] = -1;
        expected.delete(id);
        packets_out++;
      end
      return packet;
    endfunction
  endclass

  // UPSTREAM CREDITS
  class qm_link_credits;
    int credits[VCS];
    int errors;
    string last_error;

    function new();
      clear();
      errors = 0;
    endfunction

    function void clear();
      for (int v = 0; v < VCS; v++)
        credits[v] = 0;
    endfunction

    function void returned(int vc);
      credits[vc]++;
      if (credits[vc] > ALLOTMENT) begin
        errors++;
        last_error = $sformatf("vc %0d: %0d credits held, more than the allotment", vc, credits[vc]);
      end
    endfunction

    function void used(int vc);
      credits[vc]--;
    endfunction
  endclass

  // DOWNSTREAM CREDITS
  // The downstream of a tile output: a buffer per VC, drained at a set period,
  // whose free slots are returned as credits while the output is up.
  class qm_output_credits;
    int size[VCS];
    int occupancy[VCS];
    int given[VCS];                         // credits returned and not yet used
    int pending[VCS];                       // free slots still to return
    int drain_period[VCS];                  // 0 holds the buffer
    int drain_timer[VCS];
    bit hold_return[VCS];
    int errors;
    string last_error;

    function new();
      for (int v = 0; v < VCS; v++) begin
        size[v] = 64;
        occupancy[v] = 0;
        given[v] = 0;
        pending[v] = 64;
        drain_period[v] = 1;
        drain_timer[v] = 0;
        hold_return[v] = 0;
      end
      errors = 0;
    endfunction

    function void configure(int vc, int slots, int period);
      size[vc] = slots;
      pending[vc] = slots - occupancy[vc] - given[vc];
      drain_period[vc] = period;
    endfunction

    // Link down: credits not yet used are lost in the tile, so their slots
    // are returned again once the output is up.
    function void link_down();
      for (int v = 0; v < VCS; v++) begin
        pending[v] += given[v];
        given[v] = 0;
      end
    endfunction

    // Reset of the downstream: its buffer empties, and every slot is returned
    // once it is up again.
    function void reset();
      for (int v = 0; v < VCS; v++) begin
        occupancy[v] = 0;
        given[v] = 0;
        pending[v] = size[v];
        drain_timer[v] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
    endfunction

    function void flit(int vc, bit head, int length);
      if (head && given[vc] < length)
        fail($sformatf("packet of %0d flits started on vc %0d with %0d credits", length, vc, given[vc]));
      if (given[vc] == 0) begin
        fail($sformatf("flit on vc %0d without credit", vc));
        return;
      end
      given[vc]--;
      occupancy[vc]++;
    endfunction

    function void drain();
      for (int v = 0; v < VCS; v++) begin
        if (drain_period[v] == 0 || occupancy[v] == 0)
          continue;
        drain_timer[v]++;
        if (drain_timer[v] >= drain_period[v]) begin
          drain_timer[v] = 0;
          occupancy[v]--;
          pending[v]++;
        end
      end
    endfunction

    // Credit bits for the next cycle.
    function logic [VCS-1:0] credit_bits();
      logic [VCS-1:0] bits;
      bits = '0;
      for (int v = 0; v < VCS; v++)
        if (pending[v] > 0 && !hold_return[v]) begin
          bits[v] = 1;
          pending[v]--;
          given[v]++;
          if (given[v] > OUTPUT_CREDIT_LIMIT)
            fail($sformatf("vc %0d: more than %0d credits returned", v, OUTPUT_CREDIT_LIMIT));
        end
      return bits;
    endfunction
  endclass

  // UPSTREAM MESSAGES
  // Per receive link: order and format of the messages of each queue.
  class qm_message_tracker;
    int state[32];                          // 0 idle, 1 propagated, 2 in Xoff
    logic [17:0] key[32];
    int hops[32];
    int vc[32];
    longint isolation_cycle[32];
    longint release_cycle[32];
    int count[5];
    int errors;
    string last_error;

    function new();
      reset();
      errors = 0;
      for (int k = 0; k < 5; k++)
        count[k] = 0;
    endfunction

    function void reset();
      for (int q = 0; q < 32; q++) begin
        state[q] = 0;
        key[q] = '0;
        hops[q] = 0;
        vc[q] = 0;
        isolation_cycle[q] = -1;
        release_cycle[q] = -1;
      end
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
    endfunction

    function void observe(logic [63:0] raw, longint cycle);
      message_t message;
      int q;
      message = raw;
      q = int'(message.queue);
      if (message.target != 0 || message.egress != 0 || message.unused != 0)
        fail($sformatf("message %h: fields of the tile output side are not zero", raw));
      if (q >= ISO_QUEUES)
        fail($sformatf("message %h: queue %0d does not exist", raw, q));
      case (int'(message.kind))
        KIND_ISOLATION: begin
          count[1]++;
          if (state[q] != 0)
            fail($sformatf("message %h: isolation for queue %0d, already propagated", raw, q));
          if (message.hops < 1 || message.hops > 2)
            fail($sformatf("message %h: isolation with a key of %0d hops", raw, message.hops));
          state[q] = 1;
          key[q] = message.key;
          hops[q] = int'(message.hops);
          vc[q] = int'(message.vc);
          isolation_cycle[q] = cycle;
        end
        KIND_XOFF: begin
          count[3]++;
          if (state[q] != 1)
            fail($sformatf("message %h: Xoff for queue %0d in state %0d", raw, q, state[q]));
          if (message.hops != 0 || message.key != 0 || message.vc != 0)
            fail($sformatf("message %h: Xoff carries a key or a VC", raw));
          state[q] = 2;
        end
        KIND_XON: begin
          count[4]++;
          if (state[q] != 2)
            fail($sformatf("message %h: Xon for queue %0d without Xoff", raw, q));
          if (message.hops != 0 || message.key != 0 || message.vc != 0)
            fail($sformatf("message %h: Xon carries a key or a VC", raw));
          state[q] = 1;
        end
        KIND_RELEASE: begin
          count[2]++;
          if (state[q] != 1)
            fail($sformatf("message %h: release for queue %0d in state %0d", raw, q, state[q]));
          if (int'(message.hops) != hops[q] || key_prefix(message.key, hops[q]) != key_prefix(key[q], hops[q]))
            fail($sformatf("message %h: release key differs from the isolation key %h/%0d", raw,
                           key[q], hops[q]));
          if (int'(message.vc) != vc[q])
            fail($sformatf("message %h: release on vc %0d, isolation was on vc %0d", raw, message.vc, vc[q]));
          state[q] = 0;
          release_cycle[q] = cycle;
        end
        default:
          fail($sformatf("message %h: unknown kind", raw));
      endcase
    endfunction
  endclass

  // REGISTERS
  typedef enum int { UNMAPPED, READ_WRITE, READ_ONLY, COUNTER } register_kind_t;

  function automatic logic [15:0] register_address(int target, int index);
    return {4'(target), 4'h0, 8'(index)};
  endfunction

  function automatic register_kind_t register_kind(logic [15:0] address);
    int target;
    int index;
    target = int'(address[15:12]);
    index = int'(address[7:0]);
    if (address[11:8] != 0)
      return UNMAPPED;
    if (target <= 3) begin
      if (index <= 5)
        return READ_WRITE;
      if ((index >= 'h10 && index <= 'h15) || index == 'h18)
        return COUNTER;
      if (index == 'h16 || index == 'h17)
        return READ_ONLY;
      return UNMAPPED;
    end
    if (target == 4) begin
      if (index <= 1)
        return READ_WRITE;
      if (index == 'h10 || (index >= 'h40 && index <= 'h7f))
        return READ_ONLY;
      if (index == 'h11 || index == 'h12 || (index >= 'h14 && index <= 'h17))
        return COUNTER;
      return UNMAPPED;
    end
    if (target == 5) begin
      if (index == 0)
        return READ_ONLY;
      if (index == 1)
        return READ_WRITE;
    end
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] register_reset(logic [15:0] address);
    int target;
    int index;
    target = int'(address[15:12]);
    index = int'(address[7:0]);
    if (register_kind(address) == UNMAPPED)
      return 0;
    if (target <= 3)
      case (index)
        0: return 32'h3;
        1: return 64;
        2: return 48;
        3: return 80;
        4: return 32;
        5: return 256;
        default: return 0;
      endcase
    if (target == 4)
      case (index)
        0: return 32'h1;
        1: return 64;
        default: return 0;
      endcase
    if (index == 0)
      return 32'h5143_0100;
    return 0;
  endfunction

  // Bits that a read-write register keeps.
  function automatic logic [31:0] register_mask(logic [15:0] address);
    int target;
    int index;
    target = int'(address[15:12]);
    index = int'(address[7:0]);
    if (register_kind(address) != READ_WRITE)
      return 0;
    if (target <= 3)
      case (index)
        0: return 32'h3;
        5: return 32'hffff;
        default: return 32'h3ff;
      endcase
    if (target == 4)
      return (index == 0) ? 32'h1 : 32'h3ff;
    return 32'hffff_ffff;
  endfunction

  // Values of the read-write registers, for read-back.
  class qm_register_model;
    logic [31:0] value[int];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      value.delete();
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      if (register_kind(address) == READ_WRITE)
        value[int'(address)] = data & register_mask(address);
    endfunction

    function logic [31:0] read(logic [15:0] address);
      if (register_kind(address) == READ_WRITE && value.exists(int'(address)))
        return value[int'(address)];
      return register_reset(address);
    endfunction
  endclass

endpackage
