-- Messages between neighbouring isolation queues and the root token

-- One flow runs through an upstream port (up) and the port of the next
-- switch that the link feeds (down). Every key is a prefix of that flow's
-- route, so a key is given by its hop count. At the downstream port the
-- keys are [a], [a,x] and [a,x,y]; the upstream prepends its own hop h, so
-- it holds [h] (its own detection), [h,a] and [h,a,x]. The central
-- partition of the downstream tile notifies the downstream port of root a.

const
  QUEUES: 2;                    -- isolation queues per port, one set
  DEPTH: 2;                     -- message channel depth
  ANSWERS: 1;                   -- answer channel depth
  FLITS: 2;                     -- flits of the flow in flight
  SEQS: 2;                      -- sequence numbers, modulo

type
  QueueId: 0..QUEUES-1;
  Hops: 1..3;
  Count: 0..FLITS;
  Seq: 0..SEQS-1;

  Fifo: record
    count: Count;
    seq: array[0..FLITS-1] of Seq;
  end;

  Entry: record
    valid: boolean;
    hops: Hops;
    flits: Fifo;
    ahead_std: Count;                   -- marker in the standard queue
    ahead: array[QueueId] of Count;     -- marker in a less specific queue
    propagated: boolean;                -- downstream only
    xoff_sent: boolean;                 -- downstream only
    linked: boolean;                    -- upstream only
    next: QueueId;                      -- upstream only: downstream queue number
    xoff: boolean;                      -- upstream only
  end;

  Kind: enum { ISOLATE, XOFF, XON, RELEASE };

  Message: record
    kind: Kind;
    queue: QueueId;
    hops: Hops;                         -- ISOLATE only
  end;

  Channel: record
    count: 0..DEPTH;
    slot: array[0..DEPTH-1] of Message;
  end;

  Answer: enum { ALLOCATED, PRESENT, DROPPED, RELEASED };

  AnswerChannel: record
    count: 0..ANSWERS;
    slot: array[0..ANSWERS-1] of Answer;
  end;

  Token: enum { FREE, NOTIFIED, HELD };

var
  up: array[QueueId] of Entry;
  up_std: Fifo;
  down: array[QueueId] of Entry;
  down_std: Fifo;

  link_busy: boolean;
  link_seq: Seq;

  to_up: Channel;                       -- downstream port to upstream port
  notify: 0..1;                         -- central to downstream port, key [a]
  to_central: AnswerChannel;            -- downstream port to central
  token: Token;

  in_flight: Count;
  next_seq: Seq;
  link_expect: Seq;
  out_expect: Seq;

-- FIFO HELPERS

procedure Push(var f: Fifo; s: Seq);
begin
  f.seq[f.count] := s;
  f.count := f.count + 1;
end;

function Pop(var f: Fifo): Seq;
var s: Seq;
begin
  s := f.seq[0];
  for i: 0..FLITS-2 do
    if i + 1 < f.count then
      f.seq[i] := f.seq[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.seq[f.count];
  return s;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure SendUp(k: Kind; q: QueueId; h: Hops);
begin
  assert to_up.count < DEPTH "message channel overflow";
  to_up.slot[to_up.count].kind := k;
  to_up.slot[to_up.count].queue := q;
  if k = ISOLATE then
    to_up.slot[to_up.count].hops := h;
  end;
  to_up.count := to_up.count + 1;
end;

procedure SendCentral(a: Answer);
begin
  assert to_central.count < ANSWERS "answer channel overflow";
  to_central.slot[to_central.count] := a;
  to_central.count := to_central.count + 1;
end;

-- TABLE

function Find(var t: array[QueueId] of Entry; h: Hops): 0..QUEUES;
begin
  for i: QueueId do
    if t[i].valid & t[i].hops = h then
      return i;
    end;
  end;
  return QUEUES;
end;

function FindFree(var t: array[QueueId] of Entry): 0..QUEUES;
begin
  for i: QueueId do
    if !t[i].valid then
      return i;
    end;
  end;
  return QUEUES;
end;

-- Longest prefix: every key matches the flow, so the longest valid key wins
function Select(var t: array[QueueId] of Entry): 0..QUEUES;
var best: 0..QUEUES;
begin
  best := QUEUES;
  for i: QueueId do
    if t[i].valid then
      if best = QUEUES then
        best := i;
      elsif t[i].hops > t[best].hops then
        best := i;
      end;
    end;
  end;
  return best;
end;

-- Markers go behind the standard queue and every less specific queue
procedure Allocate(var t: array[QueueId] of Entry; var std: Fifo; i: QueueId; h: Hops);
begin
  ClearEntry(t[i]);
  t[i].valid := true;
  t[i].hops := h;
  t[i].flits.count := 0;
  t[i].propagated := false;
  t[i].xoff_sent := false;
  t[i].linked := false;
  t[i].xoff := false;
  t[i].ahead_std := std.count;
  for j: QueueId do
    if j != i & t[j].valid & t[j].hops < h then
      t[i].ahead[j] := t[j].flits.count;
    else
      t[i].ahead[j] := 0;
    end;
  end;
end;

function Eligible(var e: Entry): boolean;
begin
  if !e.valid | e.flits.count = 0 | e.ahead_std > 0 then
    return false;
  end;
  for j: QueueId do
    if e.ahead[j] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- A dequeue from queue src (QUEUES for the standard queue) moves every marker in it
procedure PassMarkers(var t: array[QueueId] of Entry; src: 0..QUEUES);
begin
  for i: QueueId do
    if t[i].valid then
      if src = QUEUES then
        if t[i].ahead_std > 0 then
          t[i].ahead_std := t[i].ahead_std - 1;
        end;
      elsif t[i].ahead[src] > 0 then
        t[i].ahead[src] := t[i].ahead[src] - 1;
      end;
    end;
  end;
end;

function Dequeue(var t: array[QueueId] of Entry; var std: Fifo; src: 0..QUEUES): Seq;
var s: Seq;
begin
  if src = QUEUES then
    s := Pop(std);
  else
    s := Pop(t[src].flits);
  end;
  PassMarkers(t, src);
  return s;
end;

procedure Enqueue(var t: array[QueueId] of Entry; var std: Fifo; s: Seq);
var q: 0..QUEUES;
begin
  q := Select(t);
  if q = QUEUES then
    Push(std, s);
  else
    Push(t[q].flits, s);
  end;
end;

-- CHANNEL SEARCH

function UpstreamPending(q: QueueId; k: Kind): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < to_up.count then
      if to_up.slot[i].queue = q & to_up.slot[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function CentralPending(a: Answer): boolean;
begin
  for i: 0..ANSWERS-1 do
    if i < to_central.count then
      if to_central.slot[i] = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function AnswerPending(): boolean;
begin
  return CentralPending(ALLOCATED) | CentralPending(PRESENT) | CentralPending(DROPPED);
end;

-- RESET

startstate "reset"
  for i: QueueId do
    ClearEntry(up[i]);
    ClearEntry(down[i]);
  end;
  undefine up_std;
  up_std.count := 0;
  undefine down_std;
  down_std.count := 0;
  link_busy := false;
  undefine link_seq;
  undefine to_up;
  to_up.count := 0;
  notify := 0;
  undefine to_central;
  to_central.count := 0;
  token := FREE;
  in_flight := 0;
  next_seq := 0;
  link_expect := 0;
  out_expect := 0;
end;

-- FLITS

rule "source sends a flit to the upstream port"
  in_flight < FLITS
==>
begin
  Enqueue(up, up_std, next_seq);
  next_seq := (next_seq + 1) % SEQS;
  in_flight := in_flight + 1;
end;

rule "upstream standard queue sends"
  !link_busy & up_std.count > 0
==>
begin
  link_seq := Dequeue(up, up_std, QUEUES);
  link_busy := true;
end;

ruleset i: QueueId do
  rule "upstream isolation queue sends"
    !link_busy & Eligible(up[i]) & !up[i].xoff
  ==>
  begin
    link_seq := Dequeue(up, up_std, i);
    link_busy := true;
  end;
end;

rule "downstream port receives a flit"
  link_busy
==>
begin
  assert link_seq = link_expect "flit overtaken on the link";
  link_expect := (link_expect + 1) % SEQS;
  Enqueue(down, down_std, link_seq);
  link_busy := false;
  undefine link_seq;
end;

rule "downstream standard queue sends"
  down_std.count > 0
==>
var s: Seq;
begin
  s := Dequeue(down, down_std, QUEUES);
  assert s = out_expect "flit overtaken at the downstream output";
  out_expect := (out_expect + 1) % SEQS;
  in_flight := in_flight - 1;
end;

ruleset i: QueueId do
  rule "downstream isolation queue sends"
    Eligible(down[i])
  ==>
  var s: Seq;
  begin
    s := Dequeue(down, down_std, i);
    assert s = out_expect "flit overtaken at the downstream output";
    out_expect := (out_expect + 1) % SEQS;
    in_flight := in_flight - 1;
  end;
end;

-- UPSTREAM PORT

-- Its own detection or its own central partition: key [h]
rule "upstream allocates [h]"
  Find(up, 1) = QUEUES & FindFree(up) != QUEUES
==>
begin
  Allocate(up, up_std, FindFree(up), 1);
end;

-- Unoccupied and the release timer has expired
ruleset i: QueueId do
  rule "upstream releases"
    up[i].valid & up[i].flits.count = 0
  ==>
  begin
    ClearEntry(up[i]);
  end;
end;

rule "upstream takes a message"
  to_up.count > 0
==>
var m: Message;
    e: 0..QUEUES;
    k: 0..QUEUES;
begin
  m := to_up.slot[0];
  for i: 0..DEPTH-2 do
    if i + 1 < to_up.count then
      to_up.slot[i] := to_up.slot[i + 1];
    end;
  end;
  to_up.count := to_up.count - 1;
  undefine to_up.slot[to_up.count];

  e := QUEUES;
  for i: QueueId do
    if up[i].valid then
      if up[i].linked then
        if up[i].next = m.queue then
          assert e = QUEUES "two upstream queues linked to one queue number";
          e := i;
        end;
      end;
    end;
  end;

  switch m.kind
  case ISOLATE:
    assert m.hops < 3 "a three-hop key was propagated";
    k := Find(up, m.hops + 1);
    if e != QUEUES then
      if e != k then
        error "queue number already linked to another key";
      end;
    elsif k != QUEUES then
      if up[k].linked then
        error "key already linked to another queue number";
      end;
      up[k].linked := true;
      up[k].next := m.queue;
      up[k].xoff := false;
    else
      k := FindFree(up);
      if k != QUEUES then
        Allocate(up, up_std, k, m.hops + 1);
        up[k].linked := true;
        up[k].next := m.queue;
        up[k].xoff := false;
      end;
    end;

  case XOFF:
    if e != QUEUES then
      if up[e].xoff then
        error "Xoff to a queue already in Xoff";
      end;
      up[e].xoff := true;
    end;

  case XON:
    if e != QUEUES then
      up[e].xoff := false;
    end;

  case RELEASE:
    if e != QUEUES then
      up[e].linked := false;
      undefine up[e].next;
      up[e].xoff := false;
    end;
  end;
end;

-- DOWNSTREAM PORT

-- Propagation from the switch after it: keys [a,x] and [a,x,y]
ruleset h: 2..3 do
  rule "downstream allocates from further downstream"
    Find(down, h) = QUEUES & FindFree(down) != QUEUES
  ==>
  var i: QueueId;
  begin
    i := FindFree(down);
    Allocate(down, down_std, i, h);
  end;
end;

rule "downstream input detection allocates [a]"
  Find(down, 1) = QUEUES & FindFree(down) != QUEUES
==>
var i: QueueId;
begin
  i := FindFree(down);
  Allocate(down, down_std, i, 1);
end;

rule "downstream takes a notification"
  notify > 0 & to_central.count < ANSWERS
==>
var i: 0..QUEUES;
begin
  notify := notify - 1;
  if Find(down, 1) != QUEUES then
    SendCentral(PRESENT);
  else
    i := FindFree(down);
    if i = QUEUES then
      SendCentral(DROPPED);
    else
      Allocate(down, down_std, i, 1);
      SendCentral(ALLOCATED);
    end;
  end;
end;

-- Above the propagation threshold, any number of times
ruleset i: QueueId do
  rule "downstream propagates"
    down[i].valid & down[i].hops < 3 & down[i].flits.count > 0 & to_up.count < DEPTH
    & !UpstreamPending(i, ISOLATE)
  ==>
  begin
    SendUp(ISOLATE, i, down[i].hops);
    down[i].propagated := true;
  end;
end;

ruleset i: QueueId do
  rule "downstream sends Xoff"
    down[i].valid & down[i].propagated & !down[i].xoff_sent & down[i].flits.count > 0 & to_up.count < DEPTH
  ==>
  begin
    SendUp(XOFF, i, 1);
    down[i].xoff_sent := true;
  end;
end;

ruleset i: QueueId do
  rule "downstream sends Xon"
    down[i].valid & down[i].xoff_sent & to_up.count < DEPTH
  ==>
  begin
    SendUp(XON, i, 1);
    down[i].xoff_sent := false;
  end;
end;

-- Unoccupied and the release timer has expired
ruleset i: QueueId do
  rule "downstream releases"
    down[i].valid & down[i].flits.count = 0
    & (!down[i].propagated | to_up.count < DEPTH)
    & (down[i].hops != 1 | to_central.count < ANSWERS)
  ==>
  begin
    if down[i].propagated then
      SendUp(RELEASE, i, 1);
    end;
    if down[i].hops = 1 then
      SendCentral(RELEASED);
    end;
    ClearEntry(down[i]);
  end;
end;

-- CENTRAL PARTITION

rule "flit toward congested root a notifies"
  token = FREE & notify = 0
==>
begin
  notify := notify + 1;
  token := NOTIFIED;
end;

rule "central takes an answer"
  to_central.count > 0
==>
var a: Answer;
begin
  a := to_central.slot[0];
  for i: 0..ANSWERS-1 do
    if i + 1 < to_central.count then
      to_central.slot[i] := to_central.slot[i + 1];
    end;
  end;
  to_central.count := to_central.count - 1;
  undefine to_central.slot[to_central.count];

  switch token
  case FREE:
    if a != RELEASED then
      error "answer without a notification";
    end;
  case NOTIFIED:
    switch a
    case ALLOCATED, PRESENT:
      token := HELD;
    case DROPPED:
      token := FREE;
    case RELEASED:
      -- a queue from input detection, released before the notification arrived
    end;
  case HELD:
    if a = RELEASED then
      token := FREE;
    else
      error "second answer to one notification";
    end;
  end;
end;

-- OWNERSHIP

invariant "one key per upstream queue number"
  forall i: QueueId do forall j: QueueId do
    (i != j & up[i].valid & up[j].valid & up[i].linked & up[j].linked) -> up[i].next != up[j].next
  end end;

invariant "one queue per key"
  forall i: QueueId do forall j: QueueId do
    (i != j & up[i].valid & up[j].valid -> up[i].hops != up[j].hops)
    & (i != j & down[i].valid & down[j].valid -> down[i].hops != down[j].hops)
  end end;

invariant "upstream link names the downstream key"
  forall i: QueueId do
    (up[i].valid & up[i].linked) ->
      (UpstreamPending(up[i].next, RELEASE)
       | (down[up[i].next].valid & down[up[i].next].propagated
          & down[up[i].next].hops + 1 = up[i].hops))
  end;

invariant "no stale Xoff"
  forall i: QueueId do
    (up[i].valid & !up[i].linked -> !up[i].xoff)
    & ((up[i].valid & up[i].linked & up[i].xoff) ->
       (UpstreamPending(up[i].next, XON) | UpstreamPending(up[i].next, RELEASE)
        | (down[up[i].next].valid & down[up[i].next].xoff_sent)))
  end;

invariant "no key longer than three hops"
  forall i: 0..DEPTH-1 do
    (i < to_up.count & to_up.slot[i].kind = ISOLATE) -> to_up.slot[i].hops < 3
  end;

invariant "root token follows the port"
  (token = NOTIFIED -> (notify > 0 | AnswerPending()))
  & (token = HELD -> (Find(down, 1) != QUEUES | CentralPending(RELEASED)));

-- DEADLOCK

liveness "every flit leaves"
  in_flight = 0;
