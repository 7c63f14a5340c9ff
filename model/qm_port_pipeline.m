-- Port pipeline, one rule per core clock cycle

-- One VC. Queue 0 is its standard queue, queues 1..ENTRIES are the
-- isolation queues of one table set. Key 1 is [a], key 2 is [a,x]. Flow 0
-- has route [a,x] and matches both keys; with FLOWS = 2, flow 1 has route
-- [a,y] and matches [a] only. The receive register is a plain delay and is
-- left out: a flit from the link enters lookup directly.

-- Select and dequeue counts are kept as their difference, and a marker as
-- its distance from the dequeue count. This equals the hardware's modulo
-- compare as long as the counters are wider than the queue can be long.

const
  ADDRS: 2;                     -- slots per bank
  ENTRIES: 2;                   -- isolation queues
  FLOWS: 1;
  MAXLEN: 2;                    -- flits per packet
  SEQS: 4;                      -- sequence numbers per flow, modulo
  SLOTS: 2 * ADDRS;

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
    ahead: Count;               -- flits between the dequeue count and the marker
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
  end;

  Stage: record
    valid: boolean;
    flit: Flit;
    queue: QueueId;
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

function Occupied(q: QueueId): boolean;
begin
  return queue[q].pending != 0;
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
  for x: QueueId do
    undefine queue[q].marker[x];
    queue[q].marker[x].set := false;
  end;
end;

-- READ

function ReadFlit(q: QueueId): Flit;
var o: Bank;
    s: Addr;
    f: Flit;
begin
  o := queue[q].oldest;
  s := queue[q].sub[o].head;
  assert slot[o][s].used "read of a free slot";
  assert slot[o][s].owner = q "read of another queue's slot";
  f := slot[o][s].flit;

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
  for m: QueueId do
    if queue[m].valid then
      if queue[m].marker[q].set then
        queue[m].marker[q].ahead := queue[m].marker[q].ahead - 1;
      end;
    end;
  end;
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

  if queue[q].filled then
    n := queue[q].newest;
    queue[q].sub[n].succ_known := true;
    queue[q].sub[n].succ := b;
    if queue[q].sub[b].busy then
      t := queue[q].sub[b].tail;
      assert queue[q].sub[b].succ_known "link word written without its successor bank";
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
-- grant: 0 none, 1.. the queue granted when no packet is being read
procedure Cycle(arrive: 0..1 + FLOWS * MAXLEN; allocate: 0..2; expire: 0..ENTRIES; grant: 0..ENTRIES + 1);
var read_active: boolean;
    rq: QueueId;
    rb: Bank;
    wb: Bank;
    f: Flit;
    sq: QueueId;
    new_entry: QueueId;
    nf: Flit;
    length: 1..MAXLEN;
begin
  -- read request
  read_active := false;
  if reading then
    rq := read_queue;
    read_active := queue[rq].filled;
  elsif grant != 0 then
    rq := grant - 1;
    reading := true;
    read_queue := rq;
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

  -- read
  if read_active then
    f := ReadFlit(rq);
    assert f.seq = out_seq[f.flow] "flit overtaken";
    out_seq[f.flow] := (f.seq + 1) % SEQS;
    if f.tail then
      reading := false;
      undefine read_queue;
    end;
  end;

  -- write, after the read of the same cycle
  if write.valid then
    assert queue[write.queue].valid "flit written to a released queue";
    WriteFlit(write.queue, wb, write.flit);
  end;
  undefine write;
  write.valid := false;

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

  -- allocation: markers record the select counts after this cycle's lookup,
  -- because the flit in lookup still saw the old table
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
              if queue[x].pending != 0 then
                queue[new_entry].marker[x].set := true;
                queue[new_entry].marker[x].ahead := queue[x].pending;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- markers leave when the dequeue count reaches them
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
        grant: 0..ENTRIES + 1 do
  rule "cycle"
    (arrive = 1 -> source_left > 0)
    & (arrive >= 2 -> (source_left = 0 & credits >= (arrive - 2) % MAXLEN + 1))
    & (allocate != 0 -> FindKey(allocate) = 0)
    & (expire != 0 -> queue[expire].valid)
    & (grant != 0 -> (!reading & queue[grant - 1].valid & Occupied(grant - 1) & MarkersMet(grant - 1)))
  ==>
  begin
    Cycle(arrive, allocate, expire, grant);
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
  & (reading -> queue[read_queue].valid);

invariant "no flit lost or invented"
  credits + source_left + (lookup.valid ? 1 : 0) + (write.valid ? 1 : 0) + UsedSlots() = SLOTS;

liveness "port drains"
  !lookup.valid & !write.valid & source_left = 0 & credits = SLOTS;
