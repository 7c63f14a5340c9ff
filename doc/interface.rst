Interface of the tile
=====================

This note specifies what is seen at the pins of ``qm_tile``: the links, the
tile outputs, the messages, the register port and the resets. The testbench is
written from it. Times are in cycles of the clock named for each group.

Pins
----

All link and output pins are synchronous to ``clk_core`` (977 MHz). The
register port is synchronous to ``clk_reg`` (250 MHz), which is asynchronous to
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, at the southwest corner
   * - ``clk_reg``
     - in
     - 1
     - register port clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``rst_reg_n``
     - in
     - 1
     - register port reset, active low, asynchronous at the pin
   * - ``rx{p}_valid``
     - in
     - 1
     - a flit is offered on receive link p (p = 0..3)
   * - ``rx{p}_vc``
     - in
     - 2
     - its virtual channel
   * - ``rx{p}_head``, ``rx{p}_tail``
     - in
     - 1 each
     - first and last flit of a packet (both for a one-flit packet)
   * - ``rx{p}_data``
     - in
     - 256
     - flit contents
   * - ``rx{p}_error``
     - in
     - 1
     - with a tail flit, the packet is corrupt
   * - ``rx{p}_link_up``
     - in
     - 1
     - the upstream's output is out of reset (its ``tx{o}_link_up``)
   * - ``rx{p}_ready``
     - out
     - 1
     - the receive side is out of reset
   * - ``rx{p}_credit``
     - out
     - 4
     - one credit returned per asserted bit, per VC
   * - ``rx{p}_msg_valid``, ``rx{p}_msg``
     - out
     - 1, 64
     - message to the upstream switch
   * - ``rx{p}_msg_ready``
     - in
     - 1
     - the upstream takes the message offered
   * - ``tx{o}_valid``
     - out
     - 1
     - a flit leaves on tile output o (o = 0..3)
   * - ``tx{o}_vc``, ``tx{o}_head``, ``tx{o}_tail``, ``tx{o}_error``, ``tx{o}_data``
     - out
     - 2, 1, 1, 1, 256
     - as on the receive link
   * - ``tx{o}_link_up``
     - out
     - 1
     - the output is out of reset
   * - ``tx{o}_ready``
     - in
     - 1
     - the downstream's receive side is out of reset (its ``rx{p}_ready``)
   * - ``tx{o}_credit``
     - in
     - 4
     - one credit returned by the downstream per asserted bit, per VC
   * - ``tx{o}_msg_valid``, ``tx{o}_msg``
     - in
     - 1, 64
     - message from the downstream side, naming a port of this tile
   * - ``tx{o}_msg_ready``
     - out
     - 1
     - the tile takes the message offered
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan shift enable and chains; ``scan_en`` is low in functional mode

Flits and routes
----------------

A head flit carries its route in ``data[63:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - packet length in flits, minus one (packets are 1 to 16 flits)
   * - ``[6:4]``
     - turn pointer
   * - ``[7]``
     - reserved, passed unchanged
   * - ``[8+6k+5:8+6k]``
     - hop k, an egress port number (k = 0..7)
   * - ``[255:56]``
     - payload

The hop at the turn pointer is the egress port of this switch. Egress port e
leaves on tile output ``e[5:4]``, so output o serves egress ports 16o to
16o+15. The route key of a packet is the three hops starting at the pointer
(hop indices beyond 7 read as zero). The tile forwards every flit unchanged
except that the turn pointer of a head flit leaves incremented by one, modulo
eight. Body flits carry no header and follow the head of their packet on the
same VC.

Receive link
------------

A flit is transferred in a cycle in which ``rx{p}_valid``, ``rx{p}_ready``
and ``rx{p}_link_up`` are all high. The upstream starts a packet on VC v only
while it holds credits for all of the packet's flits on v (virtual
cut-through, as the tile outputs do), and each flit uses one credit. The
allotment is 112 credits per VC, so that the four VCs together use 448 of the
port's 512 slots. The other 64 stay free for the choice of bank at full rate
(specification, "Memory"). A credit is returned on ``rx{p}_credit[v]`` when a slot that
held a flit of VC v is freed, which is when the flit has been read out of the
port or has been dropped.

Each VC has at most one open packet. A head flit opens a packet and a tail flit
closes it. The port drops and counts (register ``DROPPED_BODY``):

* a body or tail flit on a VC without an open packet,
* a head flit on a VC whose packet is still open, together with the flits that
  follow it on that VC up to and including its tail. The open packet stays
  open,
* a head flit whose length exceeds the credits of its VC that the port has
  returned and not yet seen used, together with the flits that follow it on
  that VC up to and including its tail.

Dropped flits return their credit. The length field of a head flit must equal
the number of flits of its packet. The outcome of a packet whose length field
is wrong is undefined. ``rx{p}_error`` is read with a tail flit only. The tail
is stored with the mark and leaves the tile with ``tx{o}_error`` high.

Each VC has a count of credits to return. One credit per VC leaves in every
cycle in which its count is not zero and the link is up (``rx{p}_ready`` and
``rx{p}_link_up`` high). The count grows by one for each freed slot of the
VC. In the cycle after the link comes up, the count of each VC is set to 112
less the slots that its flits occupy in the port. After a core reset the
port is empty, so all four bits of ``rx{p}_credit`` are high for 112 cycles.
They start one cycle after ``rx{p}_ready`` rises if ``rx{p}_link_up`` is
already high, and else three cycles after the first cycle with
``rx{p}_link_up`` high. Flits may be sent as soon as credits have been
received.

``rx{p}_ready`` is low while the core domain is in reset. The upstream then
takes the link as down: it drops the rest of any packet it has partly sent and
clears its credit counts to zero.

``rx{p}_link_up`` low means that the upstream is in reset. The port then
accepts no flit, and returns no credit and sends no message from the second
cycle in which the pin is low. Each VC whose packet
is open when the link goes down is closed by the port: it appends filler flits
(data zero) on that VC up to the length of the packet, the last of them a
tail marked as corrupt. The filler flits use the slots for which the upstream
held credits, so they always fit. They are counted in ``FLITS_IN``, and each
packet closed so is counted in ``CLOSED_PACKETS``. The port also discards the
messages that it has not yet sent upstream and takes every isolation queue as
not propagated, since the upstream has lost its own queues. A queue that holds
more than ``PROPAGATE_THRESHOLD`` flits once the link is up again is
propagated anew.

Tile outputs
------------

A packet leaves on one tile output as a whole: once its head has left, no flit
of another packet leaves on that output before its tail. Cycles with
``tx{o}_valid`` low may occur inside a packet. A packet is started only when
the output holds credits for all of its flits on its VC (virtual cut-through),
and each flit uses one credit. Credit counts are zero after a core reset.
``tx{o}_link_up`` rises when the output leaves reset, and the downstream then
returns its free slots as credits. The downstream's allotment must be at
least 16 credits per VC, the longest packet, and at most 255, which is what
the tile holds per output and VC. With fewer than 16, no packet leaves on
that VC, however short (the specification, "Allocator and crossbar").
``tx{o}_error`` is high with a tail whose packet is corrupt, and low with
every other flit.

While ``tx{o}_ready`` is low, the downstream is in reset. The output then sends
nothing, ignores ``tx{o}_credit`` and clears its credit counts to zero. A
packet that has partly left is discarded up to its tail: its remaining flits
are read out of the port and dropped. They are counted in
``DISCARDED_FLITS`` of the central partition and not in its ``FLITS_OUT``,
and they leave the backlog counts as sent flits do. Packets that have not
started wait for credits, which the downstream returns once it is up again.

Let ``tx{o}_ready`` be low in cycle n, after a cycle in which it was high.
Flits may still leave in cycles n to n+3, and ``tx{o}_valid`` is low from
cycle n+4 for as long as ``tx{o}_ready`` stays low. A low period must
therefore last at least four cycles, so that the downstream takes none of
those flits. They count in ``FLITS_OUT``. A credit pulse counts only in a
cycle in which ``tx{o}_ready`` is high. Every packet that the output
had already granted to a port is discarded from the flit that would have left
in cycle n+4 up to its tail, also when it had not started by then, and also
when ``tx{o}_ready`` rises again before that tail. The output grants no other
packet until that is done, so the first flit after the discard is a head, sent
on credits returned after ``tx{o}_ready`` rose.

Flits of one packet leave in order. Packets that entered on the same link and
VC with the same route key (the same next three hops) leave in the order in
which they entered. Packets with different route keys may overtake each other,
because a more specific isolation queue can take one and not the other.

Latency and throughput
----------------------

Without contention, a head flit leaves on its tile output at most 13 cycles
after the cycle in which it was transferred on the receive link.

Each link accepts one flit per cycle and each tile output sends one flit per
cycle. Under permutation traffic (each link sends to one tile output, each
output receives from one link) at full load, every link and output runs at one
flit per cycle for every packet length from 1 to 16 flits, with no idle cycle
once the credits have been returned. Two other cases are specified for every
packet length from 1 to 16 flits:

* After a stall. When a pause of an output's credits leaves a backlog of
  packets toward it in a port, the output sends one flit per cycle from the
  first flit that leaves after the pause, while the port's link goes on at
  one flit per cycle. That first flit waits until the output holds credits
  for its whole packet. This holds when the link keeps the port within a
  few slots of its whole allotment, for a window of 2,000 cycles. Over much
  longer windows of that load the balance between the banks can drift until
  a read is skipped (see the verification notes, "Bank headroom").
* Under contention. When packets toward one output wait in several ports,
  the output sends a flit in at least 99.9% of the cycles in which it holds
  credits for them, whichever port its next packet comes from. The present
  design misses this by one to 18 idle cycles in some rounds of 5,000
  cycles, 98.69% lowest in the testbench, when a waiting port is granted
  another output just before it is needed (see the verification notes,
  "Open misses").

These rates hold for links that send the flits of each packet in consecutive
cycles. When a link leaves gaps inside its packets, as it does when it
interleaves packets of several VCs, an output can start a packet before its
last flits have arrived, so cycles with ``tx{o}_valid`` low may occur inside
packets.

When one egress port is offered four times the rate at which its downstream
drains it, flows toward other egress ports keep at least 95% of their offered
rate, provided isolation is enabled and ``XOFF_LEVEL`` keeps at least 32 of
a VC's 112 credits above it, as its reset value of 80 does.

The present design misses two of these rates in cases that the testbench
holds. A flow toward an output that only its own port feeds, beside an
output loaded to one flit per cycle, keeps 83% of its rate. Beside a hot
spot, a cold flow keeps 64.7% to 88.4% of its rate in three drawn cases
(see the verification notes, "Open misses").

Congestion messages
-------------------

Messages are 64 bits. A message is transferred in a cycle in which its valid
and ready bits are both high. A sender keeps the message and its valid bit
until it is transferred. The tile drops no message that it has taken, and
holds ``tx{o}_msg_ready`` low while the core domain is in reset. Fields that
a kind does not use are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - kind: 1 isolation, 2 release, 3 Xoff, 4 Xon
   * - ``[59:58]``
     - target port of this tile (on ``tx{o}_msg`` only)
   * - ``[57:53]``
     - isolation queue number of the sender
   * - ``[52:51]``
     - key length in hops (1 to 3)
   * - ``[50:33]``
     - key, hop 0 in bits ``[50:45]``, hop 1 in ``[44:39]``, hop 2 in ``[38:33]``
   * - ``[32:27]``
     - egress port of this switch through which the message came back (on
       ``tx{o}_msg`` only)
   * - ``[26:25]``
     - VC of the isolated flows (isolation and release)

Each port has ``ISO_QUEUES`` isolation queues (8 in this build, in two sets
of four). An isolation queue has a key and a VC, and holds the flows of that VC
whose route key starts with its key. A flit goes to the isolation queue of its
VC whose key is the longest prefix of its route key, and else to the standard
queue of its VC. Flits of one packet all go to the queue chosen for its head.
Since a VC has one open packet at a time, so has an isolation queue.

An isolation queue is allocated in one of three ways:

* The port's own detection: a standard queue holds more than
  ``INPUT_THRESHOLD`` flits. A queue with the one-hop key of the egress port of
  its oldest packet not yet requested from the central partition and the
  standard queue's VC is allocated, if none exists.
* The central partition's detection: the flits held in the tile toward an
  egress port exceed ``OUTPUT_THRESHOLD``, which makes that port a congestion
  root. A flit that a port receives toward it three or more cycles after the
  flit that made it a root makes the central partition notify that port,
  once for each VC, when no notification to that port is unanswered. The
  port allocates a queue with that one-hop key and the VC of that flit.
* A downstream isolation message on ``tx{o}_msg`` with key K of n hops (n = 1
  or 2), VC v and the sender's queue number q, naming port p and coming back
  through egress port e. Port p allocates the key made of e followed by K
  (n + 1 hops) with VC v, and records (e, q). A message with n of 0 or 3 is
  ignored.

When port p already holds that key and VC, the isolation message allocates
nothing and sets the queue's record to (e, q) with no Xoff. A message that
repeats the recorded (e, q) changes nothing. A record of another queue number
is therefore moved to q, and a later release or Xoff of the old number leaves
the queue alone. This is the case when the downstream has given the key a new
queue before the release of its old one has reached the tile.

A key and VC that are already allocated in the port are not allocated again.
An allocation needs a free entry in its set. The set is the first hop plus the
VC, modulo ``ISO_QUEUES``/4, so that one congested egress port reached on
several VCs spreads over the sets, while a key and its shorter prefixes of one
VC share a set. The port's own detection needs two free entries in the set,
so that the last one stays for the central partition's notifications and the
downstream messages. An allocation that finds no entry that it may take is
dropped and counted (register ``DROPPED_NOTIFY``). When a new queue is allocated, it takes over
the matching flows from the next flit selected. It sends nothing until every
flit selected before it, into the standard queue of its VC or into an
isolation queue of its VC whose key is a shorter prefix of its own, has left
the port. Packet order is
therefore kept.

The port sends on ``rx{p}_msg``:

* isolation, with its queue number, key and VC, once, when an isolation queue holds
  more than ``PROPAGATE_THRESHOLD`` flits and its key has fewer than three
  hops,
* Xoff with the queue number when such a propagated queue holds more than
  ``XOFF_LEVEL`` flits, or more than ``XOFF_LEVEL`` minus 16 while the
  upstream holds fewer than 16 credits on the queue's VC, and Xon when it
  then falls below ``XON_LEVEL``,
* release with the queue number, key and VC when a propagated queue is
  released.

Messages of one queue leave in the order isolation, Xoff and Xon pairs,
release, and the release of a queue leaves before the isolation of the next
queue that takes its number. An Xoff whose Xon falls due before it has left
may be withdrawn together with that Xon. An Xoff that has left is followed by
its Xon before the release of its queue, also when the queue is released
before its level has been seen below ``XON_LEVEL``. The order between queues
is free. At most one message leaves per cycle. No message falls due while
``rx{p}_link_up`` is low.

The VC of a message is the VC that its flows use on this switch's receive
links, so the fabric keeps a packet on one VC from hop to hop.

A downstream Xoff naming port p, egress e and queue q stops every isolation
queue of port p that recorded (e, q) from starting packets. Xon resumes them.
A downstream release naming (e, q) removes that record and its Xoff.

A reset of the downstream of output o removes every record whose egress port
is on output o, together with its Xoff, because that downstream has lost its
queues and will send no Xon or release for them. The records are removed
before any message taken on ``tx{o}_msg`` from the cycle in which
``tx{o}_ready`` falls is applied, so the downstream can isolate again as soon
as it is up. The queues that the removal frees from Xoff send their packets
once the output has credits again.

An isolation queue is released when it has held no flit, and no packet on any
VC has been open into it, for ``RELEASE_TIME`` cycles in which the upstream
held at least 16 credits on the queue's VC and sent no flit on the link.
Other cycles are not counted, because the queue's flows may then wait
upstream, for credits or behind the flows that the upstream sends first, and
a flit or an open packet in the queue starts the count again. A queue whose
link stays busy is therefore kept until the link has idle cycles. A flit that
has been selected into a queue counts as held from that cycle on.

Register port
-------------

A request is a one-cycle pulse of ``reg_req``. ``reg_write``, ``reg_addr`` and
``reg_wdata`` are taken in that cycle. The tile answers with a one-cycle pulse
of ``reg_ack``, with ``reg_rdata`` valid in that cycle (zero for a write). One
request may be outstanding, and a ``reg_req`` before the acknowledge of the
previous one is ignored. A ``reg_req`` in the cycle of ``reg_ack`` starts the
next request. ``reg_req`` is also ignored while the register port reset acts
(see "Resets") or in the cycles that the register port takes to leave reset
(three ``clk_reg`` cycles after ``rst_reg_n`` is released). A request made
while the core domain is in reset waits, and is carried out and acknowledged
after the core reset ends, against the registers' reset values.

``reg_addr[15:12]`` selects the target: 0 to 3 the port partitions, 4 the
central partition, 5 the top. ``reg_addr[7:0]`` selects the register. An
address whose bits ``[11:8]`` are not zero, or that names no register, reads
zero and ignores writes, and is acknowledged like any other. Counters are 32
bits, wrap around, and are cleared by a write of any value.

.. list-table:: Port registers (target 0 to 3)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x3
     - bit 0 enables isolation, bit 1 the port's own detection. With bit 0 low,
       no queue is allocated, notifications are answered as dropped and
       downstream isolation messages are ignored.
   * - 0x01
     - ``INPUT_THRESHOLD``
     - RW
     - 64
     - flits, 10 bits
   * - 0x02
     - ``PROPAGATE_THRESHOLD``
     - RW
     - 48
     - flits, 10 bits
   * - 0x03
     - ``XOFF_LEVEL``
     - RW
     - 80
     - flits, 10 bits
   * - 0x04
     - ``XON_LEVEL``
     - RW
     - 32
     - flits, 10 bits
   * - 0x05
     - ``RELEASE_TIME``
     - RW
     - 256
     - cycles, 16 bits
   * - 0x10
     - ``FLITS_IN``
     - counter
     - 0
     - flits accepted into queues
   * - 0x11
     - ``FLITS_OUT``
     - counter
     - 0
     - flits read out toward the central partition
   * - 0x12
     - ``DROPPED_BODY``
     - counter
     - 0
     - flits dropped at the receive stage
   * - 0x13
     - ``DROPPED_NOTIFY``
     - counter
     - 0
     - allocations dropped for want of a free entry in their set, and
       notifications answered as dropped while isolation is disabled
   * - 0x14
     - ``ALLOCATIONS``
     - counter
     - 0
     - isolation queues allocated
   * - 0x15
     - ``RELEASES``
     - counter
     - 0
     - isolation queues released
   * - 0x16
     - ``ACTIVE_QUEUES``
     - RO
     - 0
     - bit i is set while isolation queue i is allocated
   * - 0x17
     - ``OCCUPANCY``
     - RO
     - 0
     - flits held in the port
   * - 0x18
     - ``CLOSED_PACKETS``
     - counter
     - 0
     - packets closed by the port when ``rx{p}_link_up`` fell

.. list-table:: Central registers (target 4)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 enables detection at the outputs
   * - 0x01
     - ``OUTPUT_THRESHOLD``
     - RW
     - 64
     - flits, 10 bits
   * - 0x10
     - ``ROOTS``
     - RO
     - 0
     - number of egress ports that are congestion roots now (0 to 64)
   * - 0x11
     - ``NOTIFICATIONS``
     - counter
     - 0
     - notifications sent to the ports
   * - 0x12
     - ``DISCARDED_FLITS``
     - counter
     - 0
     - flits discarded at outputs whose ``tx{o}_ready`` was low
   * - 0x14 to 0x17
     - ``FLITS_OUT``
     - counter
     - 0
     - flits sent on tile output 0 to 3
   * - 0x40 to 0x7f
     - ``BACKLOG``
     - RO
     - 0
     - flits held in the tile toward egress port 0 to 63

.. list-table:: Top registers (target 5)
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``IDENTITY``
     - RO
     - 0x51430100
     - block identity and revision, in the fields below
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - no function

.. list-table:: ``IDENTITY`` fields
   :header-rows: 1

   * - Bits
     - Value
     - Set by
     - Meaning
   * - 31:24
     - 0x51
     - RTL
     - block identity, first byte
   * - 23:16
     - 0x43
     - RTL
     - block identity, second byte
   * - 15:8
     - 0x01
     - RTL
     - design revision
   * - 7:0
     - 0x00
     - metal layers
     - metal revision

The metal revision is driven by eight tie cells in the layout, and a later
revision can change it by a change of the metal layers alone, as the
specification describes under "Register port". It is 0x00 until such a
change, so ``IDENTITY`` reads 0x51430100.

Register writes and traffic can meet on one resource. A threshold written
while traffic flows takes effect within eight core cycles of the acknowledge.
A counter read returns every event up to three core cycles before the read
is taken, and an event in those last cycles may or may not be counted. A
counter cleared in the cycle of an event may or may not count that event.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are independent. Each is synchronized in the
top through two flops of its own clock. ``rst_core_n`` must be held low for at
least four ``clk_core`` cycles, so that ``rx{p}_ready`` stays low for as long as
a neighbor's output needs to see it (see "Tile outputs").

A core reset alone, also in mid-traffic, discards every flit held in the
tile, frees every isolation queue, and returns every register of targets 0 to
5 to its reset value. While it lasts, ``rx{p}_ready``, ``rx{p}_credit``,
``rx{p}_msg_valid``, ``tx{o}_valid``, ``tx{o}_link_up`` and
``tx{o}_msg_ready`` are low, no flit or message is accepted and no register
access is carried out. A register access that the core domain finished before
its reset acted is still acknowledged with its data, also while ``rst_core_n``
is low, and a write so acknowledged is then undone by the reset. An access that
the reset cuts short is not acknowledged. After the reset, the links return
their allotments as described above, the outputs wait for credits, and a
waiting or cut register request is carried out. The port accepts a flit in every cycle in which ``rx{p}_ready``
and ``rx{p}_link_up`` are high, the first one included.

A reset of a neighbor is seen on ``rx{p}_link_up`` (the upstream) and on
``tx{o}_ready`` (the downstream), with the outcomes given under "Receive link",
"Tile outputs" and "Congestion messages". Either may fall and rise in any
cycle, also in mid-packet.

A register port reset alone abandons the outstanding request. The reset
acts at the second rising edge of ``clk_reg`` after the first one that finds
``rst_reg_n`` low. Until that edge the port works as before, so ``reg_ack``
may still be given for that request, and none is given after it. The core
domain and its registers are not affected. An access that the core domain
has already taken is finished there, so a write may still take effect, and
its acknowledge is discarded.
A request taken after the reset waits until the core domain has finished or
discarded the interrupted access, and is then carried out and acknowledged
normally, in the same way as a request that waits for a core reset to end.

Scan
----

In scan shift (``scan_en`` high, both clocks at 100 MHz) every flop of the
tile is on one of the twelve chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 7 run through the port partitions (two each, in port order),
chains 8 and 9 through the central partition, chain 10 through the top's core
clock flops and chain 11 through its register clock flops. The contents of the
SRAMs are not on the chains.
