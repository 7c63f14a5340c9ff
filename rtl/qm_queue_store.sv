// Queue memory of a port, kept as linked lists in two SRAM banks.
module qm_queue_store
  import qm_pkg::*;
#(
  parameter int ISO_QUEUES = 16,
  parameter int QUEUES = VCS + ISO_QUEUES,
  parameter int QUEUE_BITS = $clog2(QUEUES),
  parameter int DESC_BITS = HOP_BITS + VC_BITS + LENGTH_BITS,
  parameter int POOL_DEPTH = 8,
  parameter int DEFER_DEPTH = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // WRITE STAGE
  input  logic                                write_valid,
  input  logic [QUEUE_BITS-1:0]               write_queue,
  input  logic                                write_head,
  input  logic                                write_tail,
  input  logic                                write_error,
  input  logic [VC_BITS-1:0]                  write_vc,
  input  logic [DESC_BITS-1:0]                write_desc,
  input  logic                                write_missing,
  input  logic [FLIT_BITS-1:0]                write_data,

  // READ LIST
  input  logic                                packet_valid,
  input  logic [QUEUE_BITS-1:0]               packet_queue,
  input  logic [HOP_BITS-1:0]                 packet_egress,
  input  logic                                packet_last,
  output logic                                read_issue,

  // DESCRIPTORS FROM LINK WORDS
  input  logic [QUEUES-1:0]                   queue_missing,
  input  logic [QUEUES-1:0]                   queue_full,
  output logic [QUEUES-1:0]                   refill_valid,
  output logic [QUEUES*DESC_BITS-1:0]         refill_desc,

  // FREED SLOTS AND COUNTS
  output logic                                free_valid,
  output logic [VC_BITS-1:0]                  free_vc,
  output logic [QUEUES*QUEUE_COUNT_BITS-1:0]  dequeue_count,
  output logic                                bank_room,       // no read can be skipped in this and the next three cycles

  // FLIT TOWARD CENTRAL
  output logic                                xq_flit_valid,
  output logic [1:0]                          xq_flit_output,
  output logic [VC_BITS-1:0]                  xq_flit_vc,
  output logic                                xq_flit_head,
  output logic                                xq_flit_tail,
  output logic                                xq_flit_error,
  output logic [HOP_BITS-1:0]                 xq_flit_egress,
  output logic [FLIT_BITS-1:0]                xq_flit_data
);

  // Link word fields
  // A held word keeps bits 27:8 of the link word and a known-successor flag.
  localparam int HOLD_BITS = 21;
  localparam int HOLD_KNOWN = 18;
  localparam int HOLD_ERROR = 19;
  localparam int HOLD_MISSING = 20;
  localparam int LINK_DESC_VALID = 13;
  localparam int LINK_ERROR = 26;
  localparam int LINK_MISSING = 27;
  localparam int WORD_BITS = 23;                             // buffered link word, see pack_word
  localparam int ENTRY_BITS = WORD_BITS + ADDRESS_BITS;
  localparam int COUNT_BITS = $clog2(POOL_DEPTH + 1);
  localparam int POOL_BITS = $clog2(POOL_DEPTH);
  localparam int BANK_RESERVE = 3;                           // pool entries a bank leaves to the other
  localparam int WALKERS = VCS;
  localparam int GROUPS = QUEUES / VCS;                      // queues a walker can follow
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int HOLD_NEXT_BANK = 0;
  localparam int HOLD_HEAD = 1;
  localparam int HOLD_DESC_VALID = 5;
  localparam int HOLD_DESC = 6;
  localparam int STORED_BITS = 7;
  localparam int HALF = FLIT_BITS / 2;
  localparam int DEFER_BITS = LINK_BITS - 4;                 // link word without its zero bits
  localparam int DEFER_INDEX_BITS = DEFER_DEPTH > 1 ? $clog2(DEFER_DEPTH) : 1;

  function automatic logic [11:0] desc_to_link(input logic [DESC_BITS-1:0] desc);
    return {desc[LENGTH_BITS-1:0], desc[LENGTH_BITS +: VC_BITS], desc[DESC_BITS-1 -: HOP_BITS]};
  endfunction

  function automatic logic [DESC_BITS-1:0] link_to_desc(input logic [11:0] field);
    return {field[5:0], field[7:6], field[11:8]};
  endfunction

  // A buffered word leaves out both VC fields, which are the walked queue's own, and the
  // descriptor-valid bit, which only a flagged word needs.
  function automatic logic [WORD_BITS-1:0] pack_word(input logic [LINK_BITS-1:0] word);
    return {word[25:22], word[19:14], word[LINK_MISSING], word[LINK_ERROR], word[10:0]};
  endfunction

  function automatic logic [LINK_BITS-1:0] unpack_word(input logic [WORD_BITS-1:0] entry, input logic [VC_BITS-1:0] vc);
    return {4'b0, entry[12], entry[11], entry[22:19], vc, entry[18:13], entry[12], vc, entry[10:0]};
  endfunction

  // QUEUE STATE
  logic [ADDRESS_BITS-1:0]     head [QUEUES][BANKS];
  logic [ADDRESS_BITS-1:0]     tail [QUEUES][BANKS];
  logic [4:0]                  flags [QUEUES][BANKS];     // head, tail, VC and error mark of each bank's newest flit
  // Only the newest flit of the bank not written last can have a known successor, so each
  // queue keeps one copy of the successor fields.
  logic [QUEUES-1:0]           next_desc_valid;
  logic [QUEUES-1:0]           next_desc_missing;
  logic [11:0]                 next_desc [QUEUES];
  logic [BANKS-1:0]            sub_empty [QUEUES];
  logic [QUEUES-1:0]           first_bank;
  logic [QUEUES-1:0]           last_bank;
  logic [STORED_BITS-1:0]      stored [QUEUES];
  logic [QUEUES-1:0]           readable;
  logic [QUEUE_COUNT_BITS-1:0] dequeued [QUEUES];

  // SLOT RESERVATION
  logic [BANK_SLOTS-1:0]   free_map [BANKS];
  logic [BANKS-1:0]        reserve_valid;
  logic [ADDRESS_BITS-1:0] reserve_address [BANKS];

  // PREVIOUS READ
  logic                    prev_valid;
  logic [QUEUE_BITS-1:0]   prev_queue;
  logic                    prev_bank;
  logic [ADDRESS_BITS-1:0] prev_address;
  logic                    prev_subtail;
  logic [HOLD_BITS-1:0]    prev_hold;
  logic [HOP_BITS-1:0]     prev_egress;
  logic                    prev_unscanned;
  logic                    prev_buffered;
  logic [WORD_BITS-1:0]    prev_entry;
  logic [VC_BITS-1:0]      prev_walked_vc;

  // MACRO PORTS
  logic [BANKS-1:0]        flit_enable;
  logic [BANKS-1:0]        flit_write;
  logic [ADDRESS_BITS-1:0] flit_address [BANKS];
  logic [HALF-1:0]         flit_high [BANKS];
  logic [HALF-1:0]         flit_low [BANKS];
  logic [BANKS-1:0]        link_enable;
  logic [BANKS-1:0]        link_write;
  logic [ADDRESS_BITS-1:0] link_address [BANKS];
  logic [LINK_BITS-1:0]    link_wdata [BANKS];
  logic [LINK_BITS-1:0]    link_rdata [BANKS];
  logic [BANKS-1:0]        link_store;                  // own link write or a deferred one

  // DEFERRED LINK WRITES
  logic [DEFER_DEPTH-1:0]  defer_valid;
  logic [DEFER_DEPTH-1:0]  defer_bank;
  logic [ADDRESS_BITS-1:0] defer_address [DEFER_DEPTH];
  logic [QUEUE_BITS-1:0]   defer_queue [DEFER_DEPTH];
  logic [DEFER_BITS-1:0]   defer_word [DEFER_DEPTH];

  // A read that found its word deferred takes it from the buffer. The match uses registers only, so
  // the macro output passes one more select at most.
  logic                    prev_deferred;
  logic [DEFER_BITS-1:0]   prev_deferred_word;

  always_comb begin
    prev_deferred = 1'b0;
    prev_deferred_word = '0;
    for (int k = 0; k < DEFER_DEPTH; k++) begin
      if (defer_valid[k] && defer_bank[k] == prev_bank && defer_address[k] == prev_address) begin
        prev_deferred = 1'b1;
        prev_deferred_word = defer_word[k];
      end
    end
  end

  // LINK WORD OF THE PREVIOUS READ
  logic [LINK_BITS-1:0] prev_word;
  logic                 prev_known;

  always_comb begin
    if (prev_subtail) begin
      prev_word = {4'b0, prev_hold[HOLD_MISSING], prev_hold[HOLD_ERROR], prev_hold[17:0], 8'b0};
      prev_known = prev_hold[HOLD_KNOWN];
    end else if (prev_buffered) begin
      prev_word = unpack_word(prev_entry, prev_walked_vc);
      prev_known = 1'b1;
    end else if (prev_deferred) begin
      prev_word = {4'b0, prev_deferred_word};
      prev_known = 1'b1;
    end else begin
      prev_word = link_rdata[prev_bank];
      prev_known = 1'b1;
    end
  end

  // LINK WALKER STATE
  logic [WALKERS-1:0]      walking;
  logic [GROUP_BITS-1:0]   walk_group [WALKERS];
  logic [QUEUE_BITS-1:0]   walked [WALKERS];
  logic [VC_BITS-1:0]      walked_vc [WALKERS];
  logic [ENTRY_BITS-1:0]   pool [WALKERS][POOL_DEPTH];                // link word and, for the checks, its address
  logic [POOL_BITS-1:0]    buffer_count [WALKERS][BANKS];             // one bank holds fewer than POOL_DEPTH words
  logic [COUNT_BITS-1:0]   scanned [WALKERS][BANKS];                  // may run past the pool's words, see SCOUT
  logic [WALKERS-1:0]      scouting;                                  // walker that holds the scout
  logic [ADDRESS_BITS-1:0] scout_address [BANKS];                     // same-bank successor of the newest scouted word
  logic [BANKS-1:0]        scout_valid;
  logic [BANKS-1:0]        scout_flight;                              // scout fetch last cycle, word at the macro output
  logic [ADDRESS_BITS-1:0] scan_position [WALKERS];                   // next word to scan in the scan's bank
  logic [WALKERS-1:0]      scan_at_tail;
  logic [BANKS-1:0]        in_flight [WALKERS];                       // fetched last cycle, word at the macro output
  logic [ADDRESS_BITS-1:0] in_flight_address [WALKERS][BANKS];
  logic [WALKERS-1:0]      scan_next;
  logic [WALKERS-1:0]      scan_bank;                                 // bank of the next word to scan
  logic [WALKERS-1:0]      held_step;                                 // scan passes a tail register
  logic [QUEUES-1:0]       held_clear;

  // WORDS OF EACH BANK IN THE POOL
  // Bank 0 keeps its words from entry 0 up and bank 1 from the last entry down, each oldest first,
  // so that either bank can use the words that the other leaves free.
  function automatic logic [POOL_BITS-1:0] pool_index(input int bank, input logic [COUNT_BITS-1:0] position);
    return bank == 0 ? POOL_BITS'(position) : POOL_BITS'(POOL_DEPTH - 1 - 32'(position));
  endfunction

  logic [COUNT_BITS-1:0]   pool_count [WALKERS];
  logic [POOL_DEPTH-1:0]   in_bank [WALKERS][BANKS];
  logic [BANKS-1:0]        unscanned_found [WALKERS];
  logic [ADDRESS_BITS-1:0] last_next [WALKERS][BANKS];                // same-bank successor of the newest word
  logic [BANKS-1:0]        buffer_ready [WALKERS];
  logic [WORD_BITS-1:0]    buffer_front [WALKERS][BANKS];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walked[w] = QUEUE_BITS'({walk_group[w], VC_BITS'(w)});
      pool_count[w] = buffer_count[w][0] + buffer_count[w][1];
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < POOL_DEPTH; k++) begin
          in_bank[w][b][k] = b == 0 ? 32'(k) < 32'(buffer_count[w][0]) : 32'(k) >= POOL_DEPTH - 32'(buffer_count[w][1]);
        end
        unscanned_found[w][b] = scanned[w][b] < buffer_count[w][b];
        last_next[w][b] = pool[w][pool_index(b, buffer_count[w][b] - 1'b1)][ADDRESS_BITS-1:0];
        buffer_ready[w][b] = walking[w] && (buffer_count[w][b] != '0 || in_flight[w][b]);
        buffer_front[w][b] = buffer_count[w][b] != '0 ? pool[w][pool_index(b, '0)][WORD_BITS-1:0]
                                                       : pack_word(link_rdata[b]);
      end
    end
  end

  // READ CANDIDATE
  // The next address of a queue read in the previous cycle comes from the macro output.
  // This is the limiting path of the cycle.
  logic                    prev_same;
  logic                    read_bank;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_wanted;
  logic [ADDRESS_BITS-1:0] queue_head [BANKS];

  always_comb begin
    queue_head[0] = head[packet_queue][0];
    queue_head[1] = head[packet_queue][1];
    prev_same = prev_valid && prev_queue == packet_queue;
    if (prev_same) begin
      read_bank = prev_word[ADDRESS_BITS];
      if (prev_word[ADDRESS_BITS] == prev_bank) begin
        read_address = prev_word[ADDRESS_BITS-1:0];
      end else begin
        read_address = queue_head[prev_word[ADDRESS_BITS]];
      end
    end else begin
      read_bank = first_bank[packet_queue];
      read_address = queue_head[first_bank[packet_queue]];
    end
    read_wanted = packet_valid && readable[packet_queue];
  end

  // link word from the walker buffer
  logic [WALKERS-1:0]   read_walker;
  logic                 buffered_read;
  logic                 read_scanned;
  logic [WORD_BITS-1:0] read_word;
  logic [VC_BITS-1:0]   read_walked_vc;

  always_comb begin
    read_word = '0;
    buffered_read = 1'b0;
    read_scanned = 1'b0;
    read_walked_vc = packet_queue[VC_BITS-1:0];
    for (int w = 0; w < WALKERS; w++) begin
      read_walker[w] = walking[w] && walked[w] == packet_queue;
      if (read_walker[w]) begin
        read_word = buffer_front[w][read_bank];
        buffered_read = buffer_ready[w][read_bank];
        read_scanned = scanned[w][read_bank] != '0;
        read_walked_vc = walked_vc[w];
      end
    end
  end

  // BANK CHOICE
  // A write takes the bank that is not read. When that bank is full it takes the read bank and the
  // read waits.
  logic write_bank;
  logic skip;
  logic preferred;

  always_comb begin
    preferred = !last_bank[write_queue];
    skip = 1'b0;
    if (read_wanted) begin
      skip = write_valid && !reserve_valid[!read_bank];
      write_bank = skip ? read_bank : !read_bank;
    end else begin
      write_bank = reserve_valid[preferred] ? preferred : !preferred;
    end
    read_issue = read_wanted && !skip;
  end

  // WALKER FETCH
  // Fetch through a link macro only when neither the flit read nor the deferred link write uses it, and
  // serve the walker of the queue being read first so that it keeps its lead. A walker stops at the
  // tail of its sub-list, whose word is still in registers.
  // Both banks share a walker's pool. A bank may fetch while a word is free and it holds fewer than
  // POOL_DEPTH - BANK_RESERVE, so that the other bank can hold the words that the scan needs when the
  // reads come to it. A backlog read as a run in one bank and then a run in the other needs them,
  // because during the first run the other bank's link macro serves only the link writes of a
  // full-rate link. The room is taken from registers alone, because the fetch decision is on the path
  // from the macro output to the macro address. Two words can therefore arrive for the last free
  // entry, and the pool update keeps the one of the bank with fewer words. The other is fetched again.
  // A full pool or bank of the queue at the head of the read list still fetches when the read surely
  // takes one of its words this cycle. Without this the pool loses a word at the first read of a
  // backlog and keeps that level under a full-rate read.
  logic [BANKS-1:0]   room [WALKERS];
  logic [WALKERS-1:0] room_freed;
  logic [BANKS-1:0]   bank_freed [WALKERS];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      room_freed[w] = packet_valid && read_walker[w] && buffer_count[w][0] != '0 && buffer_count[w][1] != '0
                   && reserve_valid == '1;
      // The scanned words start at the read position, so the read is in the only bank that has any.
      // The first read of a backlog is in the queue's oldest bank. A pause can leave that bank at
      // its cap with every word scanned, and the scan then waits for the word that this fetch brings.
      for (int b = 0; b < BANKS; b++) begin
        bank_freed[w][b] = packet_valid && read_walker[w] && readable[packet_queue] && reserve_valid == '1
                        && buffer_count[w][b] != '0
                        && ((scanned[w][b] != '0 && scanned[w][1-b] == '0)
                            || (!prev_same && first_bank[packet_queue] == 1'(b) && scan_bank[w] == 1'(b)
                                && scanned[w][b] == buffer_count[w][b]));
      end
      for (int b = 0; b < BANKS; b++) begin
        room[w][b] = (COUNT_BITS+1)'(pool_count[w]) + (COUNT_BITS+1)'(in_flight[w][0]) + (COUNT_BITS+1)'(in_flight[w][1])
                     < (COUNT_BITS+1)'(POOL_DEPTH) + (COUNT_BITS+1)'(room_freed[w] || bank_freed[w] != '0)
                  && (COUNT_BITS+1)'(buffer_count[w][b]) + (COUNT_BITS+1)'(in_flight[w][b])
                     < (COUNT_BITS+1)'(POOL_DEPTH - BANK_RESERVE) + (COUNT_BITS+1)'(bank_freed[w][b]);
      end
    end
  end

  // FETCH ORDER
  // A bank fetches ahead only while its words are due in queue order: the scan stands in that bank,
  // the other bank holds no word or an unscanned one whose successor lies in this bank, or this bank
  // holds fewer than BANK_RESERVE unscanned words. A change of bank that the scan has passed makes no
  // bank due, because the scan has already come back from the words that it leads to. Counting it let
  // the bank of a short run take the pool's last entries for the words of a later run, while the
  // scan stood in the other bank and got one word in two cycles.
  // A bank whose unscanned words lead on to the other bank keeps no more unscanned words than the
  // other. Without these limits a pause fills the pool with words that the reads reach only after a
  // long run in the other bank, and the scan's lead is short when the run ends. A change of bank that
  // the scan has passed does not count here either, because the words after it are the next ones due
  // once the other bank's run ends. Counting it would hold back the words of a third run while the
  // scan is in a short second one, and the scan would lose its lead at the next change of bank. The
  // limit is lifted once the scan has passed the other bank's tail, because that bank then has no
  // word to fetch and the words that follow in queue order all lie in this bank.
  logic [COUNT_BITS:0]     ahead [WALKERS][BANKS];                // unscanned words, in flight included
  logic [BANKS-1:0]        due [WALKERS];
  logic [BANKS-1:0]        switches [WALKERS];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        ahead[w][b] = (COUNT_BITS+1)'(buffer_count[w][b]) + (COUNT_BITS+1)'(in_flight[w][b]) - (COUNT_BITS+1)'(scanned[w][b]);
        if (ahead[w][b][COUNT_BITS]) begin
          ahead[w][b] = '0;
        end
        switches[w][b] = 1'b0;
        due[w][b] = scan_bank[w] == 1'(b) || (buffer_count[w][1-b] == '0 && !in_flight[w][1-b])
                 || ahead[w][b] < (COUNT_BITS+1)'(BANK_RESERVE);
        for (int k = 0; k < POOL_DEPTH; k++) begin
          if (in_bank[w][1-b][k] && pool[w][k][ADDRESS_BITS] == 1'(b)
              && 32'(b == 0 ? POOL_DEPTH - 1 - k : k) >= 32'(scanned[w][1-b])) begin
            due[w][b] = 1'b1;
          end
          if (in_bank[w][b][k] && pool[w][k][ADDRESS_BITS] != 1'(b)
              && 32'(b == 0 ? k : POOL_DEPTH - 1 - k) >= 32'(scanned[w][b])) begin
            switches[w][b] = 1'b1;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (switches[w][b] && ahead[w][b] > ahead[w][1-b]
            && (scanned[w][1-b] <= buffer_count[w][1-b] || (scouting[w] && scout_valid[1-b]))) begin
          due[w][b] = 1'b0;
        end
      end
    end
  end

  logic [BANKS-1:0]        link_read;
  logic [BANKS-1:0]        defer_pending;
  logic [DEFER_INDEX_BITS-1:0] drain_slot [BANKS];
  logic [BANKS-1:0]        drain;
  logic [BANKS-1:0]        held_back [WALKERS];
  logic [WALKERS-1:0]      fetch_wanted [BANKS];
  logic [WALKERS-1:0]      fetch [BANKS];
  logic [ADDRESS_BITS-1:0] fetch_address [WALKERS][BANKS];
  logic [BANKS-1:0]        bank_fetch;
  logic [ADDRESS_BITS-1:0] bank_fetch_address [BANKS];
  logic [WALKERS-1:0]      scout_wanted;
  logic [WALKERS-1:0]      scout;
  logic                    scout_bank;
  logic [ADDRESS_BITS-1:0] scout_fetch_address;
  logic [BANKS-1:0]        bank_scout;

  // Drain the lowest deferred word of each bank. A walker does not fetch in a bank that holds a
  // deferred word of its queue, so a fetched word never needs the buffer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      defer_pending[b] = 1'b0;
      drain_slot[b] = '0;
      for (int k = DEFER_DEPTH - 1; k >= 0; k--) begin
        if (defer_valid[k] && defer_bank[k] == 1'(b)) begin
          defer_pending[b] = 1'b1;
          drain_slot[b] = DEFER_INDEX_BITS'(k);
        end
      end
      for (int w = 0; w < WALKERS; w++) begin
        held_back[w][b] = 1'b0;
        for (int k = 0; k < DEFER_DEPTH; k++) begin
          if (defer_valid[k] && defer_bank[k] == 1'(b) && defer_queue[k] == walked[w]) begin
            held_back[w][b] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WALKERS; w++) begin
        logic head_stale;
        head_stale = prev_valid && prev_queue == walked[w] && prev_bank == 1'(b);
        if (in_flight[w][b]) begin
          fetch_address[w][b] = link_rdata[b][ADDRESS_BITS-1:0];
        end else if (buffer_count[w][b] != '0) begin
          fetch_address[w][b] = last_next[w][b];
        end else begin
          fetch_address[w][b] = head[walked[w]][b];
        end
        fetch_wanted[b][w] = walking[w] && queue_missing[walked[w]] && room[w][b]
                          && !sub_empty[walked[w]][b] && !held_back[w][b] && due[w][b]
                          && fetch_address[w][b] != tail[walked[w]][b]
                          && !(buffer_count[w][b] == '0 && !in_flight[w][b] && head_stale);
      end
    end
  end

  // SCOUT
  // A standard queue's scan goes on beyond a full pool: the walker fetches the next unscanned word
  // of the scan's bank into the scan alone, and the pool takes the word again later as a scanned
  // one. This gives a backlogged standard queue the descriptors of several packets ahead, so that
  // it keeps requests outstanding while it waits for a grant. A scout fetch takes a link macro only
  // in a cycle that nothing else wants, and waits for its word before the next one, so that the
  // macro output stays off the address path.
  // One walker at a time holds the scout and its positions beyond the pool, because backlogs that
  // outgrow their pools at once in one port are rare and a scout per walker does not fit the area.
  // A walker takes the scout with its first scout fetch, which starts from the pool's newest word,
  // and gives it up once its scan is back within the pool in both banks.
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      logic bank;
      bank = scan_bank[w];
      scout_wanted[w] = walking[w] && walk_group[w] == '0 && queue_missing[w] && !queue_full[w]
                     && (scouting == '0 || scouting[w]) && scout_flight == '0
                     && scanned[w][bank] != '0 && scanned[w][bank] != '1
                     && (scanned[w][bank] == buffer_count[w][bank] ? !in_flight[w][bank]
                         : scanned[w][bank] > buffer_count[w][bank] && scouting[w] && scout_valid[bank])
                     && !held_back[w][bank] && !sub_empty[w][bank] && !scan_at_tail[w];
    end
    scout = scout_wanted & ~(scout_wanted - 1'b1);
    scout_bank = 1'b0;
    scout_fetch_address = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (scout[w]) begin
        scout_bank = scan_bank[w];
        scout_fetch_address = scan_position[w];
      end
    end
  end

  // Apart from the fetch wishes, which the deferral reads, so that no block feeds back into itself
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [WALKERS-1:0] first;
      first = fetch_wanted[b] & ~(fetch_wanted[b] - 1'b1);
      if ((fetch_wanted[b] & read_walker) != '0) begin
        first = read_walker;
      end
      // A deferred write goes before the fetches of walkers whose queue is not read.
      bank_fetch[b] = fetch_wanted[b] != '0 && !link_read[b] && !link_write[b]
                   && ((fetch_wanted[b] & read_walker) != '0 || !defer_pending[b]);
      drain[b] = defer_pending[b] && !link_read[b] && !link_write[b] && !bank_fetch[b];
      fetch[b] = bank_fetch[b] ? first : '0;
      bank_fetch_address[b] = '0;
      for (int w = 0; w < WALKERS; w++) begin
        if (first[w]) begin
          bank_fetch_address[b] = fetch_address[w][b];
        end
      end
      bank_scout[b] = scout_wanted != '0 && scout_bank == 1'(b) && fetch_wanted[b] == '0 && !defer_pending[b]
                   && !link_read[b] && !link_write[b];
    end
  end

  // MACRO CONTROL
  // When the walker of the queue at the head of the read list wants the link macro of the write
  // bank, the write's link word waits in the buffer and the walker fetches. Without this a backlog
  // whose later part lies in the write bank loses its lead, because the link writes of a full-rate
  // link take every cycle of that macro while the reads come from the pool. A queue never defers
  // its own link word, whose walker would then wait for it.
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] write_link;
  logic [BANKS-1:0] defer_wanted;
  logic             defer;
  logic [DEFER_INDEX_BITS-1:0] defer_slot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_issue && read_bank == 1'(b);
      bank_write[b] = write_valid && write_bank == 1'(b);
      link_read[b] = bank_read[b] && !buffered_read;
      write_link[b] = bank_write[b] && !sub_empty[write_queue][b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      defer_wanted[b] = 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        if (read_walker[w] && fetch_wanted[b][w]) begin
          defer_wanted[b] = 1'b1;
        end
      end
    end
    defer_slot = '0;
    for (int k = DEFER_DEPTH - 1; k >= 0; k--) begin
      if (!defer_valid[k]) begin
        defer_slot = DEFER_INDEX_BITS'(k);
      end
    end
    defer = write_valid && write_link[write_bank] && !link_read[write_bank] && defer_valid != '1
         && write_queue != packet_queue && defer_wanted[write_bank];
    for (int b = 0; b < BANKS; b++) begin
      link_write[b] = write_link[b] && !defer;
    end
  end

  assign link_store = link_write | drain;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic        desc_valid;
      logic        desc_missing;
      logic [11:0] desc;
      flit_enable[b] = bank_read[b] | bank_write[b];
      flit_write[b] = bank_write[b];
      flit_address[b] = bank_read[b] ? read_address : reserve_address[b];
      link_enable[b] = link_read[b] | link_store[b] | bank_fetch[b] | bank_scout[b];
      // A drain or a scout comes last, and the choice between their addresses reads the deferral
      // alone, to keep the fetch wishes off this select.
      if (link_read[b]) begin
        link_address[b] = read_address;
      end else if (link_write[b]) begin
        link_address[b] = tail[write_queue][b];
      end else if (bank_fetch[b]) begin
        link_address[b] = bank_fetch_address[b];
      end else if (defer_pending[b]) begin
        link_address[b] = defer_address[drain_slot[b]];
      end else begin
        link_address[b] = scout_fetch_address;
      end
      if (last_bank[write_queue] == 1'(b)) begin
        desc_valid = write_head;
        desc_missing = write_head && write_missing;
        desc = desc_to_link(write_desc);
      end else begin
        desc_valid = next_desc_valid[write_queue];
        desc_missing = next_desc_missing[write_queue] && !held_clear[write_queue];
        desc = next_desc[write_queue];
      end
      link_wdata[b] = {4'b0, desc_missing, flags[write_queue][b][4], desc, desc_valid, flags[write_queue][b][3:0],
                       last_bank[write_queue], reserve_address[b]};
      if (!write_link[b]) begin
        link_wdata[b] = {4'b0, defer_word[drain_slot[b]]};
      end
    end
  end

  // A deferred word leaves the buffer when it is written, or when its flit is read and the buffer
  // served the word, because its slot is then free and may be written again.
  logic prev_deferred_read;

  assign prev_deferred_read = prev_valid && !prev_subtail && !prev_buffered && prev_deferred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid <= '0;
      defer_bank <= '0;
      for (int k = 0; k < DEFER_DEPTH; k++) begin
        defer_address[k] <= '0;
        defer_queue[k] <= '0;
        defer_word[k] <= '0;
      end
    end else begin
      for (int k = 0; k < DEFER_DEPTH; k++) begin
        if (drain[defer_bank[k]] && drain_slot[defer_bank[k]] == DEFER_INDEX_BITS'(k)) begin
          defer_valid[k] <= 1'b0;
        end
        if (prev_deferred_read && defer_bank[k] == prev_bank && defer_address[k] == prev_address) begin
          defer_valid[k] <= 1'b0;
        end
      end
      if (defer) begin
        defer_valid[defer_slot] <= 1'b1;
        defer_bank[defer_slot] <= write_bank;
        defer_address[defer_slot] <= tail[write_queue][write_bank];
        defer_queue[defer_slot] <= write_queue;
        defer_word[defer_slot] <= link_wdata[write_bank][DEFER_BITS-1:0];
      end
    end
  end

  // MACROS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qm_sram_256x128 u_flit_high (
      .clk     (clk),
      .enable  (flit_enable[b]),
      .write   (flit_write[b]),
      .address (flit_address[b]),
      .wdata   (write_data[FLIT_BITS-1:HALF]),
      .rdata   (flit_high[b])
    );

    qm_sram_256x128 u_flit_low (
      .clk     (clk),
      .enable  (flit_enable[b]),
      .write   (flit_write[b]),
      .address (flit_address[b]),
      .wdata   (write_data[HALF-1:0]),
      .rdata   (flit_low[b])
    );

    qm_sram_256x32 u_link (
      .clk     (clk),
      .enable  (link_enable[b]),
      .write   (link_store[b]),
      .address (link_address[b]),
      .wdata   (link_wdata[b]),
      .rdata   (link_rdata[b])
    );
  end

  // HELD LINK WORD AT READ
  // Forward this cycle's update into the held word when the queue's next flit is written now.
  logic [HOLD_BITS-1:0]    read_hold;
  logic [ADDRESS_BITS-1:0] read_tail;
  logic                    read_subtail;

  always_comb begin
    read_hold = '0;
    read_hold[HOLD_NEXT_BANK] = !read_bank;
    read_hold[HOLD_HEAD +: 4] = flags[packet_queue][read_bank][3:0];
    read_hold[HOLD_ERROR] = flags[packet_queue][read_bank][4];
    if (last_bank[packet_queue] != read_bank) begin
      read_hold[HOLD_KNOWN] = 1'b1;
      read_hold[HOLD_DESC_VALID] = next_desc_valid[packet_queue];
      read_hold[HOLD_MISSING] = next_desc_missing[packet_queue] && !held_clear[packet_queue];
      read_hold[HOLD_DESC +: 12] = next_desc[packet_queue];
    end else if (write_valid && write_queue == packet_queue) begin
      read_hold[HOLD_KNOWN] = 1'b1;
      read_hold[HOLD_DESC_VALID] = write_head;
      read_hold[HOLD_MISSING] = write_head && write_missing;
      read_hold[HOLD_DESC +: 12] = desc_to_link(write_desc);
    end
    read_tail = tail[packet_queue][read_bank];
    read_subtail = read_address == read_tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      prev_queue <= '0;
      prev_bank <= 1'b0;
      prev_address <= '0;
      prev_subtail <= 1'b0;
      prev_hold <= '0;
      prev_egress <= '0;
      prev_unscanned <= 1'b0;
      prev_buffered <= 1'b0;
      prev_entry <= '0;
      prev_walked_vc <= '0;
    end else begin
      prev_valid <= read_issue;
      prev_queue <= packet_queue;
      prev_bank <= read_bank;
      prev_address <= read_address;
      prev_subtail <= read_subtail;
      prev_hold <= read_hold;
      prev_egress <= packet_egress;
      prev_unscanned <= !read_scanned;
      prev_buffered <= buffered_read;
      prev_entry <= read_word;
      prev_walked_vc <= read_walked_vc;
    end
  end

  // QUEUE UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= '0;
      last_bank <= '0;
      readable <= '0;
      next_desc_valid <= '0;
      next_desc_missing <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        next_desc[q] <= '0;
        sub_empty[q] <= '1;
        stored[q] <= '0;
        dequeued[q] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          head[q][b] <= '0;
          tail[q][b] <= '0;
          flags[q][b] <= '0;
        end
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        logic written;
        logic read_here;
        logic [STORED_BITS-1:0] stored_next;
        written = write_valid && write_queue == QUEUE_BITS'(q);
        read_here = read_issue && packet_queue == QUEUE_BITS'(q);

        if (prev_valid && prev_queue == QUEUE_BITS'(q)) begin
          if (!prev_subtail) begin
            head[q][prev_bank] <= prev_word[ADDRESS_BITS-1:0];
          end
          if (prev_known) begin
            first_bank[q] <= prev_word[ADDRESS_BITS];
          end
        end

        if (written) begin
          if (sub_empty[q][write_bank]) begin
            head[q][write_bank] <= reserve_address[write_bank];
          end
          sub_empty[q][write_bank] <= 1'b0;
          tail[q][write_bank] <= reserve_address[write_bank];
          flags[q][write_bank] <= {write_error, write_vc, write_tail, write_head};
          if (last_bank[q] != write_bank) begin
            next_desc_valid[q] <= write_head;
            next_desc_missing[q] <= write_head && write_missing;
            next_desc[q] <= desc_to_link(write_desc);
          end else if (held_clear[q]) begin
            next_desc_missing[q] <= 1'b0;
          end
          last_bank[q] <= write_bank;
          if (stored[q] == '0) begin
            first_bank[q] <= write_bank;
          end
        end else if (held_clear[q]) begin
          next_desc_missing[q] <= 1'b0;
        end

        if (read_here) begin
          if (read_subtail) begin
            sub_empty[q][read_bank] <= 1'b1;
          end
          dequeued[q] <= dequeued[q] + 1'b1;
        end

        stored_next = stored[q] + STORED_BITS'(written) - STORED_BITS'(read_here);
        stored[q] <= stored_next;
        readable[q] <= stored_next != '0;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      dequeue_count[q*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] = dequeued[q];
    end
  end

  // SLOT RESERVATION
  // Keep one free slot per bank reserved in flops, so that a write address never waits for a search.
  logic [ADDRESS_BITS-1:0] first_free [BANKS];
  logic [BANKS-1:0]        any_free;

  // Pair tree, eight levels
  function automatic logic [ADDRESS_BITS:0] first_set(input logic [BANK_SLOTS-1:0] map);
    logic [BANK_SLOTS-1:0]   found [ADDRESS_BITS+1];
    logic [ADDRESS_BITS-1:0] index [ADDRESS_BITS+1][BANK_SLOTS];
    found[0] = map;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      index[0][i] = '0;
    end
    for (int level = 1; level <= ADDRESS_BITS; level++) begin
      found[level] = '0;
      for (int i = 0; i < (BANK_SLOTS >> level); i++) begin
        found[level][i] = found[level-1][2*i] | found[level-1][2*i+1];
        index[level][i] = found[level-1][2*i] ? index[level-1][2*i] : index[level-1][2*i+1];
        index[level][i][level-1] = !found[level-1][2*i];
      end
      for (int i = BANK_SLOTS >> level; i < BANK_SLOTS; i++) begin
        index[level][i] = '0;
      end
    end
    return {found[ADDRESS_BITS][0], index[ADDRESS_BITS][0]};
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      {any_free[b], first_free[b]} = first_set(free_map[b]);
    end
  end

  logic [ADDRESS_BITS:0] spare [BANKS];     // set bits of the free map

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        free_map[b] <= '1;
        reserve_address[b] <= '0;
        spare[b] <= (ADDRESS_BITS+1)'(BANK_SLOTS);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic load;
        logic freed;
        load = (!reserve_valid[b] || bank_write[b]) && any_free[b];
        freed = prev_valid && prev_bank == 1'(b);
        if (load) begin
          reserve_valid[b] <= 1'b1;
          reserve_address[b] <= first_free[b];
          free_map[b][first_free[b]] <= 1'b0;
        end else if (bank_write[b]) begin
          reserve_valid[b] <= 1'b0;
        end
        if (freed) begin
          free_map[b][prev_address] <= 1'b1;
        end
        spare[b] <= spare[b] + (ADDRESS_BITS+1)'(freed) - (ADDRESS_BITS+1)'(load);
      end
    end
  end

  // A bank with its reserved slot and three more takes the writes of four cycles, so neither
  // bank can be full in that time and no read is skipped.
  assign bank_room = reserve_valid[0] && reserve_valid[1] && spare[0] >= 3 && spare[1] >= 3;

  // CREDITS AND DESCRIPTORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_vc <= '0;
    end else begin
      free_valid <= prev_valid;
      free_vc <= prev_word[11 +: VC_BITS];
    end
  end

  // SCAN
  // Hold an empty scan while a read of its queue in this or the previous cycle may still change the
  // oldest bank. Hold any scan while a read of its queue pushes a descriptor, because a FIFO takes one
  // push per cycle. Hold it also in the cycle in which its walker leaves, because the pool is dropped
  // then and the read of a word pushed in that cycle would push the descriptor again.
  logic                    read_refill;
  logic [WALKERS-1:0]      scan_start;
  logic [LINK_BITS-1:0]    scan_word [WALKERS];
  logic [WALKERS-1:0]      scan_arriving;
  logic [WALKERS-1:0]      scout_arriving;
  logic [WALKERS-1:0]      scan_step;
  logic [WALKERS-1:0]      scan_push;
  logic [WALKERS-1:0]      leave;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      scan_start[w] = scanned[w][0] == '0 && scanned[w][1] == '0;
    end
  end

  // Scan the word at the macro output in the cycle it arrives, when every word of its bank before it
  // has been scanned. This gains the scan one word of lead, which a full-rate read cannot rebuild.
  // The bank must hold older words, so that no read takes the arriving word in this cycle, and the
  // pool must have room for it, so that it is not dropped and fetched again as an unscanned word. A
  // read that surely takes a pool word in this cycle, as the fetch room counts it, makes that room.
  always_comb begin
    read_refill = prev_valid && prev_unscanned && prev_word[LINK_DESC_VALID] && prev_word[LINK_MISSING];
    for (int w = 0; w < WALKERS; w++) begin
      scan_bank[w] = scan_start[w] ? first_bank[walked[w]] : scan_next[w];
      scan_arriving[w] = in_flight[w][scan_bank[w]] && buffer_count[w][scan_bank[w]] != '0
                      && scanned[w][scan_bank[w]] == buffer_count[w][scan_bank[w]]
                      && (COUNT_BITS+1)'(pool_count[w]) + (COUNT_BITS+1)'(in_flight[w][0]) + (COUNT_BITS+1)'(in_flight[w][1])
                         <= (COUNT_BITS+1)'(POOL_DEPTH) + (COUNT_BITS+1)'(room_freed[w] || bank_freed[w] != '0);
      // The scouted word is still the next to scan unless the reads have passed every scanned word of
      // its bank, when a read may take it in this cycle.
      scout_arriving[w] = scouting[w] && scout_flight[scan_bank[w]] && scanned[w][scan_bank[w]] != '0
                       && scanned[w][scan_bank[w]] >= buffer_count[w][scan_bank[w]];
      if (scan_arriving[w] || scout_arriving[w]) begin
        scan_word[w] = link_rdata[scan_bank[w]];
      end else begin
        scan_word[w] = unpack_word(pool[w][pool_index(32'(scan_bank[w]), scanned[w][scan_bank[w]])][WORD_BITS-1:0],
                                   walked_vc[w]);
      end
      scan_step[w] = walking[w]
                  && !leave[w]
                  && (unscanned_found[w][scan_bank[w]] || scan_arriving[w] || scout_arriving[w])
                  && !(read_refill && prev_queue == walked[w])
                  && !(scan_start[w] && (!readable[walked[w]] || (prev_valid && prev_queue == walked[w])
                                         || (packet_valid && packet_queue == walked[w])))
                  && !(scan_word[w][LINK_MISSING] && queue_full[walked[w]]);
      scan_push[w] = scan_step[w] && scan_word[w][LINK_MISSING];
    end
  end

  // HELD WORD SCAN
  // A scan that has passed every buffered word of a bank and stands at that bank's sub-list tail
  // passes the tail from the queue's registers. When the refill flag is set, it pushes the tail's
  // successor descriptor and clears the flag, so that neither the link write of that word nor a read
  // of it pushes the descriptor again. A descriptor pushed at lookup needs no push, and the scan
  // passes the tail all the same, because the descriptors after it may still be missing.
  // The tail address is compared with the walker's own registers only, to keep the macro output out
  // of this path. A head register that the previous read has made stale is replaced by the
  // successor address in that read's pool word, so that the scan does not wait a cycle at the tail.
  // After a read from the macro it still waits.
  // The scan then goes on in the other bank, where the successor lies, and counts the tail as
  // scanned, one beyond the bank's words. The tail's word enters the pool as scanned once it is
  // written and fetched, and a read of it pushes nothing because its flag is clear. Without this
  // the scan stood at the tail until the reads reached it, and a backlog whose alternating part
  // ends there lost the scan's lead for the loop time.
  // A scout's position stands for the pool's newest word once the scan is past the pool. A scan
  // whose count is at its limit waits, because counting the tail would wrap it.
  always_comb begin
    held_clear = '0;
    for (int w = 0; w < WALKERS; w++) begin
      logic                    bank;
      logic [QUEUE_BITS-1:0]   queue;
      logic                    head_stale;
      logic                    held_at_tail;
      bank = scan_bank[w];
      queue = walked[w];
      if (scanned[w][bank] > buffer_count[w][bank]) begin
        scan_position[w] = scout_address[bank];
      end else begin
        scan_position[w] = buffer_count[w][bank] != '0 ? last_next[w][bank] : head[queue][bank];
      end
      scan_at_tail[w] = scan_position[w] == tail[queue][bank];
      head_stale = buffer_count[w][bank] == '0 && prev_valid && prev_queue == queue && prev_bank == bank;
      if (head_stale) begin
        held_at_tail = scanned[w][bank] == '0 && prev_buffered && prev_entry[ADDRESS_BITS-1:0] == tail[queue][bank];
      end else begin
        held_at_tail = scan_at_tail[w];
      end
      held_step[w] = walking[w]
                  && !unscanned_found[w][bank]
                  && !in_flight[w][bank]
                  && !(scouting[w] && scout_flight[bank])
                  && (scanned[w][bank] <= buffer_count[w][bank] || (scouting[w] && scout_valid[bank]))
                  && scanned[w][bank] != '1
                  && !sub_empty[queue][bank]
                  && last_bank[queue] != bank
                  && held_at_tail
                  && !(read_refill && prev_queue == queue)
                  && !(scan_start[w] && (!readable[queue] || (prev_valid && prev_queue == queue)
                                         || (packet_valid && packet_queue == queue)))
                  && !(next_desc_missing[queue] && queue_full[queue]);
      if (held_step[w] && next_desc_missing[queue]) begin
        held_clear[queue] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      refill_valid[q] = read_refill && prev_queue == QUEUE_BITS'(q);
      refill_desc[q*DESC_BITS +: DESC_BITS] = link_to_desc(prev_word[25:14]);
      for (int w = 0; w < WALKERS; w++) begin
        if (scan_push[w] && walked[w] == QUEUE_BITS'(q)) begin
          refill_valid[q] = 1'b1;
          refill_desc[q*DESC_BITS +: DESC_BITS] = link_to_desc(scan_word[w][25:14]);
        end
      end
      if (held_clear[q]) begin
        refill_valid[q] = 1'b1;
        refill_desc[q*DESC_BITS +: DESC_BITS] = link_to_desc(next_desc[q]);
      end
    end
  end

  // WALKER ASSIGNMENT
  // Walker w serves standard queue w and isolation queues w+4, w+8 and so on. A walker that is idle
  // or leaves its queue takes its standard queue when that queue has missing descriptors, and
  // otherwise the lowest of its isolation queues that has. A walker drops its buffers once its queue
  // has no missing descriptor and the reads have passed every scanned word, so that no word is
  // scanned twice. On an isolation queue it also drops them at that point when its standard queue
  // misses a descriptor.
  logic [WALKERS-1:0]    yield_walk;
  logic [WALKERS-1:0]    iso_found;
  logic [GROUP_BITS-1:0] iso_group [WALKERS];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      yield_walk[w] = walk_group[w] != '0 && queue_missing[w];
      leave[w] = walking[w] && (!queue_missing[walked[w]] || yield_walk[w]) && scan_start[w];
      iso_found[w] = 1'b0;
      iso_group[w] = '0;
      for (int g = GROUPS - 1; g >= 1; g--) begin
        if (queue_missing[g*VCS + w]) begin
          iso_found[w] = 1'b1;
          iso_group[w] = GROUP_BITS'(g);
        end
      end
    end
  end

  // POOL UPDATE
  // A read takes the oldest word of its bank and moves the rest of that bank one entry toward its
  // end, and the arrivals are put behind the newest words. A word in flight that the read takes in
  // the cycle it arrives is not stored.
  logic [ENTRY_BITS-1:0] pool_next [WALKERS][POOL_DEPTH];
  logic [COUNT_BITS-1:0] count_next [WALKERS][BANKS];
  logic [COUNT_BITS-1:0] scanned_next [WALKERS][BANKS];
  logic [BANKS-1:0]      dropped [WALKERS];                         // arrival refetched for want of room

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      logic [BANKS-1:0]      pop;
      logic [BANKS-1:0]      push;
      logic [COUNT_BITS-1:0] kept [BANKS];
      for (int b = 0; b < BANKS; b++) begin
        pop[b] = read_issue && read_walker[w] && read_bank == 1'(b) && buffer_count[w][b] != '0;
        push[b] = in_flight[w][b] && !(read_issue && read_walker[w] && read_bank == 1'(b) && buffer_count[w][b] == '0);
        kept[b] = buffer_count[w][b] - COUNT_BITS'(pop[b]);
      end
      dropped[w] = '0;
      if (push == 2'b11 && 32'(kept[0]) + 32'(kept[1]) == POOL_DEPTH - 1) begin
        dropped[w][buffer_count[w][1] > buffer_count[w][0] ? 1 : 0] = 1'b1;
      end
      push = push & ~dropped[w];

      for (int k = 0; k < POOL_DEPTH; k++) begin
        if (32'(k) < 32'(kept[0])) begin
          pool_next[w][k] = pop[0] ? pool[w][(k + 1) % POOL_DEPTH] : pool[w][k];
        end else if (push[0] && 32'(k) == 32'(kept[0])) begin
          pool_next[w][k] = {in_flight_address[w][0], pack_word(link_rdata[0])};
        end else if (POOL_DEPTH - 1 - k < 32'(kept[1])) begin
          pool_next[w][k] = pop[1] ? pool[w][(k + POOL_DEPTH - 1) % POOL_DEPTH] : pool[w][k];
        end else if (push[1] && POOL_DEPTH - 1 - k == 32'(kept[1])) begin
          pool_next[w][k] = {in_flight_address[w][1], pack_word(link_rdata[1])};
        end else begin
          pool_next[w][k] = pool[w][k];
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        scanned_next[w][b] = scanned[w][b] + COUNT_BITS'((scan_step[w] || held_step[w]) && scan_bank[w] == 1'(b))
                           - COUNT_BITS'(read_issue && read_walker[w] && read_bank == 1'(b) && scanned[w][b] != '0);
        count_next[w][b] = kept[b] + COUNT_BITS'(push[b]);
        if (leave[w]) begin
          scanned_next[w][b] = '0;
          count_next[w][b] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= '0;
      scan_next <= '0;
      for (int w = 0; w < WALKERS; w++) begin
        walk_group[w] <= '0;
        walked_vc[w] <= VC_BITS'(w);
        in_flight[w] <= '0;
        for (int k = 0; k < POOL_DEPTH; k++) begin
          pool[w][k] <= '0;
        end
        for (int b = 0; b < BANKS; b++) begin
          buffer_count[w][b] <= '0;
          scanned[w][b] <= '0;
          in_flight_address[w][b] <= '0;
        end
      end
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        for (int k = 0; k < POOL_DEPTH; k++) begin
          pool[w][k] <= pool_next[w][k];
        end
        for (int b = 0; b < BANKS; b++) begin
          buffer_count[w][b] <= POOL_BITS'(count_next[w][b]);
          scanned[w][b] <= scanned_next[w][b];
          in_flight[w][b] <= !leave[w] && fetch[b][w];
          in_flight_address[w][b] <= fetch_address[w][b];
        end
        if (scan_step[w]) begin
          scan_next[w] <= scan_word[w][ADDRESS_BITS];
        end else if (held_step[w]) begin
          scan_next[w] <= !scan_bank[w];
        end

        if ((!walking[w] || leave[w]) && queue_missing[w]) begin
          walking[w] <= 1'b1;
          walk_group[w] <= '0;
          walked_vc[w] <= VC_BITS'(w);
        end else if ((!walking[w] || leave[w]) && iso_found[w]) begin
          walking[w] <= 1'b1;
          walk_group[w] <= iso_group[w];
          walked_vc[w] <= flags[iso_group[w]*VCS + w][last_bank[iso_group[w]*VCS + w]][3:2];
        end else if (leave[w]) begin
          walking[w] <= 1'b0;
        end
      end
    end
  end

  // SCOUT STATE
  // A walker that takes the scout clears the positions of the one before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scouting <= '0;
      scout_valid <= '0;
      scout_flight <= '0;
      for (int b = 0; b < BANKS; b++) begin
        scout_address[b] <= '0;
      end
    end else begin
      scout_flight <= bank_scout;
      if (bank_scout != '0 && (scout & scouting) == '0) begin
        scout_valid <= '0;
      end
      for (int w = 0; w < WALKERS; w++) begin
        if (scout_arriving[w] && scan_step[w]) begin
          scout_valid[scan_bank[w]] <= 1'b1;
          scout_address[scan_bank[w]] <= link_rdata[scan_bank[w]][ADDRESS_BITS-1:0];
        end else if (scouting[w] && held_step[w]) begin
          scout_valid[scan_bank[w]] <= 1'b0;
        end
        scouting[w] <= (bank_scout != '0 && scout[w])
                    || (scouting[w] && (scout_flight != '0 || scanned[w][0] > buffer_count[w][0]
                                        || scanned[w][1] > buffer_count[w][1]));
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  qm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (prev_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_flit_valid <= 1'b0;
      xq_flit_output <= '0;
      xq_flit_vc <= '0;
      xq_flit_head <= 1'b0;
      xq_flit_tail <= 1'b0;
      xq_flit_error <= 1'b0;
      xq_flit_egress <= '0;
    end else begin
      xq_flit_valid <= prev_valid;
      xq_flit_output <= prev_egress[HOP_BITS-1 -: 2];
      xq_flit_vc <= prev_word[11 +: VC_BITS];
      xq_flit_head <= prev_word[9];
      xq_flit_tail <= prev_word[10];
      xq_flit_error <= prev_word[LINK_ERROR];
      xq_flit_egress <= prev_egress;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      xq_flit_data <= '0;
    end else begin
      xq_flit_data <= {flit_high[prev_bank], flit_low[prev_bank]};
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!write_valid || reserve_valid[write_bank]);
      assert (!(prev_valid && prev_word[LINK_MISSING]) || prev_word[LINK_DESC_VALID]);
      for (int w = 0; w < WALKERS; w++) begin
        assert (!scan_push[w] || scan_word[w][LINK_DESC_VALID]);
      end
      assert (!(prev_valid && prev_known && write_valid && write_queue == prev_queue) || stored[prev_queue] != '0);
      assert (spare[0] == (ADDRESS_BITS+1)'($countones(free_map[0])));
      assert (spare[1] == (ADDRESS_BITS+1)'($countones(free_map[1])));
      assert (!bank_room || !skip);

      // one access per link macro, and a buffered word is the word of the flit read
      for (int b = 0; b < BANKS; b++) begin
        assert (32'(link_read[b]) + 32'(link_store[b]) + 32'(bank_fetch[b]) + 32'(bank_scout[b]) <= 1)
          else $error("bank %0d: link macro taken twice in one cycle", b);
        assert ($countones(fetch[b]) <= 1);
        for (int w = 0; w < WALKERS; w++) begin
          logic [ADDRESS_BITS-1:0] front_address;
          front_address = buffer_count[w][b] != '0 ? pool[w][pool_index(b, '0)][ENTRY_BITS-1 -: ADDRESS_BITS]
                                                   : in_flight_address[w][b];
          assert (!(read_issue && read_walker[w] && buffer_ready[w][b] && read_bank == 1'(b)) || front_address == read_address)
            else $error("bank %0d: buffered link word of address %0d read for address %0d", b, front_address, read_address);
          // a word is never written while a walker holds it
          for (int k = 0; k < POOL_DEPTH; k++) begin
            assert (!(walking[w] && link_store[b] && in_bank[w][b][k]
                      && pool[w][k][ENTRY_BITS-1 -: ADDRESS_BITS] == link_address[b]))
              else $error("bank %0d: link word %0d written while prefetched", b, link_address[b]);
          end
          assert (scanned[w][b] <= buffer_count[w][b] + 1 || scouting[w]);
          // a bank leaves the other at least one entry
          assert (32'(buffer_count[w][b]) + 32'(in_flight[w][b]) < POOL_DEPTH)
            else $error("walker %0d: bank %0d holds %0d words", w, b, buffer_count[w][b]);
        end
      end
      assert ($onehot0(scouting));
      for (int w = 0; w < WALKERS; w++) begin
        // an isolation queue serves one VC, which its buffered words leave out
        assert (!walking[w] || sub_empty[walked[w]] == '1 || flags[walked[w]][last_bank[walked[w]]][3:2] == walked_vc[w])
          else $error("walker %0d: queue %0d holds VC %0d flits, walked as VC %0d", w, walked[w],
                      flags[walked[w]][last_bank[walked[w]]][3:2], walked_vc[w]);
        for (int v = w + 1; v < WALKERS; v++) begin
          assert (!(walking[w] && walking[v] && walked[w] == walked[v]));
        end
      end
      for (int w = 0; w < WALKERS; w++) begin
        // scanned words are a prefix of the queue from the read position
        assert (!(read_issue && read_walker[w] && buffer_ready[w][read_bank] && scanned[w][read_bank] == '0)
                || scan_start[w]);
        // the banks' words fit the pool, and at most one arrival is beyond it
        assert (32'(pool_count[w]) <= POOL_DEPTH);
        assert (32'(pool_count[w]) + 32'(in_flight[w][0]) + 32'(in_flight[w][1]) <= POOL_DEPTH + 1)
          else $error("walker %0d: %0d words held and %0b in flight", w, pool_count[w], in_flight[w]);
      end
      assert (!(read_issue && buffered_read) || !read_subtail);

      // a deferred word is taken only by the walker of the queue read, and is the word of a
      // flit that still has a successor in its bank
      assert (!defer || (bank_fetch[write_bank] && fetch[write_bank] == read_walker))
        else $error("bank %0d: link write deferred without a fetch of the read queue's walker", write_bank);
      for (int k = 0; k < DEFER_DEPTH; k++) begin
        if (defer_valid[k]) begin
          assert (!sub_empty[defer_queue[k]][defer_bank[k]] && tail[defer_queue[k]][defer_bank[k]] != defer_address[k])
            else $error("bank %0d: deferred link word %0d is the tail of queue %0d", defer_bank[k], defer_address[k],
                        defer_queue[k]);
          assert (!(bank_fetch[defer_bank[k]] && bank_fetch_address[defer_bank[k]] == defer_address[k]))
            else $error("bank %0d: deferred link word %0d fetched", defer_bank[k], defer_address[k]);
          for (int j = k + 1; j < DEFER_DEPTH; j++) begin
            assert (!(defer_valid[j] && defer_bank[j] == defer_bank[k] && defer_address[j] == defer_address[k]));
          end
        end
      end
      assert (!(prev_valid && prev_deferred) || prev_deferred_read)
        else $error("bank %0d: deferred link word %0d read from a tail register or a pool", prev_bank, prev_address);
    end
  end
`endif

endmodule
