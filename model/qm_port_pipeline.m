-- Port pipeline, one rule per core clock cycle

-- One VC. Queue 0 is its standard queue, queues 1..ENTRIES are the
-- isolation queues of one table set. Key 1 is [a], key 2 is [a,x]. Flow 0
-- has route [a,x] and matches both keys; with FLOWS = 2, flow 1 has route
-- [a,y] and matches [a] only. The receive register is a plain delay and is
-- left out: a flit from the link enters lookup directly.

-- Select and dequeue counts are kept as their difference. A marker counts
-- the packets of its queue, up to the marker, that are not yet granted. One
-- output is modelled, whose grants follow its requests in order, so the
-- request is merged with the grant.

-- Descriptors are head sequence numbers. A queue's descriptor FIFO holds
-- one, so that lookups often find it full and the link-word path carries
-- the rest. A grant takes the FIFO's front and the read starts one cycle
-- later at the earliest. The standard queue's link walker, its two prefetch
-- buffers and its scan run as in the hardware, with its fetches and scan
-- steps as free choices, so every stall the hardware may add is covered.
-- The isolation queues refill only from their reads.

const
  ADDRS: 2;                     -- slots per bank
  ENTRIES: 2;                   -- isolation queues
  FLOWS: 1;
  MAXLEN: 2;                    -- flits per packet
  SEQS: 4;                      -- sequence numbers per flow, modulo
  SLOTS: 2 * ADDRS;
  PREFETCH: ADDRS - 1;          -- words per prefetch buffer, all that a bank can offer

type
  Bank: 0..1;
  Addr: 0..ADDRS-1;
  QueueId: 0..ENTRIES;
  EntryId: 1..ENTRIES;
  Key: 1..2;
  FlowId: 0..FLOWS-1;
  Seq: 0..SEQS-1;
  Count: 0..SLOTS;
  Credit: 0..SLOTS;
  Depth: 0..PREFETCH;
  Index: 0..PREFETCH-1;

  Flit: record
    flow: FlowId;
    seq: Seq;
    head: boolean;
    tail: boolean;
  end;

  Slot: record
    used: boolean;
    flit: Flit;
    owner: QueueId;             -- checker only
    linked: boolean;            -- link word written
    next: Addr;                 -- next flit of the queue in this bank
    succ: Bank;                 -- bank of the next flit in queue order
    refill: boolean;            -- next packet's descriptor missing at lookup
    desc: Seq;                  -- that descriptor
  end;

  Entry: record                 -- prefetched link word
    addr: Addr;                 -- checker only
    next: Addr;
    succ: Bank;
    refill: boolean;
    desc: Seq;
  end;

  Buffer: record
    count: Depth;
    scanned: Depth;
    entry: array[Index] of Entry;
  end;

  SubList: record
    busy: boolean;
    head: Addr;
    tail: Addr;
    succ_known: boolean;        -- tail link held in registers
    succ: Bank;
  end;

  Marker: record
    set: boolean;
    ahead: Count;               -- packets up to the marker not yet granted
  end;

  Queue: record
    valid: boolean;
    key: Key;
    sub: array[Bank] of SubList;
    filled: boolean;            -- at least one flit written
    oldest: Bank;
    newest: Bank;
    last_bank: Bank;
    pending: Count;             -- select count minus dequeue count
    marker: array[QueueId] of Marker;
    missing: Count;             -- descriptors not pushed at lookup
    fifo_valid: boolean;        -- descriptor FIFO of one entry
    fifo_seq: Seq;
  end;

  Stage: record
    valid: boolean;
    flit: Flit;
    queue: QueueId;
    missing: boolean;           -- head whose descriptor was not pushed
  end;

var
  slot: array[Bank] of array[Addr] of Slot;
  queue: array[QueueId] of Queue;
  lookup: Stage;
  write: Stage;
  open_valid: boolean;          -- packet whose tail has not passed lookup
  open_queue: QueueId;
  reading: boolean;             -- granted packet whose tail has not been read
  read_queue: QueueId;
  read_seq: Seq;                -- descriptor of the packet being read
  granted: boolean;             -- grant taken, read not yet started
  granted_queue: QueueId;
  granted_seq: Seq;

  -- link walker of the standard queue
  walking: boolean;
  buffer: array[Bank] of Buffer;
  scan_next: Bank;              -- bank after the last scanned word
  walked_read: boolean;         -- walked queue read in the previous cycle
  refill_due: boolean;          -- refill from the previous cycle's read
  refill_queue: QueueId;
  refill_seq: Seq;
  link_use: array[Bank] of 0..3;  -- link macro accesses in this cycle
  flag_read: boolean;           -- a read took the flag of this cycle's write

  -- upstream and checker
  credits: Credit;
  source_left: 0..MAXLEN-1;     -- body flits still to send
  source_flow: FlowId;
  next_seq: array[FlowId] of Seq;
  out_seq: array[FlowId] of Seq;

-- HELPERS

function Matches(f: FlowId; k: Key): boolean;
begin
  return k = 1 | f = 0;
end;

function FreeAddr(b: Bank): 0..ADDRS;
begin
  for a: Addr do
    if !slot[b][a].used then
      return a;
    end;
  end;
  return ADDRS;
end;

procedure ClearBuffers();
begin
  for b: Bank do
    undefine buffer[b];
    buffer[b].count := 0;
    buffer[b].scanned := 0;
  end;
  undefine scan_next;
end;

procedure UseLink(b: Bank);
begin
  link_use[b] := link_use[b] + 1;
  assert link_use[b] <= 1 "two accesses to one link macro in a cycle";
end;

procedure PushDesc(q: QueueId; d: Seq);
begin
  assert !queue[q].fifo_valid "descriptor pushed into a full FIFO";
  assert queue[q].missing > 0 "refill without a missing descriptor";
  queue[q].fifo_valid := true;
  queue[q].fifo_seq := d;
  queue[q].missing := queue[q].missing - 1;
end;

-- a word in a buffer must still match the link macro
function InBuffer(b: Bank; a: Addr): boolean;
begin
  if walking & queue[0].valid then
    for i: Index do
      if i < buffer[b].count then
        if buffer[b].entry[i].addr = a then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function MarkersMet(q: QueueId): boolean;
begin
  for x: QueueId do
    if queue[q].marker[x].set then
      return false;
    end;
  end;
  return true;
end;

procedure ClearQueue(q: QueueId);
begin
  undefine queue[q];
  queue[q].valid := false;
end;

procedure EmptyQueue(q: QueueId);
begin
  for b: Bank do
    undefine queue[q].sub[b];
    queue[q].sub[b].busy := false;
  end;
  queue[q].filled := false;
  undefine queue[q].oldest;
  undefine queue[q].newest;
  queue[q].last_bank := 1;
  queue[q].pending := 0;
  queue[q].missing := 0;
  queue[q].fifo_valid := false;
  undefine queue[q].fifo_seq;
  for x: QueueId do
    undefine queue[q].marker[x];
    queue[q].marker[x].set := false;
  end;
end;

-- READ

-- The word comes from the prefetch buffer when the walker holds it, else
-- from the link macro or the tail register. A word the scan has not passed
-- pushes its flagged descriptor in the next cycle. A tail register takes
-- the flag of a head written to the same queue in this cycle.
function ReadFlit(q: QueueId): Flit;
var o: Bank;
    s: Addr;
    f: Flit;
    buffered: boolean;
    scanned: boolean;
    i: Index;
begin
  o := queue[q].oldest;
  s := queue[q].sub[o].head;
  assert slot[o][s].used "read of a free slot";
  assert slot[o][s].owner = q "read of another queue's slot";
  f := slot[o][s].flit;

  buffered := walking & q = 0 & buffer[o].count > 0;
  scanned := false;
  if buffered then
    assert buffer[o].entry[0].addr = s "prefetched word of another flit";
    assert slot[o][s].linked
           & buffer[o].entry[0].next = slot[o][s].next
           & buffer[o].entry[0].succ = slot[o][s].succ
           & buffer[o].entry[0].refill = slot[o][s].refill "prefetched word out of date";
    scanned := buffer[o].scanned > 0;
    if scanned then
      buffer[o].scanned := buffer[o].scanned - 1;
    else
      assert buffer[1 - o].scanned = 0 "scan ahead of an unscanned read";
    end;
    for k: Index do
      if k < PREFETCH - 1 then
        buffer[o].entry[k] := buffer[o].entry[k + 1];
      end;
    end;
    undefine buffer[o].entry[PREFETCH - 1];
    buffer[o].count := buffer[o].count - 1;
  else
    UseLink(o);
  end;

  if !scanned then
    if slot[o][s].refill then
      refill_due := true;
      refill_queue := q;
      refill_seq := slot[o][s].desc;
    elsif write.valid & write.queue = q & write.missing & s = queue[q].sub[o].tail & o = queue[q].newest then
      refill_due := true;
      refill_queue := q;
      refill_seq := write.flit.seq;
      flag_read := true;
    end;
  end;

  if s = queue[q].sub[o].tail then
    -- tail of this bank's sub-list: its link is in the tail registers
    if queue[q].sub[o].succ_known then
      queue[q].oldest := queue[q].sub[o].succ;
    else
      queue[q].filled := false;
      undefine queue[q].oldest;
      undefine queue[q].newest;
    end;
    undefine queue[q].sub[o];
    queue[q].sub[o].busy := false;
  else
    assert slot[o][s].linked "link word read before it was written";
    queue[q].sub[o].head := slot[o][s].next;
    queue[q].oldest := slot[o][s].succ;
  end;

  undefine slot[o][s];
  slot[o][s].used := false;
  queue[q].pending := queue[q].pending - 1;
  credits := credits + 1;
  return f;
end;

-- WRITE

procedure WriteFlit(q: QueueId; b: Bank; f: Flit);
var a: 0..ADDRS;
    t: Addr;
    n: Bank;
begin
  a := FreeAddr(b);
  assert a != ADDRS "no free slot in the write bank";
  slot[b][a].used := true;
  slot[b][a].flit := f;
  slot[b][a].owner := q;
  slot[b][a].linked := false;
  slot[b][a].refill := false;
  undefine slot[b][a].desc;

  if queue[q].filled then
    n := queue[q].newest;
    queue[q].sub[n].succ_known := true;
    queue[q].sub[n].succ := b;
    if write.missing then
      t := queue[q].sub[n].tail;
      assert !InBuffer(n, t) "flag written to a prefetched word";
      slot[n][t].refill := true;
      slot[n][t].desc := f.seq;
    end;
    if queue[q].sub[b].busy then
      t := queue[q].sub[b].tail;
      assert queue[q].sub[b].succ_known "link word written without its successor bank";
      assert !InBuffer(b, t) "link word written while prefetched";
      UseLink(b);
      slot[b][t].linked := true;
      slot[b][t].next := a;
      slot[b][t].succ := queue[q].sub[b].succ;
      queue[q].sub[b].tail := a;
      queue[q].sub[b].succ_known := false;
      undefine queue[q].sub[b].succ;
    else
      queue[q].sub[b].busy := true;
      queue[q].sub[b].head := a;
      queue[q].sub[b].tail := a;
      queue[q].sub[b].succ_known := false;
    end;
  else
    assert !queue[q].sub[0].busy & !queue[q].sub[1].busy "empty queue with a sub-list";
    assert !write.missing | flag_read "missing descriptor with no flit to hold it";
    queue[q].oldest := b;
    queue[q].sub[b].busy := true;
    queue[q].sub[b].head := a;
    queue[q].sub[b].tail := a;
    queue[q].sub[b].succ_known := false;
  end;
  queue[q].filled := true;
  queue[q].newest := b;
  queue[q].last_bank := b;
end;

-- LOOKUP

function SelectQueue(f: FlowId): QueueId;
var best: QueueId;
begin
  best := 0;
  for e: EntryId do
    if queue[e].valid then
      if Matches(f, queue[e].key) then
        if best = 0 then
          best := e;
        elsif queue[e].key > queue[best].key then
          best := e;
        end;
      end;
    end;
  end;
  return best;
end;

function FindKey(k: Key): QueueId;
begin
  for e: EntryId do
    if queue[e].valid then
      if queue[e].key = k then
        return e;
      end;
    end;
  end;
  return 0;
end;

function FreeEntry(): QueueId;
begin
  for e: EntryId do
    if !queue[e].valid then
      return e;
    end;
  end;
  return 0;
end;

-- CYCLE

-- arrive: 0 idle, 1 next body flit, 2.. head of a new packet (flow, length)
-- allocate: 0 none, else the key notified this cycle
-- expire: 0 none, else the entry whose release timer has expired
-- grant: 0 none, 1.. the queue whose front descriptor is granted
-- fetch: the walker's fetches that the cycle allows, one flag per bank
-- scan: the walker's scan takes a step if it can
procedure Cycle(arrive: 0..1 + FLOWS * MAXLEN; allocate: 0..2; expire: 0..ENTRIES; grant: 0..ENTRIES + 1;
                fetch: 0..3; scan: boolean);
var read_active: boolean;
    rq: QueueId;
    rb: Bank;
    wb: Bank;
    f: Flit;
    sq: QueueId;
    new_entry: QueueId;
    nf: Flit;
    length: 1..MAXLEN;
    grant_now: boolean;
    grant_queue: QueueId;
    grant_seq: Seq;
    refilled: boolean;
    full_start: array[QueueId] of boolean;
    missing_start: array[QueueId] of Count;
    busy: array[Bank] of boolean;
    buffered_read: boolean;
    fetch_now: array[Bank] of boolean;
    fetch_addr: array[Bank] of Addr;
    cursor: Addr;
    sb: Bank;
    e: Entry;
    n: Depth;
    unrequested: Count;
begin
  for b: Bank do
    link_use[b] := 0;
  end;
  flag_read := false;
  for q: QueueId do
    if queue[q].valid then
      full_start[q] := queue[q].fifo_valid;
      missing_start[q] := queue[q].missing;
    else
      full_start[q] := false;
      missing_start[q] := 0;
    end;
  end;

  -- grant of the front descriptor; its read starts in a later cycle
  grant_now := grant != 0;
  if grant_now then
    grant_queue := grant - 1;
    grant_seq := queue[grant_queue].fifo_seq;
    queue[grant_queue].fifo_valid := false;
    undefine queue[grant_queue].fifo_seq;
    for m: QueueId do
      if queue[m].valid then
        if queue[m].marker[grant_queue].set then
          queue[m].marker[grant_queue].ahead := queue[m].marker[grant_queue].ahead - 1;
        end;
      end;
    end;
  end;

  -- refill taken by the previous cycle's read
  refilled := false;
  if refill_due then
    refilled := refill_queue = 0;
    PushDesc(refill_queue, refill_seq);
    refill_due := false;
    undefine refill_queue;
    undefine refill_seq;
  end;

  -- read request
  read_active := false;
  if reading then
    rq := read_queue;
    read_active := queue[rq].filled;
  elsif granted then
    rq := granted_queue;
    reading := true;
    read_queue := rq;
    read_seq := granted_seq;
    granted := false;
    undefine granted_queue;
    undefine granted_seq;
    read_active := queue[rq].filled;
  end;
  if read_active then
    rb := queue[rq].oldest;
  end;

  -- write bank: the bank not being read, else alternate, full bank falls back
  if write.valid then
    if read_active then
      if FreeAddr(1 - rb) != ADDRS then
        wb := 1 - rb;
      else
        wb := rb;
        read_active := false;
      end;
    else
      wb := 1 - queue[write.queue].last_bank;
      if FreeAddr(wb) = ADDRS then
        wb := 1 - wb;
      end;
    end;
  end;

  -- link macros: the flit read and the link write come first
  for b: Bank do
    busy[b] := false;
  end;
  buffered_read := false;
  if read_active then
    buffered_read := walking & rq = 0 & buffer[rb].count > 0;
    busy[rb] := !buffered_read;
  end;
  if write.valid then
    if queue[write.queue].filled & queue[write.queue].sub[wb].busy then
      busy[wb] := true;
    end;
  end;

  -- walker fetches in idle link macros, from the state at the start of the cycle
  for b: Bank do
    fetch_now[b] := false;
    undefine fetch_addr[b];
    if walking & (b = 0 ? fetch % 2 = 1 : fetch >= 2) & !busy[b] & buffer[b].count < PREFETCH then
      if queue[0].sub[b].busy then
        if buffer[b].count > 0 then
          cursor := buffer[b].entry[buffer[b].count - 1].next;
        else
          cursor := queue[0].sub[b].head;
        end;
        if cursor != queue[0].sub[b].tail then
          fetch_now[b] := true;
          fetch_addr[b] := cursor;
        end;
      end;
    end;
  end;

  -- scan: one word in queue order; it waits for a refill of the standard
  -- queue's read, for a full FIFO, and for one cycle after a read of the
  -- standard queue when it has no scanned word
  if scan & walking & !refilled then
    if buffer[0].scanned + buffer[1].scanned = 0 then
      if !walked_read & queue[0].filled then
        sb := queue[0].oldest;
        n := buffer[sb].scanned;
        if n < buffer[sb].count & !(buffered_read & rb = sb) then
          e := buffer[sb].entry[n];
          if !e.refill | !full_start[0] then
            if e.refill then
              PushDesc(0, e.desc);
            end;
            buffer[sb].scanned := n + 1;
            scan_next := e.succ;
          end;
        end;
      end;
    else
      sb := scan_next;
      n := buffer[sb].scanned;
      if n < buffer[sb].count then
        e := buffer[sb].entry[n];
        if !e.refill | !full_start[0] then
          if e.refill then
            PushDesc(0, e.desc);
          end;
          buffer[sb].scanned := n + 1;
          scan_next := e.succ;
        end;
      end;
    end;
  end;

  -- read
  if read_active then
    f := ReadFlit(rq);
    assert f.seq = out_seq[f.flow] "flit overtaken";
    if f.head then
      assert f.seq = read_seq "packet read out of descriptor order";
    end;
    out_seq[f.flow] := (f.seq + 1) % SEQS;
    if f.tail then
      reading := false;
      undefine read_queue;
      undefine read_seq;
    end;
  end;

  -- write, after the read of the same cycle
  if write.valid then
    assert queue[write.queue].valid "flit written to a released queue";
    WriteFlit(write.queue, wb, write.flit);
  end;
  undefine write;
  write.valid := false;

  -- walker fetches, after the read and write of the same cycle
  for b: Bank do
    if fetch_now[b] then
      assert slot[b][fetch_addr[b]].used & slot[b][fetch_addr[b]].owner = 0
             & slot[b][fetch_addr[b]].linked "walker fetched a word not yet written";
      UseLink(b);
      n := buffer[b].count;
      buffer[b].entry[n].addr := fetch_addr[b];
      buffer[b].entry[n].next := slot[b][fetch_addr[b]].next;
      buffer[b].entry[n].succ := slot[b][fetch_addr[b]].succ;
      buffer[b].entry[n].refill := slot[b][fetch_addr[b]].refill;
      if slot[b][fetch_addr[b]].refill then
        buffer[b].entry[n].desc := slot[b][fetch_addr[b]].desc;
      else
        undefine buffer[b].entry[n].desc;
      end;
      buffer[b].count := n + 1;
    end;
  end;

  -- lookup with the table as it was at the start of the cycle
  if lookup.valid then
    if lookup.flit.head then
      sq := SelectQueue(lookup.flit.flow);
      if !lookup.flit.tail then
        open_valid := true;
        open_queue := sq;
      end;
    else
      assert open_valid "body flit without an open packet";
      sq := open_queue;
      if lookup.flit.tail then
        open_valid := false;
        undefine open_queue;
      end;
    end;
    queue[sq].pending := queue[sq].pending + 1;
    write.valid := true;
    write.flit := lookup.flit;
    write.queue := sq;
    write.missing := false;
    if lookup.flit.head then
      if missing_start[sq] = 0 & !full_start[sq] then
        assert !queue[sq].fifo_valid "lookup pushed into a full FIFO";
        queue[sq].fifo_valid := true;
        queue[sq].fifo_seq := lookup.flit.seq;
      else
        queue[sq].missing := queue[sq].missing + 1;
        write.missing := true;
      end;
    end;
  end;
  undefine lookup;
  lookup.valid := false;

  -- release: unoccupied, no open packet, timer expired. The select count
  -- includes this cycle's lookup, so a flit selecting the queue now keeps it.
  if expire != 0 then
    if queue[expire].valid
       & queue[expire].pending = 0
       & !(open_valid & open_queue = expire)
       & !(reading & read_queue = expire) then
      assert queue[expire].missing = 0 & !queue[expire].fifo_valid
             & !(granted & granted_queue = expire) "released queue with a descriptor";
      -- a released queue is empty, so every marker in it has been met
      for q: QueueId do
        if queue[q].valid then
          undefine queue[q].marker[expire];
          queue[q].marker[expire].set := false;
        end;
      end;
      ClearQueue(expire);
    end;
  end;

  -- allocation: markers count the packets not yet granted after this
  -- cycle's grant and lookup, because the flit in lookup still saw the old
  -- table
  if allocate != 0 then
    if FindKey(allocate) = 0 then
      new_entry := 0;
      for e: EntryId do
        if new_entry = 0 & !queue[e].valid & e != expire then
          new_entry := e;
        end;
      end;
      if new_entry != 0 then
        EmptyQueue(new_entry);
        queue[new_entry].valid := true;
        queue[new_entry].key := allocate;
        for x: QueueId do
          if x != new_entry & queue[x].valid then
            if x = 0 | queue[x].key < allocate then
              unrequested := queue[x].missing + (queue[x].fifo_valid ? 1 : 0);
              if unrequested != 0 then
                queue[new_entry].marker[x].set := true;
                queue[new_entry].marker[x].ahead := unrequested;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- markers leave when their last packet is granted
  for q: QueueId do
    if queue[q].valid then
      for x: QueueId do
        if queue[q].marker[x].set then
          if queue[q].marker[x].ahead = 0 then
            undefine queue[q].marker[x];
            queue[q].marker[x].set := false;
          end;
        end;
      end;
    end;
  end;

  -- grant register
  if grant_now then
    assert !granted "second grant before the read started";
    granted := true;
    granted_queue := grant_queue;
    granted_seq := grant_seq;
  end;

  -- the walker runs while the standard queue has missing descriptors, and
  -- drops its buffers once the reads have passed its scan
  if walking then
    if queue[0].missing = 0 & buffer[0].scanned + buffer[1].scanned = 0 then
      walking := false;
      ClearBuffers();
    end;
  elsif queue[0].missing > 0 then
    walking := true;
  end;
  walked_read := walking & read_active;
  if walked_read then
    walked_read := rq = 0;
  end;
  undefine link_use;
  flag_read := false;

  -- link: credit for the whole packet before its head
  if arrive = 1 then
    nf.flow := source_flow;
    nf.seq := next_seq[source_flow];
    nf.head := false;
    nf.tail := source_left = 1;
    source_left := source_left - 1;
    if source_left = 0 then
      undefine source_flow;
    end;
  elsif arrive >= 2 then
    nf.flow := (arrive - 2) / MAXLEN;
    length := (arrive - 2) % MAXLEN + 1;
    nf.seq := next_seq[nf.flow];
    nf.head := true;
    nf.tail := length = 1;
    source_left := length - 1;
    if source_left > 0 then
      source_flow := nf.flow;
    end;
    credits := credits - length;
  end;
  if arrive != 0 then
    next_seq[nf.flow] := (nf.seq + 1) % SEQS;
    lookup.valid := true;
    lookup.flit := nf;
  end;
end;

-- RESET

startstate "reset"
  undefine slot;
  for b: Bank do
    for a: Addr do
      slot[b][a].used := false;
    end;
  end;
  for q: QueueId do
    ClearQueue(q);
  end;
  EmptyQueue(0);
  queue[0].valid := true;
  undefine lookup;
  lookup.valid := false;
  undefine write;
  write.valid := false;
  open_valid := false;
  undefine open_queue;
  reading := false;
  undefine read_queue;
  undefine read_seq;
  granted := false;
  undefine granted_queue;
  undefine granted_seq;
  walking := false;
  ClearBuffers();
  walked_read := false;
  refill_due := false;
  undefine refill_queue;
  undefine refill_seq;
  undefine link_use;
  flag_read := false;
  credits := SLOTS;
  source_left := 0;
  undefine source_flow;
  for f: FlowId do
    next_seq[f] := 0;
    out_seq[f] := 0;
  end;
end;

ruleset arrive: 0..1 + FLOWS * MAXLEN;
        allocate: 0..2;
        expire: 0..ENTRIES;
        grant: 0..ENTRIES + 1;
        fetch: 0..3;
        scan: boolean do
  rule "cycle"
    (arrive = 1 -> source_left > 0)
    & (arrive >= 2 -> (source_left = 0 & credits >= (arrive - 2) % MAXLEN + 1))
    & (allocate != 0 -> FindKey(allocate) = 0)
    & (expire != 0 -> queue[expire].valid)
    & (grant != 0 -> (!granted & queue[grant - 1].valid & queue[grant - 1].fifo_valid & MarkersMet(grant - 1)))
    & ((fetch != 0 | scan) -> walking)
  ==>
  begin
    Cycle(arrive, allocate, expire, grant, fetch, scan);
  end;
end;

-- CHECKS

-- Every used slot is on exactly one valid queue's list, in flow order
function ListsConsistent(): boolean;
var seen: array[Bank] of array[Addr] of boolean;
    cursor: array[Bank] of Addr;
    live: array[Bank] of boolean;
    b: Bank;
    a: Addr;
    walked: 0..SLOTS;
    used: 0..SLOTS;
    done: boolean;
    expect: array[FlowId] of Seq;
    started: array[FlowId] of boolean;
begin
  for x: Bank do
    for y: Addr do
      seen[x][y] := false;
    end;
  end;
  walked := 0;
  for q: QueueId do
    if queue[q].valid then
      if queue[q].filled then
        for g: FlowId do
          started[g] := false;
          undefine expect[g];
        end;
        for x: Bank do
          live[x] := queue[q].sub[x].busy;
          if live[x] then
            cursor[x] := queue[q].sub[x].head;
          else
            undefine cursor[x];
          end;
        end;
        b := queue[q].oldest;
        done := false;
        for step: 1..SLOTS do
          if !done then
            if !live[b] then
              return false;
            end;
            a := cursor[b];
            if !slot[b][a].used | slot[b][a].owner != q | seen[b][a] then
              return false;
            end;
            if started[slot[b][a].flit.flow] then
              if slot[b][a].flit.seq != expect[slot[b][a].flit.flow] then
                return false;
              end;
            end;
            started[slot[b][a].flit.flow] := true;
            expect[slot[b][a].flit.flow] := (slot[b][a].flit.seq + 1) % SEQS;
            seen[b][a] := true;
            walked := walked + 1;
            if a = queue[q].sub[b].tail then
              live[b] := false;
              if queue[q].sub[b].succ_known then
                b := queue[q].sub[b].succ;
              else
                done := true;
                if b != queue[q].newest | live[0] | live[1] then
                  return false;
                end;
              end;
            else
              if !slot[b][a].linked then
                return false;
              end;
              cursor[b] := slot[b][a].next;
              b := slot[b][a].succ;
            end;
          end;
        end;
        if !done then
          return false;
        end;
      end;
    end;
  end;
  used := 0;
  for x: Bank do
    for y: Addr do
      if slot[x][y].used then
        used := used + 1;
      end;
    end;
  end;
  return used = walked;
end;

function UsedSlots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for x: Bank do
    for y: Addr do
      if slot[x][y].used then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "each slot on exactly one queue, in order"
  ListsConsistent();

invariant "flits in flight belong to valid queues"
  (write.valid -> queue[write.queue].valid)
  & (open_valid -> queue[open_queue].valid)
  & (reading -> queue[read_queue].valid)
  & (granted -> queue[granted_queue].valid);

invariant "no flit lost or invented"
  credits + source_left + (lookup.valid ? 1 : 0) + (write.valid ? 1 : 0) + UsedSlots() = SLOTS;

liveness "port drains"
  !lookup.valid & !write.valid & source_left = 0 & credits = SLOTS;
