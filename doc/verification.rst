Verification
============

The tile is verified by one self-checking testbench, ``qm_tile_tb``, with the
tile as ``dut``. It was written from "Interface of the tile" and the
"Doeskin-QM specification" and not from the RTL. The reference model is the
package ``qm_reference_pkg``. It predicts what must leave the tile, keeps the
credit accounts of both sides, the message order of each isolation queue and
the reset value and read-back of every register. The bench follows the
specification with isolation queues held per VC: a queue has a key and a VC,
a set is the first hop plus the VC modulo two, and order is kept per link, VC
and route key.

Testbench
---------

Every pin is driven and sampled on the falling edge of its clock, so the bench
has no race with the tile's flops in RTL or in a netlist. Tests set
``rx{p}_link_up`` and ``tx{o}_ready`` through variables that the agents apply
on the next falling edge. ``tx{o}_msg_ready`` alone is sampled on the rising
edge, where the tile's flops take the message. The core clock takes its period
from ``+period_ns``; the register clock runs at 4 ns with an offset of its own.

* Each receive link has an upstream agent. It starts a packet on a VC only
  while it holds credits for all of the packet's flits, counts the credits it
  receives, and fails when it would hold more than the allotment of 128 per
  VC. Packets come from streams (a rate or a backlog per stream, egress ports,
  VCs, lengths and gaps between flits), or as a directed sequence of flits
  with any head and tail flags. A directed head may be marked short, and is
  then sent without credit for its whole packet. The agent acts on the tile's
  messages as an upstream switch would: it records the key and VC of each
  isolation message and holds packets of that VC that match a queue in Xoff.
* The upstream agent drives ``rx{p}_link_up`` high unless a test resets the
  upstream. While it is low the agent sends nothing, drops the rest of its
  partly sent packets, clears its credits and holds ``rx{p}_msg_ready`` low.
  In the random runs one packet in ten has a corrupt tail, and
  ``rx{p}_error`` toggles at random with every other flit and in idle cycles.
* The upstream agent takes a message in a cycle with ``rx{p}_msg_ready``
  high. In ``order`` and ``churn`` it is high in 70% and 40% of the cycles.
  A message that was offered and not taken must be offered again, unchanged,
  in the next cycle, unless the link went down.
* Each tile output has a downstream agent. It keeps a buffer per VC that is
  drained at a set period, returns its free slots as credits while
  ``tx{o}_link_up`` and ``tx{o}_ready`` are high, and fails on a flit without
  credit or on a head that starts without credit for its whole packet. When a
  test lowers ``tx{o}_ready``, the agent's buffer empties, it returns no
  credit (random credit bits in ``downstream_reset``), and from the cycle
  after ``tx{o}_ready`` rises it returns every slot again.
* The downstream agent offers each message on ``tx{o}_msg`` until the tile
  takes it and fails when one waits longer than 400 cycles.
* The scoreboard names every flit by the packet number and index in its
  payload. It checks the output (egress port bits 5:4), the VC, the flags,
  every data bit with the head's turn pointer moved on by one, whole packets
  per output, and the order of packets per link, VC and route key. A flit that
  leaves before it was received fails. ``tx{o}_error`` must be high with the
  tail of a corrupt or closed packet and low with every other flit. Random
  streams draw the second and third hop from two values each, and half of
  them draw the egress port from two ports of the output, so that a route key
  recurs often enough for the order check to matter.
* When the upstream of a link goes down, the scoreboard completes each packet
  open on that link with filler flits of data zero up to its length, and
  expects its tail with ``tx{o}_error`` high. When a downstream goes down, the
  packet in progress on that output is cut off and its remaining flits are
  counted as discarded.
* A receive model per link keeps the open-packet record of each VC and
  predicts every drop, a short head included, so ``DROPPED_BODY``,
  ``FLITS_IN`` and ``CLOSED_PACKETS`` are compared with it. ``DISCARDED_FLITS``
  is compared with the flits that the scoreboard cut off.
* A message tracker per link checks the format of every message on
  ``rx{p}_msg`` and the order isolation, Xoff and Xon pairs, release per queue.
  A release must carry the key and VC of its isolation message, and Xoff and
  Xon carry neither. Every isolation and release message must name a key and
  VC that the link has carried, because the VC of a message is the VC that its
  flows use on the receive links. When the upstream goes down, every queue of
  that link is taken as not propagated again.
* The register agent checks one-cycle acknowledges, zero read data for writes,
  and that no acknowledge comes without a request that must be served.

During a core reset the bench checks that ``rx{p}_ready``, ``rx{p}_credit``,
``rx{p}_msg_valid``, ``tx{o}_valid``, ``tx{o}_link_up`` and
``tx{o}_msg_ready`` are low from the sixth cycle after the pin falls. After
every rise of ``rx{p}_ready`` all four credit bits must be high within three
cycles and stay high for 128 cycles. Each test ends with a drain: every packet
must have left and every link must hold its whole allotment again.

The bounds of the neighbor resets are constants of the reference model:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Check
   * - ``LINK_DOWN_LIMIT``
     - 2 cycles
     - no credit and no message once ``rx{p}_link_up`` has been low this long
   * - ``OUTPUT_STOP_LIMIT``
     - 4 cycles
     - no flit once ``tx{o}_ready`` has been low this long
   * - ``MESSAGE_WAIT_LIMIT``
     - 400 cycles
     - longest wait of a downstream message for ``tx{o}_msg_ready``

The bench list of the project holds at most twelve runs, so a run may name
several tests, separated by commas (``+test=malformed,gaps``). Each test starts
from a power-up of both resets with the bench's state cleared, has its own
watchdog, and prints ``TEST name: PASS`` or ``TEST name: FAIL, n errors``. The
run prints ``BENCH PASS`` only when every test passed. ``tools/run_bench.sh``
runs the whole list four at a time and also fails a run on any assertion
error of the RTL.

Tests and runs
--------------

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Review findings
     - Figures
   * - ``workload``
     - Permutation traffic at full load, each link to one output, for every
       length from 1 to 16 and for mixed lengths, from an empty tile. Then
       egress port 5 is offered four times its drain rate on VC0 by all links,
       with cold flows at the same offered load on the same links, on VC0 and
       VC1, toward outputs 1 to 3. A second window adds cold flows on VC1
       toward egress port 9 of the victim's output. Both windows are
       measured in steady state.
     - DR-3, DR-4, DR-14
     - ``line_rate_pct``, ``victim_rate_pct``,
       ``victim_same_output_rate_pct``, ``cycles``
   * - ``no_isolation``
     - The first victim traffic with port ``CONTROL`` bit 0 low and central
       detection off: cold flows must fall below 95%, no message and no
       allocation may appear, and a downstream isolation message is ignored.
     -
     - ``no_isolation_rate_pct``
   * - ``order``
     - Single packets through an idle tile (head latency at most 13 cycles),
       then random traffic over all links, outputs and VCs, random lengths,
       gaps and interleaving, and random downstream stalls. Counters at the
       end.
     - DR-2, DR-12
     - ``latency_cycles``
   * - ``churn``
     - As ``order`` with low thresholds and a ``RELEASE_TIME`` of 32, so that
       isolation queues of every VC are allocated and released all the time
       under the scoreboard.
     - DR-6, DR-8, DR-12
     - ``latency_cycles``
   * - ``isolation``
     - Allocation by the port's own detection with the standard queue's VC,
       while packets of the same key on another VC keep leaving. Allocation by
       the central partition's notification on VC2, a second notification when
       the root is reached on VC3, exactly one isolation message per VC with
       its VC field, a release message per VC, and a new notification after
       the releases clear the root tokens. Downstream messages: key prepended,
       present for the same key and VC, a new queue for the same key on
       another VC, a three-hop key beside a two-hop key, zero and three hops
       ignored. Markers on a standard queue and on a shorter key of the same
       VC. Propagation, Xoff, Xon, no propagation of a three-hop key, release
       with its timing. ``OCCUPANCY``, ``BACKLOG``, ``ALLOCATIONS``,
       ``RELEASES`` and ``ACTIVE_QUEUES``. Release races: a packet is sent at
       21 offsets around the expiry of the timer, and a packet stays open for
       more than ``RELEASE_TIME``.
     - DR-6, DR-8, DR-12, DR-14
     -
   * - ``xon_xoff``
     - Isolation, Xoff and Xon at their exact levels, release message with the
       isolation message's key and VC. A downstream Xoff stops only the queue
       that recorded its egress port and queue number: the queue of the same
       key on another VC keeps sending, and an Xoff for the VC1 queue leaves
       the VC0 queue of that key alone. Xon and a downstream release resume a
       queue, and a route that ends at hop 7 matches a key with zero hops.
       48 messages for one port in 12 cycles are each taken, and
       ``DISCARDED_FLITS`` stays zero. A full set drops an allocation
       and counts it, the same egress port on a VC of the other set is still
       allocated, another egress port and VC of the full set is dropped, the
       central partition notifies again after the drop and serves the
       notification once the set has room. With isolation off, notifications
       are dropped and downstream messages ignored.
     - DR-5, DR-13, DR-16
     -
   * - ``registers``
     - Reset value of every register (``BACKLOG`` of every fourth egress port
       and of ports 61 to 63), unmapped addresses, read-back with the bits each
       register keeps, writes to read-only registers, counters and their
       clear, requests made while one is outstanding, requests in the register
       reset and in cycles 1 and 3 after it (ignored) and in cycle 4 (served).
     -
     -
   * - ``core_reset``
     - Core reset alone in mid-traffic, three times: a read made during the
       reset waits and reads reset values, a write made during the reset takes
       effect after it, and a request in the first register cycle after the
       release is served. Credits restart with the whole allotment, outputs
       restart at zero credits, a packet and a body flit with no open packet
       are sent in the first cycle allowed. The traffic carries corrupt tails.
     - DR-7
     -
   * - ``reg_reset``
     - Register reset alone in mid-traffic: an abandoned read is never
       acknowledged, an abandoned write may or may not complete, resets at
       every point of a read's round trip, the first request after the reset
       reads correct data, and the core's registers keep their values.
     -
     -
   * - ``malformed``
     - Body and tail flits with no open packet, heads on an open VC with their
       packets, open packets completed after them. Drop counters and credits
       returned for drops.
     - DR-7
     -
   * - ``bank_pressure``
     - Hot flows on VC0 to VC2 hold about 390 of 512 slots in port 0 (no
       output credit, queues from the port's own detection) and in port 2
       (one downstream isolation message and Xoff per VC) while cold packets
       on VC3 run at full rate.
     - DR-1, DR-2
     - ``bank_pressure_rate_pct``
   * - ``gaps``
     - Two packets interleaved flit by flit on two VCs, also with a cycle
       between flits, packets with 5 to 20 cycles between flits, and random
       gaps and interleaving on two links that share outputs with them.
     - DR-2
     -
   * - ``upstream_reset``
     - The upstream of port 0 is reset right after the fourth flit of a
       16-flit packet toward output 1, while port 1 sends to output 1: the
       packet leaves whole with 12 filler flits and an error-marked tail, and
       the packets of port 1 keep leaving while link 0 is down. With 20 VC2
       flits of port 0 held, the first run of credits after the link comes up
       must be 128, 128, 108 and 128. Packets open on three VCs of port 2 (a
       lone head among them) are closed at once, beside a corrupt tail that
       leaves marked. A head whose length exceeds the credits of its VC by one
       is dropped with its flits, and one of exactly its credits is taken. A
       propagated queue of port 1 sends its isolation message again once the
       link is up. ``CLOSED_PACKETS``, ``DROPPED_BODY`` and ``FLITS_IN``.
     - DR-17
     -
   * - ``downstream_reset``
     - ``tx_ready`` of output 1 falls with a 16-flit packet at flits 1, 4 and
       8, and once with the output idle, while all links send at full rate.
       No flit leaves once ``OUTPUT_STOP_LIMIT`` cycles have passed, the
       packet in progress is cut off, packets granted before may be discarded
       whole, credit bits sent while it is low are ignored, the other outputs keep sending
       at least 200 flits in 300 cycles, and output 1 sends again within 100
       cycles of the rise. ``DISCARDED_FLITS`` after each episode.
     -
     -
   * - ``message_storm``
     - Six queues of port 0 in Xoff. Xon for four of them arrive on all four
       outputs in the same cycle, among Xoff and Xon for records that the port
       lacks, releases of the other two and isolation messages for all ports,
       first in the first cycle of the storm and then in its sixth. Every queue
       must send its packets, and every isolation message must allocate.
     - DR-18
     -
   * - ``stall_backlog``
     - Packets at full rate from link 0 to output 1, in phases of 1, 2, 5
       and 16 flits. Output 1's credits are held until 64 packets or 256
       flits wait, whichever is fewer, then returned. After 13 cycles for
       the pipeline to fill, link 0 and output 1 must run at one flit per
       cycle over 1,000 cycles.
     - DR-19
     - ``stall_backlog_rate_pct``
   * - ``output_contention``
     - All four links send toward one output at full rate, with 128 credits
       per VC downstream, in phases of 1, 2, 5 and 16 flits and of mixed
       lengths from 1 to 16. The output must send one flit per cycle
       whichever port its next packet comes from. A last phase on each
       output has the links leave up to ten idle cycles between the flits
       of their 2- and 3-flit packets at 15% of the link rate each, so that
       packets are requested and granted before their tails are written.
       It has no rate bar and is judged by the scoreboard and the crossbar's
       assertions.
     -
     - ``output_contention_rate_pct``
   * - ``output_sharing``
     - The phases of ``output_contention`` that pass on the present RTL
       (2, 5 and 16 flits and mixed lengths, one VC each) on other outputs
       and VCs, over 600 cycles each at 99.9%, then mixed lengths on all
       four VCs on every output and the gapped phase on every output. The
       sign-off's mutants and coverage read only runs that pass, so this
       test keeps the change of port before the last tail under them while
       ``output_contention`` is a listed miss.
     -
     -
   * - ``root_tokens``
     - Each port in turn holds 25 packets of 4 flits toward a root (egress
       port 9 of the next output) on a VC of its own, twice, and then on a
       VC of the other set. Each time the central partition must notify
       once and the port allocate once, the queue must take the next
       packets and send its isolation message with the notified VC, and its
       release message must follow the drain. The second notification
       shows that the port's release cleared its root token.
     -
     -
   * - ``output_credits``
     - Sixteen downstream slots per VC on each output in turn. A first
       16-flit packet per VC takes all credits, the downstream returns
       exactly 15, and the second packet of each VC must wait 100 cycles
       for the sixteenth credit.
     -
     -
   * - ``held_messages``
     - The upstream of port 1 takes no message while an isolation message
       waits. The queue's Xoff falls due behind it and then its Xon, and later
       its Xon and then its next Xoff fall due behind the isolation message
       of a VC1 queue. Once messages are taken again, Xoff and Xon must be
       equal in number and the upstream must see the queue in the state of
       its level, and the waiting message must be kept unchanged. A
       downstream record removed by a downstream release is made anew by the
       next isolation message for the same key and VC, with no allocation:
       an Xoff of the old queue number leaves the queue alone, one of the new
       number stops it.
     -
     -
   * - ``full_port``
     - With isolation off and output 1 holding no credit, link 0 sends 128
       flits on each VC. Every credit is used, no credit comes back,
       ``OCCUPANCY`` reads 512 and ``BACKLOG`` 256 for each of the two
       egress ports. Port 0 held outputs 0, 2 and 3 before it filled, and a
       packet of link 1 toward each of them must leave within 300 cycles,
       because a full port never reports steady reads and the outputs
       change port on its tail reports. The link then refills every freed
       slot for 1,500 cycles while output 1 drains at half rate, and every
       packet must leave intact and in order.
     -
     -
   * - ``reg_inflight_reset``
     - A read of the top, of a port and of the central partition, with a
       register port reset asserted 0.3 to 21 ns after its request for 4.5 to
       9 ns, 72 phases in all, and three more with the read waiting for a core
       reset. A write in the first cycle that takes requests again must be
       acknowledged once with zero data and read back. An acknowledge before
       the reset reached the port must carry the read's data.
     - DR-20
     -
   * - ``stall_isolated``
     - Output 0 holds no credit while link 0 sends 128 one-flit VC0 packets
       toward egress port 5 with the default thresholds, so the port's own
       detection moves the later half into an isolation queue. Output 0 must
       then send all 128 at one flit per cycle, counted from its first flit
       to its last.
     - DR-22
     - ``stall_isolated_rate_pct``
   * - ``stall_one_bank``
     - With isolation off and outputs 0 to 2 held, VC1 is loaded with 128
       flits toward output 1 and released. From its first flit out, 64 VC0
       flits toward output 0 arrive every other cycle, so they land in the
       bank not being read. Link 0 then runs at full rate on VC2 and VC3
       toward output 2, and output 0 is released and must send the 64 flits at
       one flit per cycle. Phases of 1, 2, 4 and 16 flits per VC0 packet, each
       from its own power-up.
     - DR-23
     - ``stall_one_bank_rate_pct``
   * - ``walker_drain``
     - Twelve rounds with isolation off. VC1 holds 40 and VC0 16 one-flit
       packets toward outputs 1 and 0, which are then released together.
       After VC0's first flit leaves, 20 to 42 more VC0 heads follow one every
       one to three cycles, with a VC1 head after every third, so VC0's FIFO
       fills again and its walker starts while the queue is read. Each round
       ends with ``FLITS_IN`` and ``FLITS_OUT`` of port 0, and the last with
       every counter.
     - DR-21
     -
   * - ``walker_scan``
     - Four rounds with isolation off. Two-flit VC0 packets toward output 0
       and VC1 packets of 2 (or 1 to 3) flits toward output 1 are interleaved
       flit by flit on link 0 while both outputs are held for 100 to 160
       cycles, and keep coming for 300 cycles after the release.
     - DR-24
     -
   * - ``iso_refill``
     - A downstream isolation message allocates a VC0 queue in port 0. Five
       one-flit packets of its key wait for output 0, four with their
       descriptors in the FIFO and one flagged. Three more heads follow 21 to
       32 cycles after the release, one cycle later in each of 12 rounds, so
       that one round puts a head in the lookup in the cycle after the
       flagged tail is read. Counters as in ``walker_drain``.
     - DR-25
     -
   * - ``full_resume``
     - With every output held, link 0 fills port 0 with random packets on all
       four VCs and tops up each VC to exactly its credits (``OCCUPANCY`` 512)
       while links 1 to 3 send at random. The outputs are released one at a
       time, 150 cycles apart, while every link keeps sending. Two rounds, the
       second in a random order. Port 0 runs with isolation off.
     - DR-26
     -
   * - ``handover_gap``
     - Link 1 keeps packets of 1 to 4 flits waiting for output 0. Link 0
       sends one to three packets toward output 0, then the head of a
       two-flit packet toward output 1, a one-flit packet toward output 0
       0 to 3 cycles later and the two-flit packet's tail 1 to 8 cycles after
       that, in all 96 combinations.
     - DR-27
   * - ``notify_low_vc``
     - The central partition notifies port 0 of a root on VC0 and then on
       VC1. Each VC gets its own queue, whose isolation and release
       messages carry that VC.
     -
     -
   * - ``reset_backlog``
     - With output 1 holding no credit, port 0 holds six 16-flit packets on
       every VC when the core is reset. Packets of 1 to 16 flits then arrive
       on all four VCs, VC0 last, and must leave intact.
     -
     -
   * - ``open_tail``
     - Port 0 holds back the tail of each packet by 30 to 80 cycles while
       links 1 to 3 keep output 1 busy at 72% of its rate, so its packets
       are granted before they are whole. The first phase uses VC0's standard queue, the second
       the isolation queue in the third way of the second set.
     -
     -
   * - ``open_queues``
     - Four downstream messages, eight cycles apart, fill the first set of
       port 0. A packet open on VC3 in its second way and then one open on
       VC0 in its fourth way must each keep their queue past
       ``RELEASE_TIME`` (60), while the two idle queues are released.
     -
     -
   * - ``marker_vc3``
     - Four downstream messages, eight cycles apart, fill the second set of
       port 0, the last on VC3 while VC3's standard queue holds packets
       behind a stalled output. The new queue's packets must wait for
       exactly those packets and leave once they have.
     -
     -
   * - ``iso_turns``
     - Two isolation queues of port 0 toward output 2 each fill with eight
       packets while the output holds no credit. Once credits return, no
       three packets of one queue may leave in a row while the other still
       holds one.
     -
     -

The twelve runs of the bench list group the tests as follows. Each test
seeds the bench's generator from ``+seed`` at its start (1 by default). The
workload runs alone at seed 1, which is the run whose activity gives the
power figures, and at the end of seven other runs at seeds 2 to 8. A seed
does not give the same figures alone and in a shared run (seed 2 gives
91.98% alone and 88.18% after ``churn`` for the same-output figure), so
each run is a case of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Tests
   * - ``+test=workload``
     - 1
     - ``workload``
   * - ``+test=output_contention,handover_gap``
     - 1
     - ``output_contention``, ``handover_gap``
   * - ``+test=stall_backlog,stall_isolated,stall_one_bank``
     - 1
     - ``stall_backlog``, ``stall_isolated``, ``stall_one_bank``
   * - ``+test=order,walker_drain,walker_scan +seed=1``
     - 1
     - ``order``, ``walker_drain``, ``walker_scan``
     - ``stall_backlog``
   * - ``+test=order,output_sharing +seed=1``
     - 1
     - ``order``, ``output_sharing``
   * - ``+test=churn,workload +seed=2``
     - ``order``
   * - ``+test=churn,marker_vc3,workload +seed=2``
     - 2
     - ``churn``, ``marker_vc3``, ``workload``
   * - ``+test=isolation,xon_xoff,notify_low_vc,workload +seed=3``
     - 3
     - ``isolation``, ``xon_xoff``, ``notify_low_vc``, ``workload``
   * - ``+test=core_reset,reg_reset,reset_backlog,workload +seed=4``
     - 4
     - ``core_reset``, ``reg_reset``, ``reset_backlog``, ``workload``
   * - ``+test=malformed,gaps,open_tail,workload +seed=5``
     - 5
     - ``malformed``, ``gaps``, ``open_tail``, ``workload``
   * - ``+test=upstream_reset,downstream_reset,open_queues,workload +seed=6``
     - 6
     - ``upstream_reset``, ``downstream_reset``, ``open_queues``,
       ``workload``
   * - ``+test=message_storm,held_messages,iso_turns,workload +seed=7``
     - 7
     - ``message_storm``, ``held_messages``, ``iso_turns``, ``workload``
   * - ``+test=no_isolation,bank_pressure,full_port,workload +seed=8``
     - 8
     - ``no_isolation``, ``bank_pressure``, ``full_port``, ``workload``
   * - ``+test=registers,reg_inflight_reset,iso_refill,full_resume``
     - 1
     - ``registers``, ``reg_inflight_reset``, ``iso_refill``, ``full_resume``
   * - ``+test=registers,reg_inflight_reset,root_tokens,output_credits``
     - 1
     - ``registers``, ``reg_inflight_reset``, ``root_tokens``,
       ``output_credits``

DR-15 is a rule of the interface and is checked on every message of every
run. DR-9, DR-10 and DR-11 concern the clock tree, the power grid and hold
buffers. No simulation covers them, and they are left to the layout's
sign-off.

The central partition's turns of up to 64 flits have no contract at the pins
beyond throughput and fairness. They are covered by the line rate of the
workload and by the cold flows that share the victim's output.

Throughput figures
------------------

Every throughput figure is a count of flits over a window of cycles. A
window opens only once the traffic it measures is in steady state, and the
sources keep sending until it closes. A test with phases prints the lowest
phase as its figure, and each phase must meet the limit on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Phases
     - Window
     - Limit
   * - ``line_rate_pct``
     - each length from 1 to 16, then mixed lengths, each link to its own
       output
     - 160 cycles (512 for mixed lengths), 48 cycles after the sources start,
       on every link and output
     - 99.9%
   * - ``output_contention_rate_pct``
     - 1, 2, 5 and 16 flits and mixed lengths from 1 to 16, toward outputs
       0, 1, 2, 3 and 0 on VC0, VC1, VC2, VC3 and VC0
     - 2,000 cycles at the output, opened once every port holds at least 64
       flits toward it
     - 99.9% in every phase
   * - ``stall_backlog_rate_pct``
     - 1, 2, 5 and 16 flits, from one power-up
     - 1,000 cycles, 13 cycles after the credits return, on link 0 and
       output 1 (the lower of the two)
     - 100% for one flit, 99.9% for the others
   * - ``stall_isolated_rate_pct``
     - 128 one-flit packets, half of them in an isolation queue
     - output 0 from its first flit after the pause to the 128th
     - 99.9%
   * - ``stall_one_bank_rate_pct``
     - 1, 2, 4 and 16 flits, each from its own power-up
     - output 0 from its first flit after the pause to the 64th
     - 99.9% in every phase
   * - ``victim_rate_pct``
     - cold flows on outputs 1 to 3
     - 2,500 cycles, after a warm-up of 1,500 cycles and once the cold
       packets made in the warm-up have left
     - 95%
   * - ``victim_same_output_rate_pct``
     - as above, with cold flows on VC1 toward egress port 9 of output 0
     - 2,000 cycles, after a warm-up of 1,000 cycles, as above
     - 95%

In ``output_contention`` each phase uses one VC, so that the standard queue
of that VC in every port holds a backlog beyond its descriptor FIFO. The
sources keep four packets waiting, and the ports fill to their 128 credits
of that VC. Each phase ends with a drain, so every flit is still checked by
the scoreboard and the counters are read at the end.

In ``stall_backlog`` the one-flit phase is the test as it was, with one
stream on random VCs. The longer packets come from one stream per VC,
because the upstream starts a packet only with credits for all its flits,
and a single stream would stop the link whenever the VC at its head lacked
them, which would measure the bench and not the port.

The victim windows of the workload open only when every cold packet made
during the warm-up, whether still upstream or in the tile, has left. If
that takes more than 4,000 cycles the test fails. Figures above 100% came
from that backlog leaving inside the window. The cold backlog can still be
a little larger at the opening than at the close, so the figure counts at
most as many flits delivered as were offered in the window, and cannot
exceed 100%. Each run prints the flits offered and delivered and the cold
flits waiting at both ends, so the uncounted part can be seen. Without
isolation the backlog never clears, and ``no_isolation`` opens its window
right after the warm-up.

``+drain_period=N`` drains the downstream buffers of the outputs that these
tests measure at one flit every N cycles per VC instead of every cycle. It
serves only to see the rate checks fail. In ``stall_isolated`` and
``stall_one_bank`` it drains output 0, whose downstream then holds 32 slots
per VC, so the 64 and 128 flits of their backlogs need credits that only the
drain returns.

Results
-------

The results below are those of the bench on two states of the RTL. At commit
0111f29 the link-state, error and message-ready pins exist at the tile and
partition boundaries but are tied to their idle values, so every test of the
new rules must fail, and so must every random run, because their corrupt
tails leave with ``tx{o}_error`` low. Commit fd6f8a9 adds the downstream
reset, ``tx{o}_error`` at the outputs, message buffers behind
``tx{o}_msg_ready`` and the register port's flush, but not yet the receive
link's rules. The runs took 1 to 6 seconds each, four at a time.

Under the simulator used for these runs, every run also prints assertion
errors of the RTL in its first 3 ns, before the registered reset has acted:
48 at 0111f29 and 4 (``qm_iso_table``) at fd6f8a9. Every run therefore fails
by ``tools/run_bench.sh``. The sign-off build of the bench starts from zeros
and reports none.

.. list-table::
   :header-rows: 1

   * - Run
     - 0111f29
     - fd6f8a9
   * - ``workload``
     - fails: cold flows at 91.14% and 75.39%, line rate 100.00%
     - the same
   * - ``no_isolation,bank_pressure``
     - both pass: 60.51%, 99.92%
     - the same
   * - ``order`` (seed 1)
     - fails: a corrupt tail leaves with ``tx_error`` low; latency 11 cycles
     - the same, the port drops the mark
   * - ``churn`` (seed 2)
     - fails as ``order``
     - the same
   * - ``isolation,xon_xoff``
     - ``xon_xoff`` fails: register 0x12 of the central partition reads 30
       (messages dropped) after 48 messages in 12 cycles
     - both pass
   * - ``registers``
     - passes
     - passes
   * - ``core_reset,reg_reset``
     - fails as ``order``
     - the same
   * - ``malformed,gaps``
     - both pass
     - both pass
   * - ``upstream_reset,downstream_reset``
     - fails: credits on link 0 while ``rx_link_up`` is low, the open packet
       never closes and output 1 stays held; watchdog
     - the same
   * - ``message_storm``
     - fails: queues of port 0 stay in Xoff, 18 messages dropped
     - passes
   * - ``stall_backlog``
     - fails: output 1 at 78.90% after the stall, link 0 at 100.00%
     - the same
   * - ``reg_inflight_reset``
     - passes
     - passes

With the receive link's rules added to fd6f8a9 as well, every run passes
but ``workload`` and ``stall_backlog``, with the same figures, and
``downstream_reset`` discards 279 flits at output 1 over its four episodes.

``reg_inflight_reset`` passes at 0111f29: the register port raises a new
request only once the previous acknowledge level has been seen low, and the
core domain lowers it within three cycles after the request falls, well
inside the reset's own time. Its checks were seen to fail with the
register port's ``outstanding`` flag left out of the reset (no acknowledge for
the write) and with a deliberately wrong read-back value.

Each of the other new checks was seen to fail once: at 0111f29 (``tx_error``
with a corrupt tail, credits while ``rx_link_up`` is low, the closed packet,
``CLOSED_PACKETS``, the credit run after the link comes up, ``DROPPED_BODY``
for a short head, flits after ``tx_ready`` fell, the rate after a stall, the
storm's queues, a message withdrawn before it was taken in ``churn``), and on
RTL that implements the rules with a wrong expectation or a broken pin (filler
data expected as ones, 21 held flits expected instead of 20, ``tx0_msg_ready``
held low, which gives a message not taken in 400 cycles).

The checks of ``held_messages`` were seen to fail on copies of the RTL
that keep a pending Xoff when its Xon falls due, keep a pending Xon when the
next Xoff falls due, or make no record for a key already present.
``full_port`` fails on a copy that keeps a bank's reservation after the
write that fills the bank, which overwrites a held flit.

The upstream models now start a packet only with credits for all of its
flits. On the RTL of commit 1177424 the bench before this change gives the
workload's cold flows 95.50% and 79.12%, as on the frozen RTL (run 06), and
the present bench gives 91.14% and 75.39%. A cold packet on a link that holds
few credits of its VC now waits for all of them.

Against the bench written for a single VC per isolation queue, the changes of
the specification moved three results:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - Now
   * - ``workload``
     - victim 66.22%, same output 54.71%
     - victim 95.50%, same output 79.12% (frozen RTL, run 06)
   * - ``xon_xoff``
     - ``DROPPED_NOTIFY`` stayed zero for a full set
     - passes
   * - ``bank_pressure``
     - order broken in ports 0 and 2, packets left a queue in Xoff
     - passes

The port 2 part of ``bank_pressure`` had sent one isolation message and one
Xoff for the key of the hot flows, on VC0. Under the present rule that Xoff
stops only the VC0 queue, so the VC1 and VC2 packets that kept leaving were
correct. The bench now isolates and stops each of the three VCs. The order
failures of port 0 were between packets of one egress port with different
later hops, which the interface lets overtake each other.

The allocator was then changed to grant an output only to a port that is
close to idle, to hand an output over on the port's tail report, and to hold a
VC's credit flag low while the requests waiting for that VC would use up its
credits. With those changes (commit 4556ad6) the workload run passes at its
own seed: 102.03% for the cold flows and 100.39% with some of them on the
victim's output. Figures above 100% come from backlog that built up before the
measured window and drains inside it. Seeds 2 to 8, run by hand on the same
commit, gave 100.42/101.03, 93.13 (same output, a miss), 103.49/99.52,
99.75/92.89 (same output, a miss), 100.89/98.77, 101.76/95.14 and
100.07/100.68. The same-output figure therefore still misses 95% at two of
eight seeds. What is left is mostly the three idle cycles at each change of
port on an output.

Before those changes the bench gave, in the first victim window, receive links
that held no VC0 credit for most of the time, so each port held all 128 VC0
slots, and the cold VC0 flows waited for slots that the hot flows toward
egress port 5 took. The bench's debug print (``+debug=250``) shows the
credits::

    cycle 7000: state: outstanding 89; link 0 credits 0/72/128/128 ...
                link 2 credits 0/80/128/128 ...
    cycle 11000: state: outstanding 115; link 0 credits 1/0/128/128 ...
                link 2 credits 10/0/128/128 ...

Throughput runs on the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench list was run with ``tools/run_bench.sh`` on the RTL of commit
ab86448 (unchanged up to 29692df). Seven runs pass. The workload runs at
seeds 2, 6 and 8 fail, and so do ``output_contention`` and
``stall_backlog``. All five are listed misses. The runs took 5 to 14 s each
under the simulator, four at a time, and 115 s added up. The sign-off's own
build took 83 s for the list, over its 40 s guideline, which slows gate-level
simulation and mutants. It reads no figure from a failing run, so its goals
report ``stall_backlog_rate_pct`` and ``output_contention_rate_pct`` as not
measured, and its same-output minimum (97.76%) covers the passing seeds only.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``stall_backlog``, output 1
     - ``output_contention``
   * - 1 flit
     - 79.40%, fails
     - 34.20%, fails
   * - 2 flits
     - 99.90%
     - 55.20%, fails
   * - 5 flits
     - 99.60%, fails
     - 79.00%, fails
   * - 16 flits
     - 98.90%, fails
     - 95.35%, fails
   * - 1 to 16 flits
     -
     - 94.90%, fails

Link 0 runs at 100.00% in every phase of ``stall_backlog``. With 128
downstream credits per VC in place of 32 the phases give 87.30%, 99.90%,
99.70% and 98.90%, so the misses of the longer packets are not a shortage of
downstream credit. In ``output_contention`` every port still holds 113 to 128
flits toward the output at the end of each window, so the output idles with
work waiting.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - ``victim_rate_pct`` (uncounted)
     - ``victim_same_output_rate_pct``
     - Verdict
   * - ``workload``
     - 1
     - 100.00% (101.52%)
     - 98.75%
     - passes
   * - ``churn,workload``
     - 2
     - 98.50%
     - 88.18%
     - fails
   * - ``isolation,xon_xoff,workload``
     - 3
     - 100.00% (103.61%)
     - 97.76%
     - passes
   * - ``core_reset,reg_reset,workload``
     - 4
     - 100.00% (101.85%)
     - 100.00% (100.02%)
     - passes
   * - ``malformed,gaps,workload``
     - 5
     - 100.00% (102.27%)
     - 99.75%
     - passes
   * - ``upstream_reset,downstream_reset,workload``
     - 6
     - 99.96%
     - 94.35%
     - fails
   * - ``message_storm,held_messages,workload``
     - 7
     - 100.00% (102.77%)
     - 98.44%
     - passes
   * - ``no_isolation,bank_pressure,full_port,workload``
     - 8
     - 100.00% (100.96%)
     - 85.36%
     - fails

The line rate is 100.00% at every seed. At seeds 2, 6 and 8 the cold flits
waiting grow through the same-output window (1,379 to 2,043, 756 to 1,074
and 1,815 to 2,640), so the cold flows on the victim's output fall behind
their offered rate and do not only wait longer. At seed 8 the warm-up's cold
packets had not all left 4,000 cycles after the warm-up, which fails too.
The workload alone at seeds 1 to 8 gives 98.75%, 91.98%, 98.47%, 97.15%,
94.10%, 98.50%, 100.00% and 98.33% for the same-output figure, so the misses
move with the seed and the run but do not go away.

Review tests on the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests of DR-21 to DR-27 were run on the RTL of commit 6ec1cf9 with the
whole list through ``tools/run_bench.sh``. Eleven runs pass, with the same
figures as before the tests were added. The stall run fails on its two new
tests, both listed misses. The runs took 11 to 17 s each, four at a time.
The sign-off's bench check took 115 s for the list, of which the seven new
tests take about 18 s, so the list is further over its 40 s guideline than
before.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - ``stall_isolated``
     - fails at 30.33%: the 128 packets leave between cycles 479 and 900,
       about 64 at one per cycle and then one in about six cycles
   * - ``stall_one_bank``
     - fails at 64.00% (1 flit) and 65.98% (2 flits), passes at 100.00% (4
       and 16 flits); link 0 sends one flit per cycle through every window
   * - ``walker_drain``
     - passes, 12 rounds
   * - ``walker_scan``
     - passes, 4 rounds
   * - ``iso_refill``
     - passes, 12 rounds
   * - ``full_resume``
     - passes; ``OCCUPANCY`` reads 512 before the outputs resume in both rounds
   * - ``handover_gap``
     - passes, 96 cases

No design fault was found. In ``stall_isolated`` one isolation queue is
allocated, and its packets leave at the pace of the reads that refill its
descriptors, as "Link walkers" says of isolation queues. The misses of
``stall_one_bank`` agree with the same section: a walker keeps three words
ahead in one bank, which does not cover the request loop when every one or
two flits need a descriptor.

Which bank a flit takes and whether a read is skipped cannot be seen at the
pins. A copy of the RTL with the port's bank-room condition forced high
raised no assertion in ``full_resume`` (the port asserts that no read is
skipped while it holds), so the test never skipped a read, and the bank part
of the steady flag stays unexercised. Nor do the pins show that
``stall_one_bank`` put every VC0 flit in one bank.

Failures seen on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``output_contention`` rate per phase
     - ``+drain_period=8``
     - every phase fails, 13.45% to 15.55%
   * - ``output_contention`` backlog before the window
     - copy of the RTL in the build folder with ``rx3_credit`` tied low
     - every phase fails, port 3 holds 0 flits
   * - ``stall_backlog`` rate of the 2-flit phase, which passes on the
       present RTL
     - ``+drain_period=8``
     - fails, output 1 at 49.00% and link 0 at 85.10%
   * - ``victim_rate_pct`` at 95%, which passes at every seed
     - ``+drain_period=8``
     - fails at 21.59%
   * - ``victim_same_output_rate_pct`` at 95%
     - the present RTL, seeds 2, 6 and 8
     - fails, see above
   * - cold packets of the warm-up left within 4,000 cycles
     - ``+drain_period=8``, and the present RTL at seed 8
     - fails in both windows
   * - gapped phase of ``output_contention`` and ``output_sharing``
     - copy of the RTL in the build folder whose allocator hands an output
       over without the whole-packet rule (``recent_partial`` left out of
       ``drained``)
     - both fail in the gapped phase of output 0: a head of one port
       inside a packet of another, 40 scoreboard errors and the crossbar's
       ``head_after_tail`` assertion
   * - ``output_sharing`` rate per phase
     - ``+drain_period=8``
     - every phase fails, 11.17% to 21.17%
   * - ``full_port``, outputs taken from the full port
     - copy of the RTL in the build folder with output 2's count of unread
       tails starting at 512, so that the output changes port only on
       steady reads
     - fails, link 1's packets not delivered within 300 cycles
   * - ``root_tokens`` and ``output_credits``
     - mutants of the central partition and the port (see "Mutants")
     - fail as listed there

   * - ``stall_isolated`` rate
     - the present RTL, and ``+drain_period=8``
     - fails at 30.33%, and at 14.19%
   * - ``stall_one_bank`` rate per phase, whose 4 and 16-flit phases pass on
       the present RTL
     - ``+drain_period=8``
     - every phase fails, 16.71% to 23.79%
   * - ``walker_drain`` order and single delivery
     - copy of the RTL that stores a fetched word which the read takes in the
       cycle it arrives
     - fails in round 11: a VC1 packet leaves twice and later ones out of
       order, and one is never delivered
   * - ``walker_scan``
     - copy of the RTL that pushes a read's flagged descriptor even when the
       scan has passed the word
     - fails: watchdog, with the port's refill assertions
   * - ``iso_refill``
     - copy of the RTL in which a head pushes its descriptor at lookup while
       one is missing if a refill push comes in the same cycle
     - fails in round 6: a packet is never delivered, and ``FLITS_OUT`` of
       port 0 reads 7 for 8 flits in
   * - ``full_resume`` and its fill check
     - copy of the RTL that keeps a bank's reservation after the write that
       fills the bank, and the first version of the test, without the top-up
     - fails: body flits with no packet started on outputs 0 and 3, and port
       0 held 494 flits
   * - ``handover_gap``
     - copy of the RTL whose drain rule leaves out the grants of packets not
       yet whole
     - fails: wrong data where a head was due and body flits with no packet
       started on output 0, with the crossbar's assertion

The other phases of both rate tests fail on the present RTL itself.

Shared walker pools
~~~~~~~~~~~~~~~~~~~

We traced both listed misses in the simulator at commit fe559f6 and found
three causes:

- The request loop (descriptor push to the read of that packet) is longer
  than the scan's lead of six words over alternating banks, so a standard
  queue's backlog lost one cycle in eight flits once its FIFO's sixteen
  descriptors were used. In one bank the lead is three words.
- A missing descriptor that sits in a tail register was only pushed after
  the read of that word, which cost one request loop (five cycles) at the
  end of a backlog.
- An isolation queue may request only once its marker has left, so the
  change from the standard queue to the isolation queue costs one request
  loop (six cycles) whatever the walkers do.

The change gives each walker one pool of eight words for both banks, of
which one bank may hold seven, lets the scan push the successor descriptor
that a tail register holds, and cuts the FIFOs to four (standard) and two
(isolation) entries to pay for it, as "Descriptors and requests" in the
specification describes. The whole list was run with ``tools/run_bench.sh``
before (fe559f6), with the pool alone (1074a86) and with the bank limit
(3a1d43a), and the port was synthesized with ``make qm_port-synth``:

.. list-table::
   :header-rows: 1

   * - Figure
     - fe559f6
     - 1074a86
     - 3a1d43a
   * - ``stall_isolated_rate_pct``
     - 80.00
     - 95.52
     - 95.52
   * - ``stall_one_bank``, 1 / 2 / 4 / 16 flits
     - 64.00 / 65.98 / 100.00 / 100.00
     - 92.75 / 92.75 / 100.00 / 100.00
     - 100.00 at every length
   * - ``stall_backlog_rate_pct``
     - 100.00
     - 100.00
     - 100.00
   * - ``output_contention_rate_pct`` (must reach 99.9)
     - 100.00
     - 100.00
     - 99.90
   * - workload at seeds 1 to 8, line rate
     - 100.00 at every seed
     - 100.00 at every seed
     - 100.00 at every seed
   * - workload victims, seeds 1 to 8 (must reach 95)
     - 100.00 at every seed
     - 100.00 at every seed
     - 99.87 at seed 8, else 100.00
   * - workload victims on the same output (must reach 95)
     - 100.00 at every seed
     - 100.00 at every seed
     - 99.68 at seed 1, else 100.00
   * - workload ``cycles`` at seeds 1 to 8
     - 12516, 18311, 26423, 22015, 19474, 19489, 16989, 24377
     - 13189, 17930, 26474, 21649, 19139, 19476, 17279, 24596
     - 13039, 18166, 27554, 21193, 19232, 19483, 17252, 24644
   * - ``bank_pressure_rate_pct``
     - 99.92
     - 100.00
     - 100.00
   * - ``no_isolation_rate_pct`` (must stay below 95)
     - 61.41
     - 58.44
     - 58.44
   * - port area (um2)
     - 10,966
     - 10,965.9, with 3 ps of slack
     - 10,962.8, with 1 ps of slack

At 3a1d43a eleven runs pass, and the stall run fails on ``stall_isolated``
alone, so it stays a listed miss. ``output_contention`` passes on its bound
in the phase of lengths 1 to 16. The sign-off's bench check (``--only
design,bench``) gave the same figures under its own simulator, with 15 of 16
items passing and the listed run open. Gate-level simulation, coverage,
mutants and the layout were not run on this change.

The new checks were seen to fail on copies of the RTL in the build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - pool holds at most ``POOL_DEPTH`` words
     - both arrivals stored when one entry is free
     - fails in ``walker_scan``, with the scoreboard (a head inside a
       packet)
   * - at most one arrival beyond the pool
     - room counted without the bank 1 fetch in flight
     - fails in ``stall_isolated``, with a watchdog
   * - a bank leaves the other at least one pool entry
     - the RTL of 1074a86
     - fails in ``stall_one_bank``, a bank holding eight words
   * - the tail register's descriptor pushed once (the port's refill
       assertion)
     - refill flag not cleared after the scan pushes it
     - fails in ``walker_drain`` and ``stall_backlog``, with the port's
       refill and missing-count assertions and the scoreboard

Coverage
--------

Coverage of each partition is measured by the sign-off over the runs of its
own bench list, built with line coverage in Verilator. The partitions' lists
held the ``workload`` run alone until now, and now hold every run of the top's
list. A failing run stops the measurement, so while the throughput runs stay
listed misses the sign-off gives no coverage figure. The figures below were
measured by the sign-off's coverage check alone (``--only coverage``) with the
list of commit c79d5db, which left ``stall_backlog`` out. Its one-flit traffic
reaches nothing that the other runs leave out. The eleven runs take 24 s
together on an idle machine, and 31 s with other work running beside them.

.. list-table::
   :header-rows: 1

   * - Partition
     - Workload run alone
     - All runs but ``stall_backlog`` (c79d5db)
   * - ``qm_port``, lines
     - 91.0% (1,011 of 1,111)
     - 99.8% (1,109 of 1,111)
   * - ``qm_port``, branches
     - 81.8% (296 of 362)
     - 98.9% (358 of 362)
   * - ``qm_central``, lines
     - 94.3% (529 of 561)
     - 100% (561 of 561)
   * - ``qm_central``, branches
     - 88.6% (140 of 158)
     - 100% (158 of 158)

``held_messages`` and ``full_port`` add the port's withdrawal of a pending
Xoff or Xon, the renewal of a downstream record and the write of a full
bank's reservation. Four branches of the port are not reached:

* The release timer of an isolation queue stops at its all-ones value. It
  gets there only with ``RELEASE_TIME`` at 65,535 and a queue idle that
  long, which would add about 65,000 cycles to a run.
* A counter carries into its upper half after 65,535 events. No run counts
  that many events in one counter.
* Fillers for an open packet whose remaining count is already zero. That
  happens only when a head's length field is smaller than its packet,
  whose outcome the interface leaves undefined.
* A write that takes the bank being read while the other bank is full. The
  bank choice cannot be seen at the pins, and ``full_port`` keeps the port
  full without meeting it.

Mutants
-------

The sign-off draws 30 mutants over all modules of a partition and 20 more in
its control logic, and at least 26 and 14 of them must make a run fail or
hang. It draws only when every run of the list passes with no mutant on, so
while ``output_contention`` and ``stall_backlog`` are listed misses the
check stays open. We ran it with those two runs taken out of the three
bench lists in a working copy (never committed), with
``signoff run signoff/NAME.toml --only mutants``. The central partition was
run first, because its RTL is settled, and then the port.
The sign-off's mutants check on ``qm_port`` draws 30 mutants over all modules
of the partition and 20 more in its control logic, and counts a mutant as
caught when a run of the bench list fails or hangs. The bars are 26 of 30
and 14 of 20. Run r08 on commit 670dc64 caught 22 of 30 and 17 of 20. Only
``dut.u_port0`` carries the mutant, so every test below works on port 0.

Several survivors sit in one way of the isolation table. A set is the first
hop plus the VC modulo two. The specification leaves open which free way an
allocation takes, and the RTL takes the lowest, so these tests send their
downstream messages one at a time to place each queue in a known way. Their
checks hold whichever way is taken.

.. list-table::
   :header-rows: 1

   * - Partition
     - Draw
     - Before (b02edee)
     - After
   * - ``qm_central``
     - all modules
     - 20 of 30
     - 25 of 30 (b24030f)
   * - ``qm_central``
     - control
     - 15 of 20
     - 18 of 20 (b24030f)
   * - ``qm_port``
     - all modules
     - 20 of 30
     - 24 of 30 (69e8eeb)
   * - ``qm_port``
     - control
     - 17 of 20
     - 17 of 20 (69e8eeb)

The after column gives the commit of the bench that the draw used, with
the same two runs taken out. The draw repeats itself, because each mutant
follows from the text of its own expression, so the same mutants were met
again. Both partitions stay below the 26 of 30 of the whole draw. What
survives is listed below with the reason, and it is mostly logic whose
effect the pins cannot show in a short run.

The new tests lengthen the ten runs that the sign-off used from 80 s to
114 s in its own build of the bench, on a machine that was busier during
the second draw: the seven runs that did not change took 27% longer there.
At equal load the new tests add about 10 s, most of it in
``output_sharing``. Under the team's simulator (see "Tools"), one run at a
time, the twelve runs of the list take 55 s together.

The tile's own draw (``signoff/qm_tile.toml``) was run only after the
change, at 594ce38 with the same two runs taken out. It caught 23 of 30 over
all modules and 13 of 20 in control logic, below both bars. Its survivors,
mostly in the isolation tables' message state (``pend_xon``, ``xoff_sent``,
``peer_valid``, ``down_queue``), the link stations and lost resets, are not
yet analysed.

Survivors of the first draw of the central partition:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it breaks
     - Answer
   * - 3, ``qm_detector``: bit 5 of port 2's captured release token
       inverted
     - a release of port 2 clears the token of another egress port, so the
       root is never notified to port 2 again
     - ``root_tokens``: the second notification of port 2 is missing
   * - 19, ``qm_detector``: port 2's notification candidate stuck at 0
     - port 2 is never notified
     - ``root_tokens``: no notification for port 2. In the draw after the
       change the seed-8 workload run failed first, with the same-output
       victim figure at 92.11%.
   * - 9, ``qm_allocator``: the partial flag of one port and output stuck
       at 0
     - the change of port before the last tail for a packet not yet whole
     - gapped phase of ``output_sharing``
   * - 18, ``qm_allocator``: port 3 never counted as drained
     - three idle cycles at every change of port after port 3
     - rate phases of ``output_sharing`` (84.50% for 2 flits)
   * - 27, ``qm_request_fifo``: a request pushed in the cycle of a pop
       is lost in one FIFO
     - a granted request carries the length and VC of an older one
     - ``output_sharing``: packets out of shape and a drain that never ends
   * - 97 (control), ``qm_allocator``: VC0 count of one output reset to 1
     - one extra credit after reset and after each downstream reset
     - ``output_credits``: a 16-flit head leaves with 15 credits
   * - 106 (control), ``qm_request_fifo``: every stored entry overwritten
       by a push with a pop
     - requests of port 3 toward output 3 lose their VC and length
     - mixed-VC phases of ``output_sharing``
   * - 8 and 16, ``qm_allocator``: a turn that never closes on one output
     - a holder that ran out of requests keeps its turn if a new request
       comes before the change of port. Turns still end at 64 flits and
       the shares stay fair, so only the order of ports changes.
     - none at the pins. A check of the round-robin order would need the
       requests, which the pins do not show.
   * - 20, ``qm_allocator``: output 1's VC0 credit flag low in the cycle
       after a grant
     - a grant a cycle later when the count's low four bits do not cover
       the next packet. The port's read-ahead of up to five flits hides the
       lost cycle. A sweep of 1-flit line rate over every count modulo 16
       (tried and not kept) sent a flit in every cycle.
     - none found
   * - 6, ``qm_clock_gate``: port 2's crossbar input gate always open
     - nothing at the pins, because every output register takes only valid
       selected flits. The proof did not finish within its time.
     - none, equivalent at the pins
   * - 23, ``qm_central_registers``: bit 26 of the counter read data stuck
       at 0
     - counts from 2^26 events upward
     - none in a short run
   * - 101 (control), ``qm_request_fifo``: the last-entry flag of the top
       slot inverted for port 3 and output 2
     - only a push and a pop in one cycle with all six entries filled,
       which no run reached
     - none found
   * - 105 (control), ``qm_allocator``: bit 9 of output 2's count of unread
       tails inverted
     - the count may stay above zero, so the output changes port only on
       steady reads. The check added to ``full_port`` catches a copy whose
       count stays above zero, but not this mutant.
     - none found

Survivors of the first draw of the port (port 0 of the tile bench):

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it breaks
     - Answer
   * - 1, ``qm_port_request``: queue 0's whole flag stuck at 1
     - requests of VC0's standard queue always marked whole
     - gapped phase of ``output_sharing``
   * - 18, ``qm_port_request``: the reset of the written-packet counts
       inverted
     - whole flags and steady reads wrong from reset on
     - rate phases of ``output_sharing`` (59.17% for 2 flits)
   * - 31, ``qm_port_request``: the whole flag read from the count of
       another queue
     - standard queues never whole, isolation queues whole too early
     - rate phases of ``output_sharing`` (99.50% for 2 flits)
   * - 15, ``qm_iso_table``: bit 1 of a notification's VC stuck at 1
     - a notification for VC0 or VC1 allocates a queue on VC2 or VC3
     - ``root_tokens``: no isolation message on VC0 for port 0
   * - 12, ``qm_port_request``: queue 10 counted as having every granted
       packet written
     - steady reads claimed while that isolation queue waits for a flit,
       which needs queue 10 to hold a gapped packet under contention
     - none found
   * - 23, ``qm_port_request``: bit 0 of an output's isolation pointer
       stuck at 0
     - round-robin among isolation queues can repeat the odd queue, but the
       receive link's credits, shared by the queues of one VC, even out the
       shares. Two queues on one output split 152 and 151 flits with and
       without the mutant (tried and not kept).
     - none found
   * - 26, ``qm_iso_table``: one bit of an isolation queue's count
       inverted where the standard marker takes its VC's count
     - nothing, because the VC index reaches only the standard queues 0
       to 3
     - none, equivalent
   * - 13 and 21, ``qm_queue_store`` and ``qm_port_request``: a reset write
       of ``next_desc`` or ``request_output`` to the wrong place or value
     - nothing, because both are written before they are read
     - none, equivalent
   * - 4, ``qm_port_registers``: bit 21 of ``DROPPED_BODY`` read as 0
     - counts from 2^21 dropped flits upward
     - none in a short run
   * - 93 (control), ``qm_queue_store``: ``sub_empty`` without reset
     - a core reset in mid-traffic leaves sub-queues marked not empty
     - none found. The core resets of ``core_reset`` do not catch it.
   * - 104 and 108 (control), ``qm_iso_table``: an open packet into a
       queue not counted as occupying it
     - a queue may be released while a packet into it is open, on the
       queue and VC of the mutant only
     - none found. ``isolation`` tests this race on one queue and VC
       only.
   * - Mutant
     - Change
     - What it breaks
     - Answer
   * - all 1
     - ``u_request.whole[0]`` stuck at 1
     - A VC0 packet granted before its tail is written counts as whole, so
       the output is handed over while the tail is still on the link.
     - ``open_tail``, first phase
   * - all 4
     - bit 21 of ``DROPPED_BODY`` stuck at 0
     - The counter reads wrong only after 2,097,152 dropped body flits.
     - None. At one drop per cycle that is over 2 ms of core time, far
       beyond the 40 s that the whole list may take.
   * - all 13
     - ``u_request.granted_complete[10]`` stuck at 1
     - The port reports steady reads while a packet of queue 10 (third way
       of the second set) waits for its tail, so the output can be handed
       over before that tail passes.
     - ``open_tail``, second phase
   * - all 15
     - reset write of ``u_store.next_desc[7]`` goes to entry 3
     - Entry 7 keeps its descriptor through a core reset. That descriptor is
       only written to the link RAM beside a cleared valid bit, and a walker
       takes a descriptor only from a word whose valid and missing bits are
       set, so nothing at the pins changes.
     - None, equivalent
   * - all 19
     - ``u_table.notify_vc_q[1]`` stuck at 1
     - A notification on VC0 or VC1 allocates a queue on VC2 or VC3.
     - ``notify_low_vc``
   * - all 25
     - reset value of ``u_request.request_output[7]`` is 2
     - Nothing. The value is compared only while the queue has requests
       outstanding, and the first request writes it.
     - None, equivalent
   * - all 28
     - bit 0 of ``iso_pointer`` of output 2 stuck at 0
     - After a grant to an odd way the pointer falls back one way, so that
       queue is granted again until it empties.
     - ``iso_turns``, which catches it under ``tools/run_bench.sh`` but not
       under Verilator in the sign-off (still a survivor)
   * - all 31
     - bit 4 of VC3's ``selected`` count inverted where the queue in the
       last way of the second set loads its standard marker
     - The marker is off by 16, so a VC3 queue allocated there while VC3's
       standard queue holds packets waits for 16 packets that never come.
     - ``marker_vc3``
   * - control 93
     - lost reset of ``u_store.sub_empty``
     - A queue that held flits at a core reset links its first new flit
       behind a stale tail instead of starting a new list.
     - ``reset_backlog``
   * - control 106
     - open packet on VC0 ignored for entry 3 in ``u_table.occupied``
     - The queue in the fourth way of the first set is released while a
       packet into it is open.
     - ``open_queues``
   * - control 110
     - open packet on VC3 ignored for entry 1 in ``u_table.occupied``
     - The queue in the second way of the first set is released while a
       packet into it is open.
     - ``open_queues``

The sign-off's mutants check was run again (``--only mutants``, 784 s) on
commit 9bf1d95, with the tests above in the list and the RTL unchanged since
670dc64. The same mutants were drawn. Every run passed with no mutant on, in 33.2 s
of simulation together (32.9 s for r08).

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - r08, commit 670dc64
     - Commit 9bf1d95
   * - all modules
     - 26 of 30
     - 22 of 30
     - 26 of 30
   * - control logic
     - 14 of 20
     - 17 of 20
     - 20 of 20

The survivors left are 4, 15 and 25, which no test can catch, and 28. Each
new check was also seen to fail under ``tools/run_bench.sh`` on a copy of the
RTL with its survivor written in by hand, and to pass on the RTL as it is.
For example, ``reset_backlog`` reports a body flit with no packet started on
output 1, and ``iso_turns`` reports four packets of one queue in a row. Under
Verilator the departures of ``iso_turns`` come in another order, and with
survivor 28 no three packets of one queue leave in a row, so it stays open. A
check on each queue's share of the first departures would be the next step.
The twelve runs pass under ``tools/run_bench.sh`` on commit 9bf1d95.

Limits of the bench
-------------------

* ``ROOTS`` is checked for its reset value and for zero with no flit held
  only, because its format for 64 egress ports is not given.
* Which isolation queue number an allocation takes is not predicted. The
  bench checks that messages and ``ACTIVE_QUEUES`` agree on it.
* Message timing is checked within bounds: release not before
  ``RELEASE_TIME`` cycles after the last flit arrived and at most 24 cycles
  later than that after it left, Xon only after at least 12 of 21 flits have
  left.
* The VC of an isolation or release message is checked against the VCs that
  carried its key on that link, and exactly only in directed tests.
* A release of one VC's queue while the queue of another VC of the same root
  lives is not checked for the token of the living queue (DR-14, last case).
* Random traffic gives order checks per route key only where keys recur. The
  directed runs put several packets on each key they use.
* An acknowledge is accepted in the two register cycles in which a register
  reset passes its synchronizer.
* Register port resets in ``reg_inflight_reset`` last at least 4.5 ns, longer
  than one register clock cycle, because the top takes the reset through two
  flops of ``clk_reg`` and a shorter pulse may be missed.
* ``rx{p}_link_up`` and ``tx{o}_ready`` fall only in the directed tests, not
  in the random runs. A link that goes down while the port is dropping the
  flits of a dropped head is not tested, because the interface does not say
  whether the drop ends there.
* The credits that the port returns after ``rx{p}_link_up`` rises are checked
  exactly only in ``upstream_reset``, where no slot is freed at that time.
  Elsewhere the drain checks that every link holds its whole allotment again.
* Which packets an output had granted when ``tx{o}_ready`` fell cannot be
  seen at the pins. A packet toward it that had not started is taken as
  discarded whole once a later packet of its flow leaves or the tile has
  drained, so a packet lost at another time toward that output would be taken
  as discarded too. ``DISCARDED_FLITS`` is checked exactly at the end of the
  test, and between the sure and the possible count after each episode.
* Random ``rx{p}_msg_ready`` runs only in ``order`` and ``churn``, because
  the directed tests check message timing within bounds. ``held_messages``
  holds it low for whole phases.
* Whether a pending Xoff and Xon, or Xon and Xoff, are withdrawn or both
  sent is left open by the interface, so ``held_messages`` checks only that
  they balance and that the upstream ends in the queue's state.
* A threshold written while traffic flows, a counter cleared in the cycle of
  an event and a length field that does not match its packet are not tested.
* The bank-pressure rate is a figure only, because no rate is specified for
  that case. The turn length of the central partition is not measured.
* ``output_contention`` loads one VC per phase and does not mix VCs on the
  contended output. Mixed VCs under contention are run only in
  ``output_sharing``.
* The order in which ports take an output is checked only through the
  rates of the contention tests, not per turn, because the turn length and
  the round-robin state cannot be seen at the pins.
* The victim windows wait for the warm-up's cold packets to leave, which is
  not the same as a cold backlog at its steady level. In six of the eight
  runs the first window ends with fewer cold flits waiting than it began
  with, and the figure leaves 0.96 to 3.61 points uncounted.
* Scan is not exercised.
