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
  receives, and fails when it would hold more than the allotment of 112 per
  VC. Packets come from streams (a rate or a backlog per stream, egress ports,
  VCs, lengths and gaps between flits), or as a directed sequence of flits
  with any head and tail flags. A directed head may be marked short, and is
  then sent without credit for its whole packet, and a directed flit may be
  sent with no credit at all. The agent acts on the tile's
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
cycles and stay high for 112 cycles. Each test ends with a drain: every packet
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
     - Hot flows on VC0 to VC2 hold about 340 of 448 credited slots in
       port 0 (no output credit, queues from the port's own detection) and
       in port 2 (one downstream isolation message and Xoff per VC) while
       cold packets on VC3 run at full rate.
     - DR-1, DR-2
     - ``bank_pressure_rate_pct``
   * - ``gaps``
     - Two packets interleaved flit by flit on two VCs, also with a cycle
       between flits, packets with 5 to 20 cycles between flits, and random
       gaps and interleaving on two links that share outputs with them.
     - DR-2
     -
   * - ``gapped_contention``
     - Changes of port after packets that were not whole when they were
       granted. All four links send packets of 8 to 16 flits toward output
       2 on VC0 at 0.2 flits per cycle each, links 0 and 2 with an idle
       cycle after every flit and links 1 and 3 with runs of 1 to 3 flits
       and as many idle cycles. A second phase uses two VCs per link, with
       half of the second VC's packets toward output 3 and other run
       patterns per link and VC. About 3,000 cycles per phase. The
       scoreboard and the crossbar's assertions must stay clean, every
       packet must reach its output whole and in order, and output 2 must
       change port at least once right after a packet whose head left
       before its tail had arrived (42 to 86 times per phase at seeds 1 to
       4). It judges no rate. A copy of the RTL whose per-queue counts of
       whole packets reset to all ones fails it at cycle 219, also with the
       port's own count assertions removed.
     -
     -
   * - ``upstream_reset``
     - The upstream of port 0 is reset right after the fourth flit of a
       16-flit packet toward output 1, while port 1 sends to output 1: the
       packet leaves whole with 12 filler flits and an error-marked tail, and
       the packets of port 1 keep leaving while link 0 is down. With 20 VC2
       flits of port 0 held, the first run of credits after the link comes up
       must be 112, 112, 92 and 112. Packets open on three VCs of port 2 (a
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
       flits wait, whichever is fewer, then returned. From the first flit
       that leaves after the pause, link 0 and output 1 must run at one
       flit per cycle over 1,000 cycles.
     - DR-19
     - ``stall_backlog_rate_pct``
   * - ``output_contention``
     - All four links send toward one output at full rate, with 128 credits
       per VC downstream, in phases of 1, 2, 5 and 16 flits and of mixed
       lengths from 1 to 16. The output must meet the contention rate of
       the interface note whichever port its next packet comes from. A
       last phase on each output has the links leave up to ten idle
       cycles between the flits of their 2- and 3-flit packets at 15% of
       the link rate each, so that packets are requested and granted
       before their tails are written. It has no rate bar and is judged
       by the scoreboard and the crossbar's assertions.
     -
     - ``output_contention_rate_pct``
   * - ``output_sharing``
     - The 2-, 16- and 5-flit phases of ``output_contention`` on outputs
       3, 2 and 1 (VC0, VC1 and VC2) and mixed lengths on output 0 (VC3),
       over 600 cycles each at 99.9%, then mixed lengths on all four VCs on
       every output and the gapped phase on every output. Every output, VC
       and port takes a turn, and every request FIFO holds requests of
       different VCs and lengths.
     -
     -
   * - ``root_tokens``
     - Each port in turn holds 25 packets of 4 flits toward a root (egress
       port 1 of the next output for ports 0 and 2, egress port 9 for ports
       1 and 3, so that bit 3 of the token takes both values) on a VC of its
       own, twice, and then on a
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
     - With isolation off and output 1 holding no credit, link 0 sends the
       allotment of 112 flits on each VC. Every credit is used, no credit
       comes back, ``OCCUPANCY`` reads 448 (every credited slot) and
       ``BACKLOG`` 224 for each of the two egress ports. Port 0 held
       outputs 0, 2 and 3 before it filled, and a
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
     - Output 0 holds no credit while link 0 sends 112 one-flit VC0 packets
       toward egress port 5 with the default thresholds, so the port's own
       detection moves the later half into an isolation queue. Output 0 must
       then send all 112 at one flit per cycle, counted from its first flit
       to its last. It failed at release 1.0 (95.52%) and passes since
       c409382.
     - DR-22
     - ``stall_isolated_rate_pct``
   * - ``stall_one_bank``
     - With isolation off and outputs 0 to 2 held, VC1 is loaded with the
       allotment of 112 flits toward output 1 and released. From its first
       flit out, 56 VC0 flits toward output 0 (48 of 16-flit packets) arrive
       every other cycle, so they all land in the bank not being read before
       the VC1 read ends. Link 0 then runs at full rate on VC2 and VC3
       toward output 2, and output 0 is released and must send the VC0 flits at
       one flit per cycle. Phases of 1, 2, 4 and 16 flits per VC0 packet, each
       from its own power-up. The bench list also runs it with backlogs of
       64 and 112 VC0 flits (``+one_bank_flits``), whose later part lies in
       the bank that takes the link's writes. Each phase is judged at 99.9%
       from the first flit that leaves after the pause, the rule of the
       interface note ("Latency and throughput", after a stall). On the
       RTL of a2535f6 the 64-flit run fails at 92.75% (1, 2 and 4 flits,
       100.00% at 16) and the 112-flit run at 57.73% (94.12%, 57.73%,
       64.37% and 97.39% at 1, 2, 4 and 16 flits), in the seed 2 and seed
       4 runs of the list.
     - DR-23
     - ``stall_one_bank_rate_pct``
   * - ``stall_write_bank``
     - The rule of the interface note ("Latency and throughput", after a
       stall) that a backlog left by a pause of an output's credits leaves
       at one flit per cycle from its first flit, with the requirements'
       one flit per cycle per port and per output. Registers keep their
       reset values. Outputs 0 to 2 lose their credits in a downstream
       reset (``tx{o}_ready`` low for 10 cycles) and get none back. Link 0
       loads 112 one-flit VC1 packets toward output 1, which then gets its
       credits, and from that cycle link 0 sends one-flit VC0 packets
       toward output 0 every other cycle. Once they are in, link 0 runs at
       full rate on VC2 and VC3 toward output 2, and eight cycles later
       output 0 gets its credits. Output 0 must send the VC0 backlog at
       99.9% of one flit per cycle from its first flit to its last. Rounds
       of 56, 64, 80 and 112 VC0 flits, each from its own power-up. On the
       RTL of a2535f6 it fails in every round, at 91.80%, 92.75%, 88.89%
       and 91.80% (seed 1, alone and in the stall run).
     -
     - ``stall_write_bank_rate_pct``
   * - ``stall_two_runs``
     - The rule of the interface note ("Latency and throughput", after a
       stall) for a backlog that lies as a run in one bank followed by a
       run in the other. ``INPUT_THRESHOLD`` of every port and
       ``OUTPUT_THRESHOLD`` are written to 1023, so that only standard
       queues are used, and outputs 0 to 3 lose their credits in a
       downstream reset and get none back. Link 0 loads 112 one-flit VC1
       packets toward output 1, which then gets its credits. From its first
       flit out, link 0 sends one-flit packets every other cycle,
       alternately on VC0 toward output 0 and on VC3 toward output 3, 8 to
       26 of each (drawn per round), so that all of them meet the same read
       bank. Once VC1 has left, output 3 gets its credits, and link 0 sends
       as many one-flit VC0 packets at full rate as output 3 has VC3
       packets to read. The first of them goes seven cycles before output
       3's first flit is due, which is as many cycles after its credits as
       output 1's first flit was, so that the run meets the VC3 reads.
       Link 0 then runs at full rate on VC2 and VC3 toward held output 2,
       output 3 is reset again, and eight cycles later output 0 gets its
       credits. Output 0 must send the VC0 backlog at 99.9% of one flit per
       cycle from its first flit to its last. Four rounds, each from its
       own power-up. On the RTL of 4816052 it fails in every round, at
       81.82% to 88.24% in the stall run (seed 1) and at 74.36% to 93.94%
       alone at seeds 1 to 8, and on the RTL of 47d7222 it passes.
     -
     - ``stall_two_runs_rate_pct``
   * - ``stall_three_runs``
     - The same rule for a backlog laid out as runs in the two banks in
       turn. The set-up is that of ``stall_two_runs``, with 42 to 51
       one-flit packets sent every other cycle beside the VC1 read, VC0 ones
       toward output 0 and VC3 ones toward output 3. Outputs 3 and 2 then
       take turns: each gets its credits back and reads its packets from
       the bank that the turn before wrote, while link 0 sends at full rate
       VC0 packets and the next turn's packets, which land in the other
       bank. In the last turn link 0 sends VC0 alone, 3 to 6 packets beside
       the last reads and 0 to 3 after them. Rounds 0 to 15 take three turns
       (VC0 one packet in three, sent until eight flits before the read's
       end), so that VC0 lies as a run in one bank, a run in the other and a
       run in the first again. Rounds 16 to 31 take four or five turns (VC0
       one in five, four flits short). Link 0 then runs at full rate on VC2
       and VC3 toward held output 2, and eight cycles later output 0 gets
       its credits and must send the VC0 backlog at 99.9% of one flit per
       cycle from its first flit to its last. Each round from its own
       power-up; ``+three_runs_rounds`` sets the number of rounds. On the
       RTL of c724cdc rounds 6 and 22 fail at every seed from 1 to 8
       (96.00% to 96.97%, runs such as 15, 7 and 4 words then 1 and 1), and
       some five-turn rounds at some seeds.
     -
     - ``stall_three_runs_rate_pct``
   * - ``stall_short_runs``
     - The same rule for a backlog in four to six short runs. The set-up is
       that of ``stall_three_runs``, with one to four VC0 packets at drawn
       places among the 42 to 51 sent beside the VC1 read and among those of
       each turn, which sends from the reader's first flit until eight flits
       before its last. The VC0 backlog thus lies in runs of one to four
       words, the banks in turn. Rounds take four, five and six runs in turn,
       and every sixth round, from round 0, lays single words before the last
       run. Link 0 runs at full rate on VC2 and VC3 toward held output 2
       right behind the last turn, and eight cycles after the last reader's
       reset output 0 gets its credits. It must send the VC0 backlog at 99.9%
       of one flit per cycle from its first flit to its last. Each round from
       its own power-up; ``+short_runs_rounds`` sets the number of rounds (24
       by default). A probe in a copy of the bench saw the VC0 words take the
       banks in the runs that each round prints. On the RTL of cff027d it
       fails at seeds 1 to 8 alone and in the stall run (seed 1), in three or
       four rounds of runs 1, 1, 1 and 2 to 4 words (50.00% to 58.33%). On
       the RTL of f2b3f57 it passes in the stall run and alone at seeds 1 to
       8 (100.00%).
     -
     - ``stall_short_runs_rate_pct``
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
       one-flit packets of its key wait for output 0, more than the queue's
       FIFO holds, so the last of them are flagged. Three more heads follow
       21 to 32 cycles after the release, one cycle later in each of 12
       rounds, so that the heads meet the reads of the flagged tails at a
       different cycle in each round. Counters as in ``walker_drain``.
     - DR-25
     -
   * - ``full_resume``
     - With every output held, link 0 fills port 0 with random packets on all
       four VCs and tops up each VC to exactly its credits (``OCCUPANCY`` 448)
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
     -
   * - ``paused_handover``
     - The change of port on the holder's tail report ("Allocator and
       crossbar"). Link 0 sends the head of a two-flit VC0 packet toward
       output 2, the head of a two-flit VC2 packet toward output 1 and, 30
       cycles later, the head of a two-flit VC3 packet toward output 2. Once
       the first head has left, link 1 sends three one-flit packets toward
       output 2. The VC0 tail follows 40, 60 or 90 cycles after the VC3 head
       and the VC2 tail 150 cycles after that, so port 0's reads pause and
       its whole flag for output 2 stays low. Port 1's first head must leave
       output 2 at most four cycles after port 0's last tail: the grant comes
       with the tail report, the tail reaches the crossbar input a cycle
       later and the new head five cycles after the grant. Three rounds,
       each from its own power-up, so that the VC0 packet is output 2's
       first grant.
     -
     - ``paused_handover_cycles``
   * - ``spaced_grants``
     - The drain rule of the holder ("Allocator and crossbar"). Output 0
       holds no VC0 credit while links 2 and 3 each send a one-flit VC0
       packet toward it. Its credits come back, and 6 to 21 cycles later
       links 2 and 3 each send a four-flit VC1 packet, toward outputs 3 and
       1. In one of the 16 rounds both ports are busy when the credits
       reach the allocator, and port 2 takes output 0 three cycles after
       its four-flit grant. Output 0 may change to port 3 only once port
       2's five granted flits are certain to pass, and the scoreboard
       judges every packet. Each round starts from its own power-up.
     -
     -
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
   * - ``reset_counts``
     - With output 1 holding no credit from the power-up and central
       detection off, every port receives five 16-flit packets on each VC
       toward it, and the core is reset while they still arrive. After the
       reset, with ``INPUT_THRESHOLD`` at 16, three 4-flit packets per VC
       must leave ``ALLOCATIONS`` at 0 in every port, and two more on VC0
       must raise it to 1.
     -
     -
   * - ``reset_drops``
     - Every link sends body flits of no open packet, each port on its own
       VC, in nearly every cycle (at least 95 in the 100 cycles before the
       reset, checked), so every port drops flits up to the cycle in which
       the core reset reaches it. After the reset ``DROPPED_BODY`` must read
       0 in every port, and three more such flits per port must raise it to
       3.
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
   * - ``marker_other_output``
     - VC0's standard queue of port 0 passes ``INPUT_THRESHOLD`` with 64
       one-flit packets for egress port 5 and then one for egress port 19,
       whose output holds no credit. Once output 0 has drained the standard
       queue, the isolation queue of port 5 must wait for the request of the
       packet for port 19, and leave after it.
     -
     -
   * - ``gapped_turns``
     - Packets of 2 to 6 flits with 3 to 8 idle cycles after every flit,
       from all four links at once, three rounds of one packet per key over
       eight keys (96 packets per phase) toward outputs shared between the
       ports. The first phase goes through the standard queues, the second
       through isolation queues that downstream messages allocate on every
       port (``ALLOCATIONS`` 8 and ``ACTIVE_QUEUES`` 0xff checked). The
       scoreboard and the crossbar's assertions judge it. It fails on the
       RTL of 749c812, whose whole flags counted a tail written in the
       same cycle (alone at seeds 1 to 3 and 6 to 8, and in the seed 6 run).
     -
     -
   * - ``queue_turns``
     - Order within a queue whose packets turn between outputs, and the
       per-output whole flags of isolation queues. On every port and VC,
       the other three links first send 16-flit packets toward one output,
       and 24 cycles later the port under test sends pairs of 1- to 4-flit
       packets toward that busy output and toward an idle one (outputs o and
       o XOR 2, then XOR 1, then XOR 3). The scoreboard must see every
       packet whole, on its output and in order. A second phase allocates
       all eight isolation queues of every port from downstream messages
       (ports 2 and 3 in another order, so that every queue number serves
       output 2 or 3 somewhere) and sends 2- to 3-flit packets with 8 to 20
       idle cycles between flits from all four ports at once. Copies of the
       RTL whose request output is stored with bit 1 inverted, for every
       queue or for queue 0, 1, 2, 3, 4 or 9 alone, fail it at seed 1.
     -
     -
   * - ``iso_turns``
     - Two isolation queues of port 0 toward output 2 each fill with eight
       packets while the output holds no credit. Once credits return, no
       three packets of one queue may leave in a row while the other still
       holds one.
     -
     -
   * - ``iso_rotation``
     - As ``iso_turns`` with sixteen one-flit packets per queue and the
       whole downstream buffer, so that both queues can request in every
       cycle. Three rounds pair the second and third ways of the first
       set, its third and fourth, and the third and fourth of the second
       set. While both queues hold packets, no three packets of one queue
       may leave in a row. The RTL alternates them exactly.
     -
     -
   * - ``open_ways``
     - As ``open_queues``, with two VC1 queues allocated first, so that the
       VC3 queue takes the second way of the first set and the VC0 queue
       its fourth way. ``ACTIVE_QUEUES`` must read exactly those two ways
       while their packets are open past ``RELEASE_TIME`` (60), and then the
       fourth way alone.
     -
     -
   * - ``iso_backlog``
     - Three downstream messages fill the second to fourth ways of port 0's
       first set with VC0 queues toward output 2. 48 one-flit packets of the
       fourth way's key wait behind a credit pause and must then leave
       output 2 at 99.9% of one flit per cycle, counted from the first to
       the last.
     -
     -
   * - ``walker_join``
     - The VC0 queue in the third way of port 0's first set holds four
       one-flit packets behind a credit pause, so walker 2 stays with it
       while seven one-flit VC2 packets wait for output 1. Output 1 is
       released first, so VC2's standard queue refills from its reads
       alone, and output 2 follows 3 to 7 cycles later, one more in each of
       five rounds. Walker 2 then joins the standard queue with the last
       packet's descriptor in the tail register of the oldest bank, and
       the last packet must leave at most two cycles after the one before
       it.
     -
     -
   * - ``walker_yield``
     - As ``walker_join``, with outputs 1 and 2 held. Port 0 fills the
       descriptor FIFOs of VC2's standard queue and of the VC0 queue in the
       third way of the first set, and then sends a third packet into the
       isolation queue and 44 more one-flit VC2 packets toward output 1.
       Walker 2 takes the isolation queue at its first missing descriptor
       and must give it up for the standard queue, which misses one in the
       next cycle. Once output 1 is released, the 48 VC2 packets must leave
       it at 99.9% of one flit per cycle, counted from the first to the
       last, while output 2 still holds the isolation queue.
     -
     -
   * - ``walker_race``
     - As ``walker_yield``, with the port's own detection off and traffic
       instead of backlogs. For 2,000 cycles link 0 sends one-flit VC2
       packets toward output 1 (180 flits per 1,000 cycles), one-flit VC1
       packets toward output 3 (350) and VC0 packets of the third way's key
       (460, every fourth packet two flits long). Output 1's VC2 and output 2's VC0 have 24 slots each
       and return credits in alternating pauses, whose lengths each of four
       rounds sets (68 and 70, 65 and 50, 63 and 50, 66 and 70 cycles).
       Both queues keep missing descriptors, so walker 2 gives the
       isolation queue back and takes it again many times, and in every
       round one hand-back falls in the cycle of a scan step on a flagged
       word. Each round starts at the same phase of the two clocks, and
       the traffic draws nothing at random. The scoreboard, the drain and
       the assertions must stay clean.
     -
     -
   * - ``port_messages``
     - Three cases on each port in turn. First, the record renewal of
       ``held_messages``. Second, a queue of a two-hop key is held by an
       Xoff from downstream with two packets in it, and a queue of the
       three-hop key that extends it is then allocated. Its two packets
       must wait 300 cycles behind the shorter key's packets. Third, once
       for each of the two sets, four queues fill the set's four ways to 24
       flits, one toward each output, while the upstream takes no message
       (``PROPAGATE_THRESHOLD`` 8, ``XOFF_LEVEL`` 20, ``XON_LEVEL`` 4).
       All four isolation messages and Xoffs must follow once messages are
       taken again, and the upstream must still see every queue in Xoff 200
       cycles later. With messages held again, the queue of the first way
       drains and its Xon waits, and the queue of the second way drains and
       fills again, so its Xon must be withdrawn by its next Xoff. Once
       messages are taken, only the first way's Xon may follow, and after
       the last drain one Xon and four releases.
     -
     -
   * - ``way_records``
     - Downstream messages fill both sets of each port in turn, way by way,
       with queues on VC1, VC2, VC1 and VC3, and ``ACTIVE_QUEUES`` must show
       each set full. Every record is then removed by a downstream release
       and made anew under another queue number with no allocation. An
       Xoff of each old number must leave its queue sending, and an Xoff
       of each new number must hold its packets for 200 cycles until the
       Xon.
     -
     -
   * - ``peer_ways``
     - On each port, a queue of a three-hop key must wait 300 cycles behind
       the packets of its two-hop prefix, held by a downstream Xoff in the
       same set, in two ways of the first set that ``port_messages`` does
       not use: the prefix in the first way and the longer key in the
       third (VC1), and the prefix in the second way and the longer key in
       the first (VC0), after two idle queues took the third and fourth.
       ``ACTIVE_QUEUES`` must show each queue in its way.
     -
     -
   * - ``downstream_reset_records``
     - Port 1 holds five packets in a queue that output 2's downstream
       isolated and put in Xoff. ``tx2_ready`` then falls for 4, 17 and 40
       cycles in three rounds. Each time the packets must leave within
       1,000 cycles and the queue must be released 256 cycles after it
       empties. In the last round a new isolation message for the same key
       must link the queue again with no allocation, so that its Xoff holds
       the next packets. A queue of port 3 in Xoff from output 3 must stay
       held throughout.
     -
     -
   * - ``reg_read_core_reset``
     - Reads of ``IDENTITY``, of port 1's ``RELEASE_TIME`` and of
       ``OUTPUT_THRESHOLD``, the last two written with their reset values,
       each with a core reset of 4 to 7 cycles that starts 0 to 39 core
       cycles after the register cycle of the request, at four phases of the
       core clock against the register clock (480 reads). Every read must be
       acknowledged once with its value, before the reset or after it.
     -
     -
   * - ``iso_renumber``
     - A downstream record of port 3 is made by queue 9, and queue 9's Xoff
       and Xon stop and resume it. An isolation message of queue 5 for the
       same key, the release of queue 9 and an Xoff of queue 5 follow, and
       the Xoff must hold the queue. An isolation message of queue 2 while
       queue 5's Xoff holds it must let its packets leave, and after the
       release of queue 5 an Xoff of queue 2 must hold it. ``ALLOCATIONS``
       grows by one in all.
     -
     -
   * - ``detect_reserve``
     - With ``INPUT_THRESHOLD`` 8 and output 1 returning no credit, link 0
       holds three 4-flit packets on each VC v toward egress port 16 + v,
       so that every one-hop key falls into set 0. The port's own detection
       must take three ways (``ALLOCATIONS`` 3, three bits of set 0 in
       ``ACTIVE_QUEUES``) and none for VC3, while ``DROPPED_NOTIFY`` grows
       (28, then 59 after 100 cycles, in the seed 3 run). A downstream
       isolation message for key (36, 5) on VC0 must then take the last way
       (``ACTIVE_QUEUES`` 0x0f). Port 1 repeats the case, and a notification
       for egress port 20 on VC0, a root at ``OUTPUT_THRESHOLD`` 32, takes
       its last way. Each VC's backlog drains once its key is taken, so
       that the test turns on the reserved way alone and not on the order
       of the detection's turns, which ``detect_turns`` checks.
     -
     -
   * - ``detect_turns``
     - With ``INPUT_THRESHOLD`` 8 and output 1 returning no credit, link 0
       holds three 4-flit packets on VC0 and VC2 and, once both keys are
       taken, on VC1 and VC3 as well, each VC v toward egress port 16 + 2v,
       so that each set takes two keys. The backlogs stay in place, and each
       pair's keys must be allocated by the port's own detection within one
       register read of 40 cycles from the last tail in. ``ACTIVE_QUEUES``
       must then show two ways of each set, and ``ALLOCATIONS`` (4) and
       ``DROPPED_NOTIFY`` (0) must hold for 100 cycles. Port 1 repeats the
       case with VC1 and VC3 first.
     -
     -
   * - ``xoff_xon_release``
     - Port 1 with ``PROPAGATE_THRESHOLD`` 2, ``XOFF_LEVEL`` 6 and
       ``XON_LEVEL`` 4. The upstream takes no message while the queue's Xoff
       waits in the message register, and its Xon falls due and the queue is
       released once ``RELEASE_TIME`` is lowered to 4. In a second round the
       Xoff has been taken and the isolation message of a VC1 queue waits.
       Each time the queue's messages must be isolation, Xoff, Xon and
       release.
     -
     -
   * - ``long_head_repeat``
     - Port 0's VC0 holds 111 flits toward output 1, which returns no
       credit. Packets of 16, 2, 16, 3 and 9 flits then come on the last
       credit, each in consecutive cycles. Each must be dropped and counted
       in ``DROPPED_BODY`` and return its credits, with ``OCCUPANCY`` at
       111. A one-flit packet on the last credit must then be taken and one
       more with no credit dropped.
     -
     -
   * - ``contention_holder``
     - Two-flit packets, each sent whole, with 128 credits per VC on every
       output. In the first round links 0, 1 and 2 send toward output 3 at
       0.22, 0.33 and 0.37 flits per cycle, and link 2 also toward output 0
       at 0.30. In the second round links 0 to 3 send toward output 2 at
       0.10, 0.35, 0.10 and 0.35, and links 1 and 3 also toward outputs 1
       and 0 at 0.30. Over 5,000 cycles after 1,500 of start, the output
       must send a flit in 99.9% of the cycles in which a whole packet for
       it has waited with credit in some port for 20 cycles since its tail
       came in. Every flow must end the window with at most 24 more flits
       waiting than at its opening.
     -
     - ``contention_holder_busy_pct``,
       ``contention_holder_worst_flow_pct``
   * - ``granted_elsewhere``
     - The contention rule of the interface note ("Latency and
       throughput") and the rule of the specification ("Allocator and
       crossbar") that an output is not reserved by a port still busy
       with packets for other outputs. Packets of 1 to 16 flits drawn per
       packet, each sent whole, with 128 credits per VC on every output.
       Links 0, 1 and 2 send toward output 2 at 0.34 (VC2), 0.36 and 0.26
       (VC0), and links 0 and 2 also toward output 0 at 0.30 (VC0 and
       VC1). Over 5,000 cycles after 1,500 of start, output 2 must send a
       flit in 99.9% of the cycles in which whole packets for it, with
       credit, have waited in two ports or more for more than 13 cycles
       since their tails came in. Six rounds, each from its own power-up
       with its own draws of lengths. On the RTL of a2535f6 it fails in
       every round, 98.39% in the contention run (seed 1, 1 to 13 idle
       cycles in 634 to 858 counted) and 98.28% alone at seed 1.
     -
     - ``granted_elsewhere_busy_pct``
   * - ``full_load_contention``
     - The contention rule of the interface note ("Latency and
       throughput") at full load. Links 0 to 3 send toward output 1 on VC1
       at 0.25 flits per cycle each, 1.0 in all, and link 0 toward output 2
       on VC2 and link 3 toward output 0 on VC3 at 0.30, so that outputs 0
       and 2 have one source each. Every packet goes whole toward an egress
       port of its output drawn per packet, and every downstream holds 128
       slots per VC and drains at once. Rounds 0 and 1 draw lengths from 1
       to 16 per packet and round 2 sends 16-flit packets, with the
       generators of all flows starting in step. Over 5,000 cycles after
       1,500 of start, output 1 must send a flit in 99.9% of the cycles in
       which whole packets for it, with credit, have waited in two ports or
       more for more than 13 cycles since their tails came in, and every
       flow must keep 94.88% of its offered rate. Round 3 offers output 1
       0.9 in five-flit packets, 0.21 from link 0 on VC0 and 0.33, 0.18 and
       0.18 from links 1 to 3 on VC1, beside the same flows toward outputs 0
       and 2. Its generators start at the phases of a draw in which output 1
       idled, and it is judged on the busy cycles alone, over 1,500 cycles
       after 500. That round also counts the cycles in which a whole packet
       for output 1, with credit, has waited in any port for more than 13
       cycles, and output 1 must send in 99.9% of them. It fails if it
       counts none, and applies the two-port bar only where the two-port
       count is not zero. Each round starts from its own power-up. On the
       RTL of 4816052 it fails in every round of the seed 5 run. On the
       RTL of c724cdc it fails alone at seeds 1, 3 and 7 (99.79% to 99.87%),
       and on that of cff027d it passes alone at seeds 1 to 24.
     -
     - ``full_load_contention_busy_pct``,
       ``full_load_contention_worst_flow_pct``
   * - ``partial_load_contention``
     - The contention rule of the interface note ("Latency and
       throughput") below full load. Three or four links send toward one
       target output, 0.85 to 0.95 flits per cycle in all, no link above
       0.60, each on a VC drawn for it. The other outputs each have one
       source link at 0.30, on another VC of that link. Packets of 1 to 16
       flits drawn per packet go whole toward an egress port of their
       output drawn per packet, with 128 credits per VC on every output.
       Round 0 is a traced case: output 0 fed by links 0 to 3 at 0.20
       (VC3), 0.12 (VC1), 0.28 (VC2) and 0.30 (VC1), with links 1, 2 and 3
       also toward outputs 3 (VC2), 2 (VC1) and 1 (VC0). The 24 further
       rounds (``+partial_draws``) draw the target, its links, their rates
       and VCs and the generators' phases. Over 5,000 cycles after 1,500 of
       start, the target must send in 99.9% of the cycles in which whole
       packets for it, with credit, have waited in two ports or more for
       more than 13 cycles, and every flow must keep 94.88% of its offered
       rate. The first idle cycles of a round are printed with the outputs
       that the waiting ports were feeding. On the RTL of c724cdc it fails
       at seeds 1 to 8 alone (6 to 12 of 25 rounds, 94.16% lowest) and in
       the seed 5 run (12 rounds, round 0 with 4 of 540 cycles idle).
     -
     - ``partial_load_contention_busy_pct``,
       ``partial_load_contention_worst_flow_pct``
   * - ``contention_taken_offer``
     - The contention rule of the interface note ("Latency and
       throughput") where a port that the target output offered itself to
       takes another output. Round 0 is the input of ``granted_elsewhere``
       with the generators in step. The 16 further rounds
       (``+taken_offer_draws``) draw a target fed by four links, three in
       rounds 3, 9 and 15, at 0.92 to 0.95 flits per cycle in all. Two of
       those links also send toward a second output and a third link toward
       a third output, at 0.30 each on another VC. Rounds 1, 7 and 13 send
       2-flit packets, rounds 4, 10 and 16 5-flit packets and the others
       1 to 16 flits drawn per packet. Packets go whole toward an egress port
       of their output drawn per packet, with 128 credits per VC on every
       output. Over 5,000 cycles after 1,500 of start, the target must send
       in 99.9% of the cycles in which whole packets for it, with credit,
       have waited in two ports or more for more than 13 cycles. On the RTL
       of cff027d it fails in the seed 5 run (5 of 17 rounds, 89.58%
       lowest) and alone at seeds 2 to 15 (1 to 6 rounds at each of seeds 2
       to 8, one to six idle cycles in 542 to 1,811 counted). Alone at seed
       1 it passed at 99.93% (one idle cycle in 1,531 counted). The
       allocator still misses it, so it runs in ``make open-misses`` and not
       in the bench list. On the RTL of f2b3f57 it fails there and alone at
       seeds 1 to 4 (98.69% lowest).
     -
     - ``contention_taken_offer_busy_pct``
   * - ``single_feed_rate``
     - The rule of the requirements and of the interface note ("Latency
       and throughput") that every flow keeps its offered rate while no
       link and no output is loaded above one flit per cycle, for an
       output that one port feeds beside a loaded output. Packets go whole
       toward an egress port of their output drawn per packet, every
       downstream holds 128 slots per VC and drains at once, and the
       generators start in step. Round 0 sends 5-flit packets, links 0 to
       3 at 0.25 toward output 1 on VC1, link 0 at 0.30 toward output 2 on
       VC2 and link 3 at 0.30 toward output 0 on VC3. Round 1 sends 16-flit
       packets, links 0, 1 and 2 at 0.40 (VC0), 0.25 and 0.25 (VC1) toward
       output 1, link 0 at 0.30 toward output 0 on VC1 and link 3 at 0.30
       toward output 2 on VC3. Two further rounds (``+feed_draws``) draw
       the loaded output, the two one-source outputs and their links, the
       VCs and one length from 3 to 8 flits, at the rates of round 0. Each
       round starts from its own power-up. Over 5,000 cycles after 1,500
       of start, every flow must keep 94.88% of its offered rate, the bar
       of ``full_load_contention``. On the RTL of cff027d round 0 fails at
       seeds 1 to 8 (link 0's flow toward output 2 at 83.33%, output 2 idle
       while that packet waits), and so do drawn rounds of 3 and 5 flits.
       On the RTL of c724cdc round 0 and the drawn rounds pass (99.04%
       lowest). Round 1 fails on both at 88.00%, with link 0's flow toward
       output 1 held on credit while output 1 idles in 736 cycles in which
       a whole packet waits for it with credit, as a probe on a copy of the
       bench counted. It runs in ``make open-misses`` and not in the bench
       list, and on the RTL of f2b3f57 it fails alone at seeds 1 to 12
       (83.27% lowest).
     -
     - ``single_feed_rate_worst_flow_pct``
   * - ``output_shares``
     - Links 0 and 1 keep a backlog of one-flit packets toward output 0 on
       VC0. Over 1,000 cycles each link must get at least 45% of the output,
       which the 64-flit turns share between the ports. The downstream then
       keeps 72 down to 57 VC0 slots, one step each, so that the credits left
       after a grant end in every value of their low four bits. At each step
       the output must send in 99% of 300 cycles.
     -
     -
   * - ``credit_steps``
     - Link o keeps a backlog of one-flit packets toward output o, on VC
       o+r modulo four in round r, so that the four rounds take every output
       and VC once. In each round the downstream of every output keeps 72
       down to 57 slots of that VC, one step each as in ``output_shares``.
       From 50 cycles after each step, every output must send in 99% of
       the next 150 cycles.
     -
     -
   * - ``single_handover``
     - Every link sends one-flit packets toward output 2 on a VC of its own
       at 0.30 flits per cycle, 1.2 in all, and packets of 1 to 4 flits at
       0.25 toward another output. The holders of output 2 change often
       while their granted flits stand near five, and the scoreboard and the
       crossbar's assertions judge the 2,000 cycles after 500 of start. The
       output must send a flit in 99.9% of the cycles in which a whole packet
       has waited for it with credit for 20 cycles since its tail came in,
       the contention rule of the interface note ("Latency and
       throughput"). On the RTL of a2535f6 it fails at 92.90% (seed 1, alone
       and in the contention run).
     -
     - ``single_handover_busy_pct``
   * - ``single_offer``
     - The contention rule of the interface note ("Latency and
       throughput"), with one offer of an output taken by another output
       at the same port. Every link sends one-flit VC0 packets toward
       output 2 at 0.30 flits per cycle, 1.2 in all, so that packets for
       output 2 wait in every port, and VC1 packets of 2 to 16 flits at
       0.25 toward output 0 (link 0), 1 (link 1), 3 (link 2), and 0 or 3
       drawn per packet (link 3). Downstreams hold 128 slots per VC and
       drain at once. Over 3,000 cycles after 1,500 of start, output 2
       must send a flit in 99.9% of the cycles in which a whole packet has
       waited for it with credit for 20 cycles since its tail came in.
       Three rounds, each from its own power-up. On the RTL of a2535f6 it
       fails in every round, at 99.63% in the contention run (seed 1) and
       99.70% alone at seed 1.
     -
     - ``single_offer_busy_pct``
   * - ``sparse_holder``
     - One-flit packets in four rounds, each from its own power-up, in
       which ports 0, 1, 2 and 3 hold outputs 0, 2, 1 and 3. In the round of
       port h and output t, link h sends toward output t on VC0 and toward
       output t+1 on VC1 at 0.45 flits per cycle each, and link h+1 toward
       output t on VC1 at 0.70. Port h then holds output t with grants one
       or two cycles apart. Over 3,000 cycles after 500 of start, the output
       must send a flit in 99.9% of the cycles in which a whole packet for
       it has waited with credit in some port for 20 cycles since its tail
       came in.
     -
     -
   * - ``lapsed_turn``
     - One output at a time. Port t takes output t with a two-flit VC0
       packet whose tail comes about 60 cycles after its head. Port t+1
       sends three two-flit packets toward the output 10 cycles after that
       head, and port t a one-flit VC1 packet about 30 cycles after it. The
       holder had no request when port t+1 began to wait, so its turn ended
       then (the specification's "Allocator and crossbar"). All three
       packets of port t+1 must leave before the holder's one-flit packet.
     -
     -
   * - ``ended_turn``
     - On each output o in turn, link o+3 (modulo 4) sends a 16-flit VC0
       packet with a pause after its fourth flit, and once its head has
       left, link o+1 sends four 4-flit VC2 packets toward o. Six cycles
       later link o+3 sends a one-flit VC1 packet inside the pause, and
       then the rest of the 16-flit packet. The holder had no request while
       the other port waited, so its turn has ended, and the first head of
       link o+1 must leave before the one-flit packet.
     -
     -
   * - ``hot_spot_cold``
     - Four-flit packets with isolation enabled. Every link sends toward
       egress port 6 on VC0 at 0.25 flits per cycle while output 0 frees
       VC0 slots at 0.25 per cycle. Each link also has two cold flows, at
       0.35 and 0.20, toward outputs 1 and 2, 2 and 3, 3 and 1, and 1 and
       0 (the last on VC1), all others on VC0. Each upstream holds the flows
       in Xoff and starts the flows that it has not isolated before the
       others. The first round takes fixed egress ports and routes for the
       cold flows and two more rounds draw them. In a fourth round the cold
       flows toward outputs 1 to 3 draw their egress port per packet among
       the output's 16, while the flow toward output 0 keeps one. Over 6,000
       cycles after 2,500 of settling, every cold flow must keep 95% of its
       offered rate.
     -
     - ``hot_spot_cold_worst_pct``
   * - ``hot_spot_drawn``
     - The rule of the requirements that flows beside an egress port
       oversubscribed 4:1 keep 95% of their offered rate, which the
       interface note ("Latency and throughput") states with isolation
       enabled. Registers keep their reset values and packets of 1 to 16
       flits are drawn per packet. Every link sends toward egress port 3
       on VC2 at 0.25 flits per cycle while output 0 frees VC2 slots at
       0.25 per cycle. The cold flows run at 0.35 and 0.20 toward outputs 1
       and 2 (link 0), 2 and 3 (link 1), 3 and 1 (link 2), and 1 and 0
       (link 3, the last on VC3), all others on VC2, and each cold packet
       draws its egress port among those of its output other than the hot
       one. The upstream holds the flows in Xoff and starts the flows
       that it has not isolated first. Later draws take the hot egress
       port and VC at random and move the cold flows with them, their
       outputs by the hot output and their VCs by the hot VC. Four draws
       (``+spot_draws``), each from its own power-up. Over 6,000 cycles
       after 2,500 of settling, every cold flow must keep 95% of its
       offered rate. On the RTL of a2535f6 it fails in every draw of the
       last run of the list (73.62% lowest, seed 1), and on 2149b7c at
       87.19%. On the RTL of 4816052, 8 of 180 further draws fail, and on
       47d7222 none (see "Cold flows beside a hot spot").
     -
     - ``hot_spot_drawn_worst_pct``
   * - ``hot_spot_spread``
     - The same rule as ``hot_spot_drawn``, with link 3's first cold flow
       spread over three outputs. Registers keep their reset values,
       packets of 1 to 16 flits are drawn per packet, and every downstream
       holds 128 slots per VC. Every link sends toward egress port 12 on
       VC3 at 0.25 flits per cycle while output 0 frees VC3 slots at 0.25
       per cycle. The cold flows run at 0.35 and 0.20 toward outputs 1 and
       2 (link 0), 2 and 3 (link 1), 3 and 1 (link 2), and toward outputs
       1 to 3 drawn per packet and output 0 (link 3, the last on VC0), all
       others on VC3, and each cold packet draws its egress port among
       those of its output other than the hot one. The upstream holds the
       flows in Xoff and starts the flows that it has not isolated first.
       The second draw takes the hot egress port and VC at random and
       moves the cold flows with them as ``hot_spot_drawn`` does. Two draws
       (``+spread_draws``), each from its own power-up, seeded by
       ``+spread_seed``. Over 6,000 cycles after 2,500 of settling, every
       cold flow must keep 95% of its offered rate. On the RTL of 4816052
       the first draw fails in the seed 2 run at ``+spread_seed=46``
       (92.82%, link 2's flow toward output 3), and the second passes
       (99.38%).
     -
     - ``hot_spot_spread_worst_pct``
   * - ``hot_spot_cold_mixed``
     - The rule of the requirements that flows beside an egress port
       oversubscribed 4:1 keep 95% of their offered rate, with cold flows
       that share their outputs with each other. Registers keep their
       reset values, packets of 1 to 16 flits are drawn per packet, every
       downstream holds 128 slots per VC, and the generators' phases are
       drawn. The cold flows run at 0.35 toward outputs 0, 1, 2 and 0 from
       links 0 to 3, and at 0.20 toward outputs 1, 2 and 0 from links 0 to
       2 and toward output 3 on VC1 from link 3, all others on VC0. Each
       cold packet draws its egress port among those of its output other
       than 62. The cold flows run alone for 2,500 cycles, whose last 2,000
       are printed and not judged. Every link then sends toward egress port
       62 on VC0 at 0.25 flits per cycle while output 3 frees VC0 slots at
       0.25 per cycle, and the upstream does not start its other flows
       first. Over 6,000 cycles after 2,500 of settling, every cold flow
       must keep 95% of its offered rate. The draws are seeded after the
       power-up, by ``+mixed_seed`` or else ``+seed``, so a seed gives the
       same draws alone and in a run. Misses are rare, so the list runs it
       at ``+mixed_seed=573``. There, on the RTL of cff027d, link 0's flow
       toward output 0 keeps 89.48% and its backlog grows by 221 flits, and
       on that of c724cdc every cold flow keeps 100.00%. Of mixed seeds 1 to
       600 on cff027d, 344 and 573 fail (91.82% and 89.48%) and pass on
       c724cdc (99.67% and 100.00%), and 96, 226 and 422 fail on both
       (79.20%, 62.12% and 91.17% on cff027d). With the queue store of
       f2b3f57, 344 and 573 pass (99.90% and 98.57%) and 96, 226 and 422
       still fail (84.01%, 64.70% and 88.40%). The list runs 573, and
       ``make open-misses`` runs the other three.
     -
     - ``hot_spot_cold_mixed_worst_pct``
   * - ``full_port_drain``
     - Link p sends packets of one length on the four VCs in turn, each
       whole, toward output o, whose downstream returns no credit from the
       power-up until 406 flits wait in port p, 42 short of its 448
       credited slots. Over 2,000 cycles from 200
       cycles after the first flit that leaves after the pause, output o
       and link p must run at 99.9% of one flit per cycle while the port
       stays nearly full. Six rounds, each from its own power-up with the
       port, the output and up to 63 idle cycles before the traffic drawn,
       take lengths of 2, 2, 2, 2, 1 and 5 flits.
     -
     - ``full_port_drain_rate_pct``, ``full_port_drain_link_pct``


The bench list holds twelve runs. Each test seeds the bench's generator from
``+seed`` at its start (1 by default). The workload runs alone at seed 1,
which is the run whose activity gives the power figures, and in seven other
runs at seeds 2 to 8, last in two of them and followed by a test in five. A seed does not give the same figures alone
and in a shared run, so each run is a case of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
   * - ``+test=workload``
     - ``workload``
   * - ``+test=output_contention,handover_gap,paused_handover,spaced_grants,stall_backlog,open_ways,contention_holder,output_shares,single_handover,sparse_holder,lapsed_turn,ended_turn,single_offer,granted_elsewhere``
     - ``output_contention``, ``handover_gap``, ``paused_handover``,
       ``spaced_grants``, ``stall_backlog``,
       ``open_ways``, ``contention_holder``, ``output_shares``,
       ``single_handover``, ``sparse_holder``, ``lapsed_turn``,
       ``ended_turn``, ``single_offer``, ``granted_elsewhere``
   * - ``+test=stall_isolated,stall_one_bank,iso_backlog,full_port_drain,stall_write_bank,stall_two_runs,stall_three_runs,stall_short_runs``
     - ``stall_isolated``, ``stall_one_bank``, ``iso_backlog``,
       ``full_port_drain``, ``stall_write_bank``, ``stall_two_runs``,
       ``stall_three_runs``, ``stall_short_runs``
   * - ``+test=order,walker_drain,walker_scan,output_sharing,walker_join,walker_yield,walker_race +seed=1``
     - ``order``, ``walker_drain``, ``walker_scan``, ``output_sharing``,
       ``walker_join``, ``walker_yield``, ``walker_race``
   * - ``+test=churn,marker_vc3,marker_other_output,workload,stall_one_bank,hot_spot_spread +seed=2 +one_bank_flits=64 +spread_seed=46``
     - ``churn``, ``marker_vc3``, ``marker_other_output``, ``workload``,
       ``stall_one_bank`` with 64 VC0 flits, ``hot_spot_spread`` with its
       draws seeded by 46
   * - ``+test=isolation,xon_xoff,notify_low_vc,workload,iso_rotation,iso_renumber,detect_reserve,detect_turns +seed=3``
     - ``isolation``, ``xon_xoff``, ``notify_low_vc``, ``workload``,
       ``iso_rotation``, ``iso_renumber``, ``detect_reserve``,
       ``detect_turns``
   * - ``+test=single_offer,core_reset,reg_reset,reset_backlog,workload,reset_counts,reset_drops,stall_one_bank +seed=4 +one_bank_flits=112``
     - ``single_offer``, ``core_reset``, ``reg_reset``, ``reset_backlog``,
       ``workload``, ``reset_counts``, ``reset_drops``, ``stall_one_bank``
       with 112 VC0 flits
   * - ``+test=malformed,gaps,open_tail,workload,long_head_repeat,gapped_contention,full_load_contention,partial_load_contention +seed=5``
     - ``malformed``, ``gaps``, ``open_tail``, ``workload``,
       ``long_head_repeat``, ``gapped_contention``,
       ``full_load_contention``, ``partial_load_contention``
   * - ``+test=upstream_reset,downstream_reset,open_queues,way_records,workload,downstream_reset_records,gapped_turns +seed=6``
     - ``upstream_reset``, ``downstream_reset``, ``open_queues``,
       ``way_records``, ``workload``, ``downstream_reset_records``,
       ``gapped_turns``
   * - ``+test=message_storm,held_messages,iso_turns,port_messages,workload,xoff_xon_release,queue_turns +seed=7``
     - ``message_storm``, ``held_messages``, ``iso_turns``,
       ``port_messages``, ``workload``, ``xoff_xon_release``,
       ``queue_turns``
   * - ``+test=no_isolation,bank_pressure,full_port,workload +seed=8``
     - ``no_isolation``, ``bank_pressure``, ``full_port``, ``workload``
   * - ``+test=registers,reg_inflight_reset,iso_refill,full_resume,root_tokens,output_credits,peer_ways,reg_read_core_reset,hot_spot_cold,credit_steps,hot_spot_drawn,hot_spot_cold_mixed +seed=7 +mixed_seed=573``
     - ``registers``, ``reg_inflight_reset``, ``iso_refill``,
       ``full_resume``, ``root_tokens``, ``output_credits``, ``peer_ways``,
       ``reg_read_core_reset``, ``hot_spot_cold``, ``credit_steps``,
       ``hot_spot_drawn``, ``hot_spot_cold_mixed`` with its draws seeded
       by 573

Tests of rules that the design still misses stay in the testbench and run
in ``make open-misses``, one of the own checks of ``make signoff``, which
fails while any of its runs fails. Its runs are listed in
``tb/open_misses.txt``: the seed 5 run with ``contention_taken_offer`` and
``single_feed_rate`` added, and ``hot_spot_cold_mixed`` at mixed seeds 96,
226 and 422. "Open misses" below gives their figures.

The stall backlogs of DR-22 and DR-23 run apart from the contention run, so
that a miss among them does not hide the figure of ``stall_backlog``. Only
``stall_one_bank`` reads ``+one_bank_flits``, so its 64- and 112-flit cases
are appended to the seed 2 and seed 4 runs, where they leave the other
tests unchanged and keep the list at twelve runs.

DR-15 is a rule of the interface and is checked on every message of every
run. DR-9, DR-10 and DR-11 concern the clock tree, the power grid and hold
buffers. No simulation covers them, and they are left to the layout's
sign-off.

The central partition's turns of up to 64 flits have no contract at the pins
beyond throughput and fairness. They are covered by the line rate of the
workload, by the cold flows that share the victim's output and by the port
shares of ``output_shares``. The end of a turn whose holder has run out of
requests is seen at the pins only when the links fix which request comes
first. ``lapsed_turn`` and ``ended_turn`` set up such cases on every output,
the second with six cycles between the waiting port's head and the holder's
next one.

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
     - 1,000 cycles from the first flit out after the credits return, on
       link 0 and output 1 (the lower of the two)
     - 100% for one flit, 99.9% for the others
   * - ``stall_isolated_rate_pct``
     - 112 one-flit packets, half of them in an isolation queue
     - output 0 from its first flit after the pause to the 112th
     - 99.9%
   * - ``stall_one_bank_rate_pct``
     - 1, 2, 4 and 16 flits, each from its own power-up, with backlogs of
       56, 64 and 112 VC0 flits in three runs
     - output 0 from its first flit after the pause to the last flit of the
       backlog (56 flits, 48 for 16-flit packets, by default)
     - 99.9% in every phase
   * - ``stall_write_bank_rate_pct``
     - 56, 64, 80 and 112 one-flit VC0 packets, each from its own power-up
     - output 0 from its first flit after the pause to the last of the
       backlog
     - 99.9% in every round
   * - ``stall_two_runs_rate_pct``
     - 16 to 52 one-flit VC0 packets in a run in each bank, four rounds,
       each from its own power-up
     - output 0 from its first flit after the pause to the last of the
       backlog
     - 99.9% in every round
   * - ``stall_three_runs_rate_pct``
     - one-flit VC0 packets in three runs across the banks in turn (16
       rounds) and in four or five (16 rounds), each from its own power-up
     - output 0 from its first flit after the pause to the last of the
       backlog
     - 99.9% in every round
   * - ``stall_short_runs_rate_pct``
     - one-flit VC0 packets in four to six runs of one to four words across
       the banks in turn, 24 rounds, each from its own power-up
     - output 0 from its first flit after the pause to the last of the
       backlog
     - 99.9% in every round
   * - ``victim_rate_pct``
     - cold flows on outputs 1 to 3
     - 2,500 cycles, after a warm-up of 1,500 cycles and once the cold
       packets made in the warm-up have left
     - 95%
   * - ``victim_same_output_rate_pct``
     - as above, with cold flows on VC1 toward egress port 9 of output 0
     - 2,000 cycles, after a warm-up of 1,000 cycles, as above
     - 95%
   * - ``no_isolation_rate_pct``
     - the first victim traffic with isolation off
     - 2,000 cycles right after a warm-up of 1,500 cycles
     - below 95%
   * - ``bank_pressure_rate_pct``
     - cold VC3 packets beside hot flows that hold about 340 slots
     - 1,200 cycles on outputs 1 and 3 (the lower of the two), after 1,500
       cycles of fill
     - none, a figure only
   * - ``contention_holder_busy_pct``
     - two rounds, each toward one output from three or four ports
     - 5,000 cycles after 1,500 of start, counting only the cycles in which
       a whole packet has waited 20 cycles with credit
     - 99.9% in every round
   * - ``contention_holder_worst_flow_pct``
     - every flow of both rounds
     - as above
     - a figure only, each flow is held to at most 24 more waiting flits
   * - ``granted_elsewhere_busy_pct``
     - toward output 2 from three ports, two of them also toward output 0,
       six rounds
     - 5,000 cycles after 1,500 of start, counting only the cycles in which
       whole packets have waited with credit in two ports or more for more
       than 13 cycles
     - 99.9% in every round
   * - ``full_load_contention_busy_pct``
     - toward output 1 from four ports, two of them also toward outputs 0
       and 2, at full load (1 to 16 flits in two rounds, 16 flits) and at
       0.9 load (5 flits)
     - 5,000 cycles after 1,500 of start (1,500 after 500 at 0.9 load),
       counted as for ``granted_elsewhere_busy_pct``, and at 0.9 load also
       the cycles in which a whole packet has waited with credit in any
       port for more than 13 cycles. The lowest of the counts is given
     - 99.9% on every count that is not zero. At 0.9 load the any-port
       count must not be zero
   * - ``full_load_contention_worst_flow_pct``
     - every flow of the three rounds at full load
     - as above
     - 94.88% for every flow
   * - ``partial_load_contention_busy_pct``
     - toward one output from three or four ports at 0.85 to 0.95 load,
       the other outputs with one source each, 25 rounds
     - 5,000 cycles after 1,500 of start, counted as for
       ``granted_elsewhere_busy_pct``
     - 99.9% in every round
   * - ``partial_load_contention_worst_flow_pct``
     - every flow of those rounds
     - as above
     - 94.88% for every flow
   * - ``contention_taken_offer_busy_pct``
     - toward output 2 as in ``granted_elsewhere``, then toward one output
       from three or four ports at 0.92 to 0.95 load, two of them also
       toward a second output, 17 rounds
     - 5,000 cycles after 1,500 of start, counted as for
       ``granted_elsewhere_busy_pct``
     - 99.9% in every round
   * - ``single_feed_rate_worst_flow_pct``
     - every flow of four rounds, 5 flits, 16 flits and two drawn lengths,
       each from its own power-up
     - 5,000 cycles after 1,500 of start
     - 94.88% for every flow
   * - ``single_handover_busy_pct``
     - one-flit packets toward output 2 from every link, beside packets of
       one to four flits toward other outputs
     - 2,000 cycles after 500 of start, counting only the cycles in which
       a whole packet has waited 20 cycles with credit
     - 99.9%
   * - ``single_offer_busy_pct``
     - as above with packets of 2 to 16 flits toward other outputs, three
       rounds
     - 3,000 cycles after 1,500 of start, counted as above
     - 99.9% in every round
   * - ``hot_spot_cold_worst_pct``
     - every cold flow of four rounds
     - 6,000 cycles right after 2,500 cycles of settling
     - 95% for every flow
   * - ``hot_spot_drawn_worst_pct``
     - every cold flow of four draws of the hot egress port and VC, each
       from its own power-up
     - 6,000 cycles right after 2,500 cycles of settling
     - 95% for every flow
   * - ``hot_spot_spread_worst_pct``
     - every cold flow of two draws, the first at egress port 12 on VC3,
       each from its own power-up
     - 6,000 cycles right after 2,500 cycles of settling
     - 95% for every flow
   * - ``hot_spot_cold_mixed_worst_pct``
     - every cold flow beside egress port 62 on VC0, after a phase with
       the cold flows alone
     - 6,000 cycles right after 2,500 cycles of settling
     - 95% for every flow
   * - ``full_port_drain_rate_pct``, ``full_port_drain_link_pct``
     - 2, 2, 2, 2, 1 and 5 flits, each from its own power-up
     - 2,000 cycles from 200 cycles after the first flit out after the pause
     - 99.9% in every round

In ``output_contention`` each phase uses one VC, so that the standard queue
of that VC in every port holds a backlog beyond its descriptor FIFO. The
sources keep four packets waiting, and the ports fill to their 112 credits
of that VC. The gapped phase follows on every output, outside the figure.
Each phase ends with a drain, so every flit is still checked by the
scoreboard and the counters are read at the end.

In ``stall_backlog`` the one-flit phase has one stream on random VCs. The
longer packets come from one stream per VC, because the upstream starts a
packet only with credits for all its flits, and a single stream would stop
the link whenever the VC at its head lacked them, which would measure the
bench and not the port.

The victim windows of the workload open only when every cold packet made
during the warm-up, whether still upstream or in the tile, has left. If
that takes more than 4,000 cycles the test fails. The cold backlog can still
be a little larger at the opening than at the close, so the figure counts at
most as many flits delivered as were offered in the window, and cannot
exceed 100%. Each run prints the flits offered and delivered and the cold
flits waiting at both ends. Without isolation the backlog never clears, and
``no_isolation`` opens its window right after the warm-up.

The flow rates of ``contention_holder`` and ``hot_spot_cold`` are counted
per stream, with at most as many flits delivered as were offered in the
window. In ``contention_holder`` a flow that keeps its rate can still end the
window with a few more packets waiting than it began with, so the check
bounds that growth rather than the percentage. ``hot_spot_cold`` opens its
window right after the settling, not once the cold backlog of the settling
has left as in the workload. Cold flits that waited at the opening and
leave in the window therefore count for it, which makes the check looser
than the workload's victim windows.

At full load an output has no spare cycle, so a flit that it fails to send
is never made up, and ``full_load_contention`` holds every flow to its
offered rate. The bar allows for the turns of the central partition. While
a port waits for its next turn, the three other ports can take turns of up
to 64 flits, during which its flow adds 48 flits at a quarter of a flit per
cycle. One packet of up to 16 flits made just before the window closes adds
to that. The 64 flits are 5.12% of the 1,250 that a flow toward output 1
offers in 5,000 cycles, which sets the bar at 94.88%. The flows toward
outputs 0 and 2 have one source each and clear it with room to spare.

The 0.9-load round of ``full_load_contention`` also counts the cycles in
which a packet waits in one port alone. Without contention a head leaves
within 13 cycles, so a whole packet with credit that has waited longer is
held by packets for output 1 from other ports, which is the case that the
contention rule covers. An idle cycle of the output while such a packet
waits is a miss of that rule. The two-port cycles are a subset of these, so
the count can only add idle cycles. It is needed because the output claims
of the allocator keep packets from waiting in two ports for more than 13
cycles at that load, and the two-port count then counts nothing. The count
of ``single_offer``, which waits 20 cycles, is too coarse here. On the RTL
of 4816052 it found 75 cycles and no idle one in that round, where the
13-cycle count found 33 idle cycles.

``+drain_period=N`` drains the downstream buffers of the outputs that these
tests measure at one flit every N cycles per VC instead of every cycle. It
serves only to see the rate checks fail. In ``stall_isolated`` and
``stall_one_bank`` it drains output 0, whose downstream then holds 32 slots
per VC, so the 56 and 112 flits of their backlogs need credits that only the
drain returns.

``+drain_window=N`` sets the window of ``full_port_drain`` to N cycles in
place of 2,000, and ``+drain_all_lengths`` runs one round for each packet
length from 1 to 16 in place of the six default rounds. The watchdog of the
test grows with the window and the number of rounds. On commit 532a2e8,
``+test=full_port_drain +drain_all_lengths +drain_window=20000`` kept the
output at 100.00% in every round at seeds 11 to 14, but the link fell to
99.66% (2 flits, seed 11), 99.65% and 99.83% (3 flits, seeds 13 and 14), so
the test fails at three of the four seeds. In every idle cycle of those
links the upstream held one VC's flow on an Xoff from the port, and the
other three VCs lacked credits for a whole packet.

``+one_bank_flits=N`` sets the VC0 backlog of ``stall_one_bank`` to N
flits, rounded down to whole packets of each phase's length, in place of
half the allotment. N must lie between 16 and 112, or the test fails. On
commit 532a2e8, ``+test=stall_one_bank +one_bank_flits=64`` gave 92.75% at
1, 2 and 4 flits and 100.00% at 16 flits, and 57 one-flit packets gave
91.94%. Since 22db779 every backlog passes. The bench list runs the test
with 64 and with 112 flits as well.

``+spot_draws=N`` sets the number of draws of ``hot_spot_drawn`` to N in
place of four. The first draw always takes egress port 3 on VC2.

``+spread_draws=N`` sets the number of draws of ``hot_spot_spread`` to N in
place of two, and ``+spread_seed=N`` seeds its draws with N in place of
``+seed``. Its misses are rare, so the bench list seeds it at a value whose
first draw fails on the RTL of 4816052 (see "Cold flows beside a hot
spot"). The first draw always takes egress port 12 on VC3.

``+feed_draws=N`` sets the number of drawn rounds of ``single_feed_rate`` to
N in place of two, and ``+mixed_seed=N`` seeds the draws of
``hot_spot_cold_mixed`` with N in place of ``+seed``.

Results
-------

Bench list
~~~~~~~~~~

The list was run with ``tools/run_bench.sh`` at a6203fb, whose RTL is
that of f2b3f57 (the queue store's scan over short bank runs) and whose
list adds ``stall_short_runs`` and ``hot_spot_cold_mixed``. All twelve runs
pass with no assertion error, with the figures below.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
   * - ``workload``
     - line rate 100.00%, victims 100.00%, same output 100.00%, 12,713
       cycles
   * - ``output_contention`` ... ``granted_elsewhere``
     - ``output_contention`` 100.00%, ``paused_handover`` 4 cycles,
       ``stall_backlog`` 100.00%,
       ``contention_holder`` 100.00% (worst flow 100.00%),
       ``single_handover`` 100.00%, ``single_offer`` 99.97%,
       ``granted_elsewhere`` 100.00%
   * - ``stall_isolated`` ... ``stall_short_runs``
     - ``stall_isolated`` 100.00%, ``stall_one_bank`` 100.00%,
       ``full_port_drain`` 100.00% (link 100.00%), ``stall_write_bank``
       100.00%, ``stall_two_runs`` 100.00%, ``stall_three_runs`` 100.00%,
       ``stall_short_runs`` 100.00%
   * - ``order`` ... ``walker_race`` (seed 1)
     - latency 11 cycles
   * - ``churn`` ... ``hot_spot_spread`` (seed 2, 64 flits)
     - latency 11 cycles, line rate, victims and same output 100.00%,
       ``stall_one_bank`` 100.00%, ``hot_spot_spread`` 98.83%
   * - ``isolation`` ... ``detect_turns`` (seed 3)
     - line rate, victims and same output 100.00%
   * - ``single_offer`` ... ``stall_one_bank`` (seed 4, 112 flits)
     - ``single_offer`` 99.90%, line rate and victims 100.00%, same output
       95.64%, 40,995 cycles, ``stall_one_bank`` 100.00%
   * - ``malformed`` ... ``partial_load_contention`` (seed 5)
     - line rate and victims 100.00%, same output 98.90%, 25,162 cycles,
       ``full_load_contention`` 99.96% (worst flow 98.72%),
       ``partial_load_contention`` 100.00% (worst flow 98.47%)
   * - ``upstream_reset`` ... ``gapped_turns`` (seed 6)
     - line rate and victims 100.00%, same output 99.73%
   * - ``message_storm`` ... ``queue_turns`` (seed 7)
     - line rate, victims and same output 100.00%
   * - ``no_isolation`` ... ``workload`` (seed 8)
     - ``no_isolation`` 59.22%, ``bank_pressure`` 100.00%, line rate,
       victims and same output 100.00%
   * - ``registers`` ... ``hot_spot_cold_mixed`` (seed 7)
     - ``hot_spot_cold`` 100.00%, ``hot_spot_drawn`` 97.93%,
       ``hot_spot_cold_mixed`` 98.57%

The cold flows on the victim's output keep 95.64% in the seed 4 run, the
lowest of the list and 0.64 points above the bar. That run gave 100.00% on
the RTL of cff027d.

Beyond the list we ran, on the RTL of f2b3f57 and the bench of a6203fb
unless a row says otherwise:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - ``partial_load_contention``, ``full_load_contention``,
       ``granted_elsewhere``, ``single_offer`` and ``workload``, each alone
       at seeds 1 to 24; ``single_feed_rate`` and
       ``contention_taken_offer`` alone at seeds 1 to 8
     - see "Open misses"
   * - ``stall_short_runs`` alone at seeds 1 to 8
     - all pass, 100.00%
   * - ``stall_three_runs``, ``stall_two_runs``, ``stall_one_bank`` and
       ``stall_write_bank`` alone at seeds 1 to 16, ``full_port_drain`` at
       seeds 1 to 24, and the walker tests at seeds 1 to 16, on the RTL of
       f2b3f57 and the bench of d9ee526
     - all pass
   * - ``make hot-spot-draws`` (180 draws of ``hot_spot_drawn``)
     - none below 95%, 95.94% lowest
   * - ``hot_spot_spread +spread_draws=15`` at seeds 1 to 12 (180 draws)
     - none below 95%, 97.09% lowest

Bank headroom
~~~~~~~~~~~~~


``full_port_drain`` keeps a port within a few slots of its whole allotment
while the link and the output both run at one flit per cycle. With all 512
slots credited (run 18, commit d8360ce) it gave 91.90% at the output in its
1-flit round and 97.10% in its 5-flit round, because the free slots of the
two banks drifted apart until the bank not read was full (specification,
"Memory"). With 448 slots credited (commit ea69986) the default run gives
100.00% at the output and at the link on seeds 1 to 8.

The probe ``+drain_all_lengths +drain_window=20000`` (one round of 20,000
cycles for each length from 1 to 16) shows where the headroom ends. At seeds
11 to 22 (commits 532a2e8 and 97326f2, which differ in documents only), 192
rounds in all, the output fell below 99.9% in two rounds of 3-flit packets
(99.74% at seed 15, 99.78% at seed 16) and to 99.91% in one of 7-flit
packets. A trace of seed 15 on a scratch copy of the RTL with a print added
shows bank skips from about 12,000 cycles into the window, after the free
slots of the two banks had drifted 82 apart. The link also fell to 99.65% to
99.83% in five rounds in which the output kept 100.00%. In the three of them
that were traced (seeds 11, 13 and 14) the upstream held a flow on an Xoff
from the port's own isolation queue in every idle cycle, which is the
isolation at work rather than the banks. The balance has no restoring
force, so the headroom covers the bench's windows and most of the long ones,
not any length of full-rate load at a nearly full port.

Cold flows beside a hot spot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three causes kept cold flows below 95% in some draws of ``hot_spot_drawn``
and ``hot_spot_spread`` before 47d7222, and two of them are mended:

* The descriptor lead of a standard queue whose backlog has outgrown its
  descriptor FIFO. The walker scout of the port (specification, "Link
  walkers") scans past the walker's full pool in fetch slots that nothing
  else takes, so the queue knows the descriptors of several packets ahead
  while it waits for a grant.
* Upstream credits taken by an isolation queue past its Xoff. With
  ``XOFF_LEVEL`` at 80, 32 of a VC's 112 credits lie above the Xoff level,
  so a flow that the upstream starts again after the Xon can overshoot by a
  packet and still leave room for a 16-flit cold packet.
* Head-of-line blocking between two outputs in one standard queue is not
  mended. A queue is read in list order and has requests toward one output
  at a time, so a packet for a loaded output holds back the packets behind
  it for another output. Reading out of list order would need a list per
  output in each standard queue, which the port's area does not allow.
  None of the 360 draws of ``hot_spot_drawn`` and ``hot_spot_spread``
  measured on f2b3f57 fails with it, but the three failing draws of
  ``hot_spot_cold_mixed`` do (see "Open misses").

On the RTL of cff027d ``make hot-spot-draws`` found two of its 180 draws
below 95% (94.31% at seed 5 and 94.85% at seed 11, run 28's own checks).
On f2b3f57, whose queue store keeps the scan ahead over short bank runs,
none of the 180 is below 95% (95.94% lowest). ``hot_spot_cold_mixed``
still fails in three draws (see "Open misses").

Open misses
~~~~~~~~~~~

Three rules of the interface note ("Latency and throughput") still fail at
the pins in cases that the bench holds. Their tests run in ``make
open-misses``, not in the bench list. Each figure below is from the RTL of
f2b3f57 and the bench of a6203fb, each test alone at the seeds given.

.. list-table::
   :header-rows: 1

   * - Rule and test
     - Result
   * - every flow keeps its offered rate beside a loaded output,
       ``single_feed_rate``
     - fails at seeds 1 to 8, 83.33% lowest (link 0's flow toward an
       output that only it feeds)
   * - cold flows keep 95% beside a 4:1 hot spot,
       ``hot_spot_cold_mixed``
     - fails at mixed seeds 96, 226 and 422 (84.01%, 64.70% and 88.40%);
       344 and 573 pass (99.90% and 98.57%), and ``make hot-spot-draws``
       finds none of its 180 draws below 95% (95.94% lowest)
   * - an output under contention sends in 99.9% of the counted cycles,
       ``contention_taken_offer``
     - fails at seeds 1 to 8, 98.69% lowest
   * - the same rule, ``partial_load_contention`` at seeds 1 to 24
     - fails at seeds 2, 10, 14 and 17, 99.66% lowest
   * - the same rule, ``granted_elsewhere`` at seeds 1 to 24
     - fails at 15 seeds, 99.76% lowest
   * - the same rule, ``single_offer`` at seeds 1 to 24
     - fails at 7 seeds, 99.77% lowest
   * - the same rule, ``full_load_contention`` at seeds 1 to 24
     - passes at every seed, 99.93% lowest
   * - ``workload`` at seeds 1 to 24
     - passes, cold flows on the victim's output 95.27% lowest

The rate and contention misses come from the allocator's claims
(specification, "Allocator and crossbar"). An output whose holder is about
to drain claims every port with a packet waiting for it, and a claimed port
may take from another output only a packet that fits its room. At full
load the room of the port next in line is the holder's few remaining flits
less the 8-flit margin, so an output that only this port feeds gets one
packet in each round of the loaded output's turns. In the 5-flit round of
``single_feed_rate`` that is 0.25 of the 0.30 offered, 83.33%, and output 2
idled in 3,750 of 5,000 cycles with link 0's packet waiting. An output
with packets in two ports or more is exempt from claims, so it can take
the port that a contended output needs next, which is one cause of the
``granted_elsewhere`` and ``single_offer`` misses.

The three ``hot_spot_cold_mixed`` draws fail on the allocator of c724cdc as
well (80.06%, 67.13% and 91.12%). Traces of draw 226 show the cold flow's
packets behind packets for another output in the same standard queue of
VC0 for 2,548 of the 6,000 cycles, and behind hot packets for 1,516, while
claims held its output back in 101. This is the head-of-line blocking of
"Cold flows beside a hot spot", with the 64-flit turns of the other output. In ``contention_taken_offer`` the target offers itself to a port
that takes another output round-robin, and the second chance of a port
without an offer picks among outputs that may already be taken in the same
cycle. Prints of the allocator on scratch copies of the RTL also showed a
waiting port granted a long packet for another output before its own
packet for the target was whole.

The first round of ``single_feed_rate`` with 16-flit packets fails on the
RTL of c724cdc as well (88.00%): there the loaded output idles while link
0's VC0 is short of credit. Its cause was not traced further.

Trials on scratch copies of the allocator, none of which is in the design
(the last one is kept as a patch, see ``trials/README.rst``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - an output idle while claims hold back every ready request of it is
       exempt in the next cycle
     - ``single_feed_rate``'s 5-flit round and ``hot_spot_drawn`` pass,
       but the 16-flit round of ``full_load_contention`` fails (84.62%): the
       exempt output takes port 0 as the loaded output hands over to it,
       and the loaded output's round robin then ranks port 0 last
   * - claims only on the holder and the first waiting ready port
     - the 5-flit round passes; ``full_load_contention`` fails at 5 of 12
       seeds and ``partial_load_contention`` at 12 of 12
   * - claims released while another whole waiting packet lies in a ready
       port with no request elsewhere
     - the 5-flit round passes; ``full_load_contention`` fails at 5 of 12
       seeds and ``partial_load_contention`` at 12 of 12, because that
       port's packet can be short and the released ports take long ones
   * - a second chance among outputs not taken in the first pass
     - ``granted_elsewhere`` improves (1 of 12 seeds fail), but
       ``single_offer`` fails at 6 of 12 and ``contention_taken_offer`` at
       7 of 8, and it adds a round-robin stage to the grant path
   * - the first trial with a claim on the first waiting port that never
       lapses
     - ``granted_elsewhere`` fails at 12 of 12 seeds, 31 to 77 idle cycles
   * - exact rooms (reach less 6 flits on a port that is not busy), reaches
       that count busy ports ahead, and a holder kept on its output while a
       second request of it waits
     - ``single_feed_rate`` passes at seeds 1 to 12, the 16-flit round
       included; ``contention_taken_offer`` still fails at seeds 1 to 8;
       the central partition synthesizes 92 um2 over its outline

Weaknesses
~~~~~~~~~~

* Which layout a round of ``stall_write_bank`` gets depends on how the VC1
  backlog splits between its queues. ``stall_two_runs`` sets up the layout
  of a run in each bank on purpose. The walkers' lead to spare in these
  layouts was not measured on 47d7222.
* ``stall_two_runs`` places its second run by timing at the pins. The
  seven cycles of lead come from the port's pipeline (two cycles from the
  link to the write and five from the read to the tile output, as traced on
  4816052), and the due cycle of output 3's first flit from output 1's
  latency in the same round. A change of either moves the edge of the second
  run by a flit or more, and no check at the pins would notice it.
* ``full_load_contention`` draws nothing that changes the timing of its
  16-flit and 0.9-load rounds, which give the same figures at every seed.
  The 0.9-load round keeps the phases of one traced draw, so a change of
  timing elsewhere can move it off the miss, and it then fails only if no
  cycle is counted. With the generators in step, 5-flit packets at full
  load passed (3,306 of 3,306 cycles at seed 1) and 2-flit packets counted
  no cycle, so neither length is a round.
* On the RTL of 47d7222 the 0.9-load round of ``full_load_contention``
  counts no two-port cycle, so its two-port bar is not applied there and the
  round is judged on 87 any-port cycles alone. The any-port count runs in
  that round only.
* The flow bar of ``full_load_contention`` assumes that a turn ends within
  64 flits. It does not tell a flow that lost cycles from one that waits
  for a turn at the window's end, within those 64 flits.
* ``hot_spot_spread`` missed in about one draw in sixty on 4816052, and the
  list runs the draw found to fail there at its seed. A design that passes
  that draw need not keep the rule, so it is judged over many draws
  (``+spread_draws`` and ``+spread_seed``, 180 on f2b3f57), as ``make
  hot-spot-draws`` does for ``hot_spot_drawn``. Neither count of 180 draws
  is in the sign-off command's bench list, and only ``make hot-spot-draws``
  is an own check of ``make signoff``.
* ``contention_holder`` counts no cycle in its second round (0 of 0), so its
  bar of 99.9% is never applied there. This is a gap of the test, not a
  pass.
* Which bank a flit takes and whether a read is skipped cannot be seen at
  the pins, so ``stall_one_bank`` does not show that every VC0 flit went to
  one bank, and the bank part of the port's steady and whole flags is not
  exercised.
* ``walker_race`` depends on exact timing. The walker changes of 3ed9788
  (same-cycle retake) can have moved the race out of its rounds without any
  check failing. We did not search for it again.
* ``stall_three_runs`` places its runs by timing at the pins, as
  ``stall_two_runs`` does, and takes the same seven cycles from the link to
  the tile output and the same latency on outputs 2 and 3 as on output 1.
  The layout that it prints is the one that the bench means to build, not
  one read from the RTL. On c724cdc only a few shapes failed (a last run of
  three to six words, then up to three single words), and its rounds are
  built around them. It sends one-flit packets on VC0 of link 0 only, and
  checks output 0 and not the link.
* ``stall_short_runs`` builds its layouts by timing at the pins, as
  ``stall_three_runs`` does. Its drawn rounds passed on cff027d as well,
  and only the rounds with single words before the last run failed there.
  A scratch probe with the start of each turn drawn over eight cycles
  (2,400 rounds at seeds 21 to 24, and 1,200 with the recipe's alignment at
  seeds 31 and 32) failed 33 rounds on cff027d and none on f2b3f57, so the
  probe covers more than the test.
* ``partial_load_contention`` judges each round at 99.9% on 100 to 900
  counted cycles, so one idle cycle fails a round. Its draws depend on the
  tests run before it, so a seed gives other rounds alone than in the list.

Failures seen on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check below was seen to fail on the bad input given. A copy of the RTL
means a copy in the build folder, never committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``output_contention`` rate per phase
     - ``+drain_period=8``
     - every phase fails, 13.45% to 15.55%
   * - ``output_contention`` backlog before the window
     - copy of the RTL with ``rx3_credit`` tied low
     - every phase fails, port 3 holds 0 flits
   * - ``stall_backlog`` rate
     - ``+drain_period=8``
     - fails, output 1 at 49.00% and link 0 at 85.10% (2 flits)
   * - ``stall_isolated`` rate
     - ``+drain_period=8``
     - fails at 15.01%
   * - ``stall_one_bank`` rate per phase
     - ``+drain_period=8``
     - every phase fails, 18.36% to 31.37%
   * - ``output_sharing`` rate per phase
     - ``+drain_period=8``
     - every phase fails, 11.17% to 21.17%
   * - ``victim_rate_pct`` at 95%
     - ``+drain_period=8``
     - fails at 21.59%
   * - cold packets of the warm-up left within 4,000 cycles
     - ``+drain_period=8``
     - fails in both windows
   * - gapped phase of ``output_contention`` and ``output_sharing``
     - copy of the RTL whose allocator hands an output over without the
       whole-packet rule (``recent_partial`` left out of ``drained``)
     - both fail on output 0: a head of one port inside a packet of
       another, 40 scoreboard errors and the crossbar's
       ``head_after_tail`` assertion
   * - ``full_port``, outputs taken from the full port
     - copy of the RTL with output 2's count of unread tails starting at
       512, so that the output changes port only on steady reads
     - fails, link 1's packets not delivered within 300 cycles
   * - ``full_port``
     - copy of the RTL that keeps a bank's reservation after the write that
       fills the bank
     - fails, a held flit is overwritten
   * - ``walker_drain`` order and single delivery
     - copy of the RTL that stores a fetched word which the read takes in
       the cycle it arrives
     - fails in round 11: a VC1 packet leaves twice and later ones out of
       order, and one is never delivered
   * - ``walker_scan``
     - copy of the RTL that pushes a read's flagged descriptor even when
       the scan has passed the word
     - fails: watchdog, with the port's refill assertions
   * - ``iso_refill``
     - copy of the RTL in which a head pushes its descriptor at lookup
       while one is missing if a refill push comes in the same cycle
     - fails in round 6: a packet is never delivered, and ``FLITS_OUT`` of
       port 0 reads 7 for 8 flits in
   * - ``full_resume`` and its fill check
     - copy of the RTL that keeps a bank's reservation after the write that
       fills the bank, and the first version of the test, without the
       top-up
     - fails: body flits with no packet started on outputs 0 and 3, and
       port 0 held 494 flits
   * - ``handover_gap``
     - copy of the RTL whose drain rule leaves out the grants of packets
       not yet whole
     - fails: wrong data where a head was due and body flits with no packet
       started on output 0, with the crossbar's assertion
   * - pool holds at most ``POOL_DEPTH`` words (port assertion)
     - copy of the RTL that stores both arrivals when one entry is free
     - fails in ``walker_scan``, with the scoreboard (a head inside a
       packet)
   * - at most one arrival beyond the pool (port assertion)
     - copy of the RTL that counts room without the bank 1 fetch in flight
     - fails in ``stall_isolated``, with a watchdog
   * - a bank leaves the other at least one pool entry (port assertion)
     - the RTL of 1074a86
     - fails in ``stall_one_bank``, a bank holding eight words
   * - the tail register's descriptor pushed once (port's refill
       assertion)
     - copy of the RTL whose refill flag is not cleared after the scan
       pushes it
     - fails in ``walker_drain`` and ``stall_backlog``, with the port's
       refill and missing-count assertions and the scoreboard
   * - ``held_messages``
     - copies of the RTL that keep a pending Xoff when its Xon falls due,
       keep a pending Xon when the next Xoff falls due, or make no record
       for a key already present
     - fails in each case
   * - ``reg_inflight_reset``
     - copy of the RTL with the register port's ``outstanding`` flag left
       out of the reset, and a wrong read-back value
     - fails: no acknowledge for the write, and the read-back
   * - link-state, error and message-ready checks
     - the RTL of 0111f29, with those pins tied to their idle values
     - ``tx_error`` with a corrupt tail, credits while ``rx_link_up`` is
       low, the closed packet, ``CLOSED_PACKETS``, the credit run after
       the link comes up, ``DROPPED_BODY`` for a short head, flits after
       ``tx_ready`` fell and the storm's queues each fail
   * - the same checks against a wrong expectation or a broken pin
     - filler data expected as ones, 21 held flits expected instead of 20,
       ``tx0_msg_ready`` held low
     - each fails, the last with a message not taken in 400 cycles
   * - ``marker_other_output`` and the scoreboard's flow order
     - copy of the RTL whose standard-queue markers start at zero
     - ``marker_other_output`` fails with 16 packets of the new queue out
       early, and ``isolation`` and ``marker_vc3`` fail with packets out of
       order at the scoreboard
   * - a marker never above its queue's unrequested packets (port
       assertion)
     - copy of the RTL that loads the standard-queue marker two packets high
     - fails in ``marker_other_output`` on every cycle with the marker set,
       and the run hangs
   * - no request from a waiting isolation queue (port assertion)
     - copy of the RTL whose hold ignores the waiting flag
     - fails in ``marker_other_output``, 16 times
   * - ``root_tokens``, ``output_credits``, ``notify_low_vc``,
       ``reset_backlog``, ``open_tail``, ``open_queues``, ``marker_vc3``
       and ``iso_turns``
     - mutants of the central partition and the port, and copies of the
       RTL with each survivor written in by hand
     - fail as listed under "Mutants"
   * - ``port_messages``
     - mutants 1 and 29 of the tile's draw at f62b6f5 (an isolation message
       of port 0's fourth way dropped while another waits, and a lost Xoff
       state in port 2's last way)
     - the seed 7 run stops at its time limit with the first and reports 40
       errors in ``port_messages`` with the second
   * - ``way_records``
     - copies of the RTL in which no entry 0 takes the new queue number when
       its record is renewed, or no entry 6 takes its VC at allocation
       (the tile's survivors 27 and 103, in every port), and those mutants
       in the tile's draw at 6b72295
     - with the first, each port's packets through an Xoff of its released
       records are not delivered within 400 cycles and the run ends at the
       watchdog. With the second, a packet of the VC1 queue in way 2 of the
       second set leaves while its renewed record holds it in Xoff, in
       every port. The draw fails as listed under "Mutants".
   * - ``peer_ways``
     - copies of the RTL in which entry 0 ignores its marker on way 1, or
       entry 2 loses its marker on way 0 (the tile's survivors 25 and 99,
       in every port), and those mutants in the tile's draw at 6b72295
     - on every port, both packets of the longer key leave while they had
       to wait, and the scoreboard reports them out of order in their flow.
       The draw fails as listed under "Mutants".
   * - ``iso_rotation``
     - copy of the RTL with bit 0 of ``iso_pointer`` left out of the
       round-robin compare (the port's survivor 31 at 62c86e9)
     - fails, 16 packets of one queue leave in a row (``iso_turns`` reports
       3 on the same copy)
   * - ``open_ways``
     - copies of the RTL in which ``occupied`` ignores an open VC0 packet
       for entry 3, or an open VC3 packet for entry 1 (the port's control
       survivors 106 and 110)
     - fails with either: ``ACTIVE_QUEUES`` reads 0 or 8 where 8 or 0x0a
       is due, and ``RELEASES`` is one high. ``open_queues`` passes on both
       copies.
   * - ``iso_backlog``
     - copy of the RTL whose walker 3 never takes queue 7 (the port's
       survivor 30)
     - fails, the backlog leaves output 2 at 17.27%
   * - ``walker_join``
     - copies of the RTL whose walker 2 makes no held push with an empty
       scan, or compares the pool's stale newest word with the tail when
       its bank has no word in the pool (the port's survivors 25 and 32)
     - fails in every round, the last packet 6 cycles after the one before
   * - ``walker_yield``
     - copy of the RTL whose walker 2 never gives an isolation queue back
       to its standard queue (the port's survivor 0)
     - fails, the VC2 backlog leaves output 1 at 17.91%
   * - ``walker_race``
     - copy of the RTL whose scan may step in the cycle in which its walker
       leaves (09f4b05's change undone)
     - fails alone and in the seed 1 run, the race reached in all four
       rounds: 89 packets never leave in the fourth round, and about 240
       assertion errors (a refill of queue 6 into a full FIFO, the missing
       count below zero, the allocator's ``tail_needs_grant`` and
       ``read_before_passed``). Every other run of the list passes on that
       copy.
   * - ``sparse_holder``
     - copies of the RTL in which bit 1 of the sum of the two recent grant
       counts is stuck at 1 where a one-flit grant is judged, for port 2 and
       output 1 alone (the central partition's survivor 30) or for every
       port and output
     - fails in the round of port 2 and output 1 with the first, and in
       all four rounds with the second, the output idle in 300 of 3,000
       cycles each time
   * - ``credit_steps``
     - copies of the RTL whose credit flag is low after every grant, for
       output 1's VC0 alone (the central partition's survivor 20) or for
       every output and VC
     - fails in round 3 with the first, and on every output with the
       second
   * - ``lapsed_turn``
     - copies of the RTL in which ``turn_open`` never falls, on output 3
       alone (the central partition's survivor 9) or on every output
     - fails on output 3 with the first and on every output with the
       second, the waiting port's packets leaving after the holder's late
       one
   * - fourth round of ``hot_spot_cold``
     - copy of the RTL before the reserved way (4958d0b's parent), whose
       own detection may take the last free way of a set
     - fails at seeds 1 to 4 and 6 to 8 (49.90% to 79.62%), passes at seed
       5 (97.33%)
   * - ``detect_reserve``
     - the same copy
     - fails with 10 errors, alone and in the seed 3 run: own detection
       takes the fourth way in ports 0 and 1 (``ALLOCATIONS`` 4,
       ``ACTIVE_QUEUES`` 0x0f) and ``DROPPED_NOTIFY`` stays at 0
   * - ``detect_turns``
     - copy of the RTL before the detection turn fix (0962f47's parent)
     - fails with 6 errors, alone and in the seed 3 run: ``ALLOCATIONS``
       stays at 2 in ports 0 and 1 (``ACTIVE_QUEUES`` 0x03 and 0x30),
       because VC1 and VC3 of port 0 and VC0 and VC2 of port 1 are never
       asked for
   * - ``reset_counts``
     - copy of the RTL whose receive stage leaves its select counts out of
       the core reset
     - fails with 4 errors, alone at seed 4: ``ALLOCATIONS`` stays at 0 in
       every port with 20 flits on VC0, because the counts start unknown.
       With the counts also set to zero at time zero, it fails with 8
       errors: each port reads 3 allocations with 12 flits per VC, and
       still 3 with 20 on VC0
   * - ``hot_spot_spread``
     - the RTL of 4816052, draws seeded by 46 in the seed 2 run
     - fails in the first draw (92.82%), passes in the second (99.38%)
   * - ``full_load_contention``
     - the RTL of 4816052
     - fails in every round of the seed 5 run, busy down to 28.57% and
       the worst flow at 78.21%, and round 3's any-port count at 84.29%
   * - ``stall_two_runs``
     - the RTL of 4816052, with a backlog laid out as a run in each bank
     - fails in every round at seeds 1 to 8 alone (74.36% to 93.94%) and
       in the stall run (81.82% to 88.24%)
   * - ``partial_load_contention``
     - the RTL of c724cdc, whose outputs claim one or two waiting ports
       with the holder's flits alone
     - fails at seeds 1 to 8 alone (6 to 12 of 25 rounds, 94.16% lowest)
       and in the seed 5 run (12 rounds, round 0 with 4 of 540 counted
       cycles idle); of 253 idle cycles printed at seeds 1 to 8, 240 had
       every waiting port reading a packet for another output that was
       granted after its packet for the target was whole
   * - ``stall_three_runs``
     - the RTL of c724cdc, with a backlog laid out in three to five runs
       across the banks
     - fails at seeds 1 to 8 alone and in the stall run: rounds 6 and 22
       at every seed (96.00% to 96.97%), five-turn rounds 21, 25 and 29 at
       some seeds
   * - ``reset_drops``, ``DROPPED_BODY`` after the reset
     - copy of the RTL whose receive stage leaves ``event_drop`` out of
       the core reset
     - fails with 12 errors at seeds 1 to 8 alone and in the seed 4 run:
       every port reads 1 after the reset and 4 after three more dropped
       flits, because the drop event of the last cycle before the reset is
       held through it and counted in the first cycle after it
   * - ``reset_drops``, link rate before the reset
     - copy of the bench whose dropped flits leave every second cycle
     - fails with 4 errors, 50 flits in 100 cycles on every link
   * - chain trace of ``scripts/check_floorplan.py``
     - the port's placed DEF of run 24 with the link into
       ``u_table.notify_valid_q`` cut (its ``SI`` taken off the net)
     - fails: chain 1 ends after 2,345 flops, 5,518 of 6,347 flops on
       chains. The uncut DEF passes with 3,173 and 3,174 flops, the link
       from the reset synchronizer's flop found 10 buffer levels deep
   * - ``make open-misses``
     - the design of a6203fb, which misses the rules of its runs
     - fails: the seed 5 run with ``contention_taken_offer`` and
       ``single_feed_rate`` and the three ``hot_spot_cold_mixed`` runs
       fail. With ``tb/open_misses.txt`` empty it fails with "no runs"
   * - ``stall_short_runs``
     - copy of the RTL of f2b3f57 whose fetch room ignores a read that
       frees a pool entry (``room_freed`` never set)
     - fails in the stall run (round 22, 93.33% for runs of 4, 1, 4, 4
       and 1 words)

Metal revision
~~~~~~~~~~~~~~

The low byte of ``IDENTITY`` comes from eight tie cells that a change of the
metal layers can move (see "Register port" in the specification). We checked
it on a trial build on branch ``revision``, from the RTL of commit 1875416
with the partitions of release 1.2 unchanged, as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - top synthesis
     - 5,096 cells (5,051 in release 1.2), eight ``TIELOx1_ASAP7_75t_R`` in
       ``u_config_bus.u_metal_revision``, one for each bit
   * - ``make views``
     - passes. The sixteen ties reach ``6_eco`` named, in place and under
       dont_touch, and the tap report meets every budget
   * - sign-off ``equiv``, ``rtl`` and ``structure`` on the handed-off top
     - pass, with nothing left unproved
   * - sign-off ``lock``, ``design`` and ``bench`` on the RTL
     - pass, 16 of 16 bench items, with the figures of release 1.2
   * - the metal revision check of the own checks on ``6_eco.def``
     - passes, revision 0x00, each tie drives ``held_rdata[N]`` alone
   * - the targets check, with the flat timing of ``make views``
     - 17 of 17 met, flat hold +5.1 ps at the fast corner as in release
       1.2, the top's hold buffers at 9.9% of its cell area (8.9% in
       release 1.2) against the limit of 10%, with release 1.2's delay cells
       still in the flow (run 17, with the balanced clock, has 0.8%)
   * - the four-state reset check and the n-well check of the tile's GDS
     - pass, 5,412 wells, each with a tap
   * - the bench's ``registers`` test in the simulator on the handed-off
       netlist, with the partitions as RTL
     - passes
   * - the same with bit 3 moved to its TIEHI (``set_metal_revision.py``)
     - every ``IDENTITY`` read gives 0x51430108 (four errors of the test,
       which expects 0x51430100), and nothing else differs
   * - ``make top-metal-revision`` with 0x08 and with 0x81, on a copy of
       the handed-off database
     - only the moved nets are routed again (V1, M2, V2 and M3), the router
       reports no violation and the check reads 0x08 and 0x81. The
       sign-off's ``frozen`` check with ``keep = ["base_layers"]`` against
       ``6_eco.def`` passes with 0 changes on both (its figures give one and
       two nets rerouted, no cell moved or resized, and as many cells added
       and removed)
   * - the bench's ``registers`` test on the routed 0x81 netlist
     - every ``IDENTITY`` read gives 0x51430181

The metal revision check was seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - release 1.2 (run 16), ``6_eco.def``
     - fails, no ``metal_revision_N`` cell for any of the eight bits
   * - copy of the trial ``6_eco.def`` with ``metal_revision_5_opposite``
       one site to the right
     - fails, the pair of bit 5 does not abut. The sign-off's ``frozen``
       check fails on the same copy (the cell gone and new)
   * - copy with the nets of bits 1 and 2 crossed at their ties
     - fails, each tie reaches the other bit's ``held_rdata``
   * - copy with both ties of bit 6 on its net
     - fails, two ties drive the net
   * - copy without ``metal_revision_4``
     - fails, the cell is missing
   * - the placement stage on release 1.2's top netlist (its revision step,
       not the check)
     - stops, ``tie cells for bits , 0 to 7 expected``

Not run on this build: the rest of the sign-off (timing, layout and decks),
gate-level simulation of the whole bench list, coverage and mutants, and the
scan shift through the partitions, whose layouts are those of release 1.2.
The top's hold buffer share is 0.1 points under its limit, so a later change
of the top's logic may need its hold repair looked at again.

Coverage
--------

Coverage of each partition is measured by the sign-off over the runs of its
own bench list, built with line coverage in Verilator. A failing run stops
the measurement. The figures below are those of the partitions' release runs
(run 13, commit 9d01109), where every run passes.

.. list-table::
   :header-rows: 1

   * - Partition
     - Lines
     - Branches
   * - ``qm_port``
     - 99.86% (1,385 of 1,387)
     - 99.10% (438 of 442)
   * - ``qm_central``
     - 100% (646 of 646)
     - 100% (183 of 183)

Four branches of the port were not reached:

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
hang. It draws only when every run of the list passes with no mutant on.
Until c409382 ``stall_isolated`` failed, and every figure up to the tile's
draw at f62b6f5 was made with ``signoff run signoff/NAME.toml --only mutants`` on a
local copy of the bench lists with the runs that failed at the time left
out, and that copy was never committed. Up to the tile's draw at 594ce38
these were ``output_contention`` and ``stall_backlog``, which left ten
runs, and those draws predate the shared walker pools of 3a1d43a. The tile's
draw at f62b6f5 was made on the released RTL with only the
``stall_isolated`` run left out, which left eleven runs. The draw repeats
itself, because each mutant follows from the text of its own expression.

A mutant changes one bit of one instance. In the tile's draw an isolation
table mutant therefore names one entry of one port (for example the
``sent`` flag of entry 3 of port 0), and a test catches it only if that
port uses that entry in that way. ``port_messages`` runs its cases on every
port and fills every way of both sets for that reason, and ``way_records``
and ``peer_ways`` run on every port as well.

.. list-table::
   :header-rows: 1

   * - Partition
     - Bench commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``qm_central``
     - b02edee
     - 20 of 30
     - 15 of 20
   * - ``qm_central``
     - b24030f, with ``output_sharing``, ``root_tokens`` and
       ``output_credits``
     - 25 of 30
     - 18 of 20
   * - ``qm_central``
     - 9d01109, release run 13
     - 26 of 30
     - 18 of 20
   * - ``qm_central``
     - c9707fe, scratch list without ``full_port_drain``
     - 26 of 30
     - 16 of 20
   * - ``qm_central``
     - 35d7ad8, with ``credit_steps``, ``lapsed_turn`` and four rounds of
       ``sparse_holder``, scratch list without ``full_port_drain``
     - 29 of 30
     - 16 of 20
   * - ``qm_port``
     - b02edee
     - 20 of 30
     - 17 of 20
   * - ``qm_port``
     - 69e8eeb
     - 24 of 30
     - 17 of 20
   * - ``qm_port``
     - 670dc64 (sign-off run r08)
     - 22 of 30
     - 17 of 20
   * - ``qm_port``
     - 9bf1d95, with ``notify_low_vc``, ``reset_backlog``, ``open_tail``,
       ``open_queues``, ``iso_turns`` and ``marker_vc3``
     - 26 of 30
     - 20 of 20
   * - ``qm_port``
     - 62c86e9 (RTL of run 11)
     - 22 of 30
     - 18 of 20
   * - ``qm_port``
     - 09391bd, with ``iso_rotation`` (one pair of ways), ``open_ways``,
       ``iso_backlog`` and ``walker_join``
     - 25 of 30
     - 20 of 20
   * - ``qm_port``
     - 9d01109, release run 13, with ``iso_rotation`` over three pairs
     - 25 of 30
     - 20 of 20
   * - ``qm_port``
     - 9e54f76, with ``walker_yield``
     - 26 of 30
     - 20 of 20
   * - ``qm_tile``
     - 594ce38
     - 23 of 30
     - 13 of 20
   * - ``qm_tile``
     - f62b6f5, with ``port_messages`` and the new egress ports of
       ``root_tokens``
     - 27 of 30
     - 14 of 20
   * - ``qm_tile``
     - 62c86e9, the marker rule of 1298579, all twelve runs
     - 25 of 30
     - 15 of 20
   * - ``qm_tile``
     - 6b72295, with ``way_records`` and ``peer_ways``
     - 27 of 30
     - 17 of 20

The port's draw at 9bf1d95 meets both bars. Its RTL is that of 670dc64,
and every run of its ten passed with no mutant on, in 33.2 s of simulation
together. The tile's draw at f62b6f5 met both bars as well, with 27 of
30 over all modules (mutants 3, 15, 23 and 24 proved equivalent) and 14 of
20 in control logic. Mutants 1 (the ``sent`` flag of entry 3 of port 0)
and 29 (``xoff_sent`` of entry 7 of port 2), which survived the list of
0230d81, are caught by the four-way case of ``port_messages``. The run stops
at its time limit with the first and reports 40 errors in
``port_messages`` with the second. The central partition was not drawn
again on the released RTL, so its last figures are those of b24030f.

The tile's draw at f62b6f5 ran on the released RTL with eleven runs, in
59.4 s of Verilator wall time together. The marker rule of 1298579 changed
the port after that, and the draw moved with it. The tile's two later draws
were made by the sign-off's own command on the full list of twelve runs,
with no local copy. At 62c86e9 (``--only
lock,design,bench,coverage,mutants -j 3``) every run passed with no mutant
on, in 137 s of Verilator wall time together, and the draw caught 25 of 30
over all modules (mutants 3, 15, 23 and 24 proved equivalent), below the
bar, and 15 of 20 in control logic.

At 6b72295 (``--only lock,design,bench,mutants -j 3``) ``way_records`` adds
3,305 cycles to the seed 6 run and ``peer_ways`` 5,658 cycles to the
register run. Every run passed with no mutant on, in 134 s together, and
the draw catches 27 of 30 over all modules and 17 of 20 in control logic,
which meets both bars. The four survivors that the new tests answer fail
as follows:

* All 25 and control 99: ``peer_ways`` reports both packets of the longer
  key out of order and left while they had to wait, on port 1 in the
  second arrangement and on port 3 in the first.
* All 27: the seed 6 run ends at the watchdog of ``way_records``, because
  port 1's packets through an Xoff of a released record are never sent.
* Control 103: a packet of port 3's VC1 queue in the third way of the
  second set leaves while its renewed record holds it in Xoff.

Survivors of the tile's draw at 62c86e9, with the test that now catches
each or the reason none does:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it breaks
     - Answer
   * - all 4, ``u_port0.u_store``: bit 3 of one bank's pool count stuck
       at 0 where the two banks' counts are added
     - Nothing. A bank's count never exceeds seven, because the bank limit
       leaves the other bank one of the eight entries (port assertion), so
       bit 3 is always zero.
     - None, equivalent in every reachable state
   * - all 14, ``u_station0``: reset value of ``vc_out`` is 1
     - ``tx0_vc`` reads 1 during a core reset and in the first cycle after
       it, while ``tx0_valid`` is low.
     - None. The interface gives ``tx{o}_vc`` a meaning only with a flit.
   * - all 25, ``u_port1.u_table``: the marker of entry 0 on its peer in
       way 1 ignored for the waiting flag
     - A queue of a longer key in the first way of the first set does not
       wait for the packets of its prefix queue in the second way, so it
       overtakes them.
     - ``peer_ways``, second arrangement
   * - all 27, ``u_port1.u_table``: entry 0 keeps its old queue number
       when an isolation message renews its downstream record
     - After a downstream release and a new isolation message for the same
       key and VC, an Xoff of the new number is ignored and one of the old
       number stops the queue.
     - ``way_records``
   * - all 31, ``u_port1.u_store``: reset write of ``next_desc[7]`` goes
       to entry 5
     - Entry 7 keeps its descriptor through a core reset. That descriptor
       is used only beside a cleared valid or missing bit, so nothing at
       the pins changes.
     - None, equivalent
   * - control 93, ``qm_request_fifo`` of port 1 and output 2: free flag
       of the last entry ignores that the entry is filled
     - Only a push into a full FIFO without a pop, which the FIFO's
       ``no_overflow`` assertion rules out.
     - None, equivalent in every reachable state
   * - control 99, ``u_port3.u_table``: the marker of entry 2 on its peer
       in way 0 rewritten in every cycle with the value of an allocation
       elsewhere, which is zero unless a longer key is being allocated
     - A queue of a longer key in the third way of the first set does not
       wait for its prefix queue in the first way.
     - ``peer_ways``, first arrangement
   * - control 100, ``u_port0.u_store``: ``held_clear[9]`` stuck at 0
       where a write into the bank of the queue's newest flit clears
       ``next_desc_missing``
     - Only when the walker pushes the held successor descriptor of queue 9
       (the second way of the second set) in the same cycle as a write to
       that queue into the bank of its newest flit. The missing flag then
       stays set, and the descriptor can be pushed a second time.
     - Not caught. A sweep that drained that queue's backlog at one flit
       every one to three cycles while its packets kept arriving was tried
       and not kept. A probe in a copy of the RTL saw three held pushes of
       queue 9 in its 8,555 cycles, none of them beside a write to the
       queue.
   * - control 101, ``u_port2.u_receive``: the select count of queue 5
       counts a flit taken in the first cycle of a core reset
     - Nothing. The count is cleared in the next cycle of the reset, and
       the interface holds ``rst_core_n`` low for at least four cycles.
     - None, equivalent under every reset that the interface allows
   * - control 103, ``u_port3.u_table``: the allocation never writes the
       VC of entry 6, whose enable takes the inverted reset
     - A queue in the third way of the second set keeps VC0, so the
       packets of its key on another VC pass it by.
     - ``way_records``, whose queue in that way is on VC1

Survivors of the central partition's draw at b02edee, with the test that
now catches each or the reason none does:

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
     - ``root_tokens``: no notification for port 2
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
     - ``lapsed_turn``, which knows from its own timing that the holder had
       no request while another port waited (survivor 9 at c9707fe, below),
       and ``ended_turn``, which fails on mutant 17 of the draw at 2de9b0a
       with the same effect on output 1. Neither was run on these two.
   * - 20, ``qm_allocator``: output 1's VC0 credit flag low in the cycle
       after a grant
     - a grant a cycle later when the count's low four bits do not cover
       the next packet, which costs a one-flit backlog a cycle after every
       grant that leaves a multiple of 16 credits
     - ``credit_steps`` (survivor 20 at c9707fe, below)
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

The central partition's draw on c9707fe, made on a scratch copy of the
bench list without ``full_port_drain``, caught 26 of 30 over all modules
and 16 of 20 in control logic. The sign-off's mutated netlist names the
output and port of each survivor of all modules, and the answers below were
seen to fail under the simulator on a copy of the RTL with that change
written in by hand:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it breaks
     - Answer
   * - all 9
     - the new-holder condition stuck at 1 in the next value of
       ``turn_open`` of output 3
     - Output 3's turn never ends. A holder that has run out of requests
       while another port waits takes the output again with a request that
       comes before the change of port.
     - ``lapsed_turn``: the three packets of port 0 leave after the late
       packet of port 3
   * - all 20
     - the credit flag of output 1's VC0 low after every grant on VC0
     - In the cycle after a grant, a VC0 request waits when the low four
       bits of the count do not exceed its length, as above.
     - ``credit_steps``, round 3: output 1 at 68.00%, 58.00%, 60.00% and
       90.00% with 72, 71, 70 and 57 slots. ``output_shares`` sweeps
       output 0 alone.
   * - all 26
     - bit 26 of the counter read data stuck at 0
     - Counts of 2^26 and more read wrong.
     - None. ``FLITS_OUT`` counts at most one flit per cycle and the
       fastest counters four events per cycle, so a count of 2^26 takes
       at least 16.8 million cycles, some 30 times the whole list.
   * - all 30
     - bit 1 of the sum of port 2's two recent grant counts stuck at 1
       where a one-flit grant for output 1 is judged
     - A one-flit grant that follows a single one-flit grant one or two
       cycles before counts as too many, so output 1 changes port late
       after a sparse holder.
     - ``sparse_holder``, round of port 2 and output 1: idle in 300 of
       3,000 cycles

The draw at 35d7ad8 (``signoff run signoff/qm_central.toml --only mutants
-j 4`` in a scratch clone whose list leaves out ``full_port_drain``) took the
same mutants. Every run passed with no mutant on, and the draw caught 29 of
30 over all modules and 16 of 20 in control logic, with two and one more
proved equivalent, in 1,389 s on a loaded machine. Survivors 9 and 30 fail
the contention run and 20 the register run with the lines given above, and
26 remains. Under Verilator the four rounds of ``sparse_holder`` take 4.9 s,
``credit_steps`` 3.1 s and ``lapsed_turn`` 0.3 s. The survivors 96, 102, 107
and 109 in control logic are not answered yet.

The sign-off's own draw in run 19 (commit 5190ca4, with every run of the
list) caught 25 of 30 at the central partition, under the bar, with 9, 17,
20, 26 and 30 alive. Mutant 17 inverts port 3's bit where output 1 closes an
ended turn, which keeps that turn open as 8 and 16 above do, and the
traffic of the list had moved with the allotment so that no test saw it.
``ended_turn`` fails on it. In run 20 (commit 1875f37) the central partition
caught 29 of 30 and 16 of 20, the port 26 of 30 and 18 of 20, and the tile
27 of 30 and 17 of 20. Run 21 (commit bff718c) drew the same six
survivors at the port, which we reasoned from the RTL (no copy with a
survivor written in was simulated):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test of the list sees it
   * - 4
     - bit 21 of ``DROPPED_BODY``'s read data held at 0
     - the bit shows only after 2^21 dropped flits, far beyond any run
   * - 17
     - the reset loop of ``next_desc`` writes entry q with bit 2 of q
       inverted
     - entries 8 to 11 keep their power-up value, and an entry is only
       used together with its ``next_desc_valid`` flag, which is reset
   * - 27
     - the reset value of ``request_output`` is 2 instead of 0
     - the value is compared only while the queue has outstanding
       requests, and the first request writes it
   * - 32
     - bit 0 of an output's isolation pointer held at 0 in the round robin
     - an odd-numbered isolation queue that was just served is taken again
       while it requests, so only the share between two isolation queues
       of one port toward one output changes, and no test measures that
       share. This is a gap of the list.
   * - 92, 102
     - one input of the free-slot tree of a bank (slot 173 held at 0, slot
       99 inverted)
     - the bank never uses that slot, and 255 slots of 256 are more than
       the bank needs under the allotment's headroom. With slot 99
       inverted the slot could be taken while full only after it was once
       written, which the tree never allows.

The tile's draw in run 21 caught 27 of 30 and 17 of 20. Its survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 31
     - the reset loop of port 1's ``next_desc`` writes entry q with bit 1
       of q inverted
     - the loop still writes every entry, so the change is equivalent
   * - 14
     - the reset value of station 0's VC field is 1
     - the field is read only with its valid bit, which is reset
   * - 101
     - port 2's select counts keep their value through a core reset
     - ``reset_counts`` (seed 4 run) now fails on a copy of the RTL whose
       counts go stale at a reset in mid-traffic, in every port
   * - 4, 93, 100
     - the top bit of a bank's pool count in port 0, a free flag of one of
       the central partition's request FIFOs, the clear of one missing
       flag in port 0
     - not reasoned

The central partition's four survivors in control logic (96, 102, 107 and
109, the same in runs 20 and 21) are not reasoned one by one here.


Survivors of the port's run r08, with the same columns (only ``dut.u_port0``
carries the mutant, so every test works on port 0):

.. list-table::
   :header-rows: 1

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

The survivors left at 9bf1d95 are 4, 15 and 25, which no test can catch,
and 28. Each new check was also seen to fail under ``tools/run_bench.sh`` on
a copy of the RTL with its survivor written in by hand, and to pass on the
RTL as it is. For example, ``reset_backlog`` reports a body flit with no
packet started on output 1, and ``iso_turns`` reports four packets of one
queue in a row. Under Verilator the departures of ``iso_turns`` come in
another order, and with survivor 28 no three packets of one queue leave in a
row, so it stays open.

The marker rule that counts requests (run 11) and the walker changes before
it moved the port's draw. We drew it again at 62c86e9, whose RTL is that of
run 11, with ``signoff run signoff/qm_port.toml --only
lock,design,bench,coverage,mutants -j 3`` and the whole list of twelve runs,
which all passed with no mutant on. It caught 22 of 30 over all modules
(mutant 26 proved equivalent, 5 and 6 set aside) and 18 of 20 in control
logic. Walker 2 serves standard queue 2 and isolation queues 6 and 10, which
are the third ways of the two sets. Survivors of that draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it breaks
     - Answer
   * - all 0
     - ``u_store.yield_walk[2]`` stuck at 0
     - Walker 2 keeps an isolation queue of its group when VC2's standard
       queue misses a descriptor. The hand-back acts only while no scanned
       word is left in the pool and the isolation queue still misses one.
       Under a drain the scan leads the reads, so this happens mainly in
       the cycles after the walker takes the queue, before its first word
       is scanned. With the change, VC2's standard queue refills from its
       reads alone for as long as the isolation queue waits.
     - ``walker_yield``. Variations of ``walker_join`` with 4-, 8- and
       16-flit packets in the isolation queue and 0 to 40 cycles between
       the two releases gave the same departures with and without the
       change, because the walker left the isolation queue only once it
       missed no descriptor.
   * - all 4
     - bit 21 of ``DROPPED_BODY`` stuck at 0 in the read data
     - The counter reads wrong only after 2,097,152 dropped body flits.
     - None. At one drop per cycle that is over 2 ms of core time.
   * - all 18
     - reset write of one ``u_store.next_desc`` entry goes to another
       entry (address bit 2 inverted)
     - As survivor 15 of r08, the entry keeps a descriptor through a core
       reset that is only used beside cleared valid and missing bits.
     - None, equivalent
   * - all 28
     - reset value of one ``u_request.request_output`` entry is 2
     - As survivor 25 of r08, nothing. The first request writes it.
     - None, equivalent
   * - all 25
     - walker 2 makes no held push while its scan is empty
     - A queue that walker 2 joins with the next descriptor held in the
       tail register of its oldest bank pushes it only when that word is
       read, one request loop later.
     - ``walker_join``
   * - all 32
     - walker 2's held push compares the pool's newest word of the bank
       with the tail even when that bank has no word in the pool
     - The held push is missed, as above, or made on a stale address.
     - ``walker_join``
   * - all 30
     - walker 3 never takes queue 7 as an isolation queue
     - The queue in the fourth way of the first set refills from its reads
       alone, so a backlog of one-flit packets leaves at one packet per
       request loop.
     - ``iso_backlog``
   * - all 31
     - bit 0 of ``iso_pointer`` stuck at 0 in the round-robin compare
     - As survivor 28 of r08. ``iso_turns`` still misses it under
       Verilator.
     - None, equivalent; ``iso_rotation`` was judged by the draws at
       9d01109 and 9e54f76 and leaves it (see below)
   * - control 106 and 110
     - ``u_table.occupied`` ignores an open VC0 packet for entry 3, or an
       open VC3 packet for entry 1 (survivors 106 and 110 of r08)
     - A queue is released while a packet into it is open.
     - ``open_ways``. With the way choice of the specification's "Receive
       and lookup" section, ``open_queues`` puts its VC3 queue in the first
       way and its VC0 queue in the third, so it no longer reaches them.

The same command at 09391bd, where the list carries ``open_ways``,
``iso_backlog``, ``walker_join`` and ``iso_rotation`` with its first pair of
ways only, drew the same mutants. Every run passed with no mutant on, in
146 s of runs together by the sign-off's count on a loaded machine.
It caught 25 of 30 over all modules, one short of the bar, and 20 of 20 in
control logic. ``walker_join`` caught 25 and 32 in the seed 1 run,
``iso_backlog`` caught 30 and ``open_ways`` caught 106 and 110. Survivors 0,
4, 18, 28 and 31 remain.

``iso_rotation`` at 09391bd paired the second and third ways of the first
set. Under Verilator it gave exact turns with and without survivor 31,
although the simulator's copy of the RTL with the whole compare changed
failed it with 16 packets in a row. The mutant's netlist takes bit 0 from
``iso_pointer`` of output 2 into the adder of the compare only, so the
compares that Yosys simplifies keep the true bit. 7fc6445 runs
``iso_rotation`` over three pairs of ways that include the fourth ways of
both sets. It passes on the RTL under the simulator, and neither a draw nor
a Verilator run with survivor 31 on has judged it yet.

The release run (run 13, ``signoff run signoff/qm_port.toml --release`` at
9d01109, with ``iso_rotation`` over three pairs) drew the same mutants again
and caught 25 of 30 over all modules and 20 of 20 in control logic, so
``iso_rotation`` does not catch survivor 31 either. The mutant's netlist
shows why no test can:

.. code-block:: text

   assign _00877_ = _06054_[0] & ~(_01010_[31]);          // _06054_ = iso_pointer[2]
   assign _06055_ = 3'h4 + { _06054_[2:1], _00877_ };
   assign _06056_ = 3'h4 > _06055_;                       // bit 4 of iso_above

The changed adder feeds only the compare of queue 4, the first isolation
queue, toward output 2. That compare asks whether 4 is above 4 plus the
pointer, which is false for every pointer, with bit 0 or without it, so
survivor 31 is equivalent. The check's proof of it (a sequential proof of the
whole partition, limited to 20 s of processor time) ended undecided, and an
undecided proof counts as a survivor. Survivors 0, 4, 18, 28 and 31 remained
at 9d01109, one short of the bar.

``walker_yield`` answers survivor 0 and joins the seed 1 run. It passes on
the RTL under the simulator and fails on a copy of the RTL with the
survivor written in by hand, as listed above. The sign-off command's draw
at 9e54f76 (``signoff run signoff/qm_port.toml --only
lock,design,bench,coverage,mutants -j 4``, on a fresh build) drew the same
mutants. Every run passed with no mutant on, in 157 s together, and the draw
caught 26 of 30 over all modules and 20 of 20 in control logic, which meets
both bars. ``walker_yield`` catches survivor 0. Survivors 4, 18, 28 and 31
remain, for the reasons given above; the bench figures were those of
``runs/signoff.csv``.

Survivors of run 25's draws (the port's are those of run 24). The answers
come from reading the RTL and the mutated netlists of the sign-off's draw,
unless a row says that a copy of the RTL with the fault was simulated:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - port 4, central 28
     - a high bit of a counter's read data held at 0
     - out of reach, the bits need 2^21 dropped flits or 2^26 counts
   * - port 19
     - the reset write of ``next_desc[7]`` goes to entry 3
     - equal to the design: every reader of the entry is gated by
       ``next_desc_valid`` or ``next_desc_missing``, which are reset and
       set only with a write of the entry
   * - port 30
     - the reset value of ``request_output[7]`` is 2
     - equal to the design: it is read only while ``outstanding[7]`` or
       ``newest_partial[7]`` is set, and a pop sets them and writes it
   * - port 92, 105 (control)
     - one slot of bank 1 lost from the free-slot tree
     - bank 1 holds 255 slots. This shows only as one more skipped read
       with bank 1 full, which no run reaches
   * - central 6
     - the test enable of crossbar input 2's clock gate held at 1
     - equal in the functional mode: the gate opens more often, and the
       readers of the input registers are qualified by ungated signals
   * - central 104 (control)
     - the last-entry flag of a request FIFO's top slot inverted
     - equal to the design: a push into a full FIFO needs seven requests,
       and a port keeps at most six per output
   * - central 92, 96 (control)
     - the steady path of ``drained``, or the any-flag term of
       ``holder_whole``, changed
     - reasoned only: the output changes port later, which no rate bar of
       the list judges. 96 hands over early only with fewer than three free
       slots in a bank
   * - central 8, 98 (control)
     - ``held_ready`` of output 2 taken from a wrong copy or port
     - ``single_offer``, now first in the seed 4 run. Two copies of the RTL
       were run through the sign-off's bench check under Verilator
       (``signoff run signoff/qm_central.toml --only bench --out build/x -j
       4`` in a scratch copy of the tree at 00d00bf). In the first, output
       2 reads the ready flag of the wrong port in the cycle after a grant
       (``held_ready[o] = (o == 2) ? port_ready[holder[o] ^ 2'd1] :
       port_ready[holder[o]];``). The seed 4 run fails in round 0 of
       ``single_offer`` ("output 2 idle in 16 cycles in which a whole
       packet waited for it with credit", cycle 4,695) before the crossbar's
       ``one_port_per_output`` assertion stops it, and the contention run
       fails the same way in all three rounds (99.30%). In the second,
       output 2 takes the wrong copy (``reach_ready[2]`` in the cycle after
       a grant and ``port_ready[holder[2]]`` otherwise). With the RTL's
       assertions the seed 4 run stops on ``one_port_per_output`` at 1,723
       ns. With them left out, as in the draw (bench define
       ``SYNTHESIS`` in the scratch copy), it fails in ``single_offer``
       ("scoreboard: output 2: head of unknown or finished packet 1775",
       cycle 1,687, then 32 packets out of order), while the contention
       run passes. The second copy also failed the register run, with and
       without the assertions, at draw 2 of ``hot_spot_drawn`` (hot egress
       port 7 on VC1). The real RTL was not run under Verilator to compare.
       Which of the two is the draw's 8 and which its 98 was not checked
       against the mutated netlist, and the first copy fails the contention
       run, which the draw's mutant survived
   * - central 26
     - port 2's ``port_low`` set after each grant of output 0 or 1
     - ``spaced_grants`` in the contention run. The flag counts port 2 as
       drained in the cycle after a one-flit grant of output 0 that follows
       a four-flit grant three cycles before, while five flits are still to
       pass, and another port then takes the output a cycle early. A copy
       of the RTL with ``if (p == 2 && (chosen[p][0] || chosen[p][1]))
       port_low[p] <= 1'b1;`` after the flag's update fails the contention
       run, both in the simulator with the RTL's assertions left out
       (``+define+SYNTHESIS``) and under Verilator in the sign-off's bench
       check with the bench define ``SYNTHESIS`` in a scratch copy of the
       tree at c6c9a8d. In the round of delay 15 output 0 changes to port 3
       a cycle early and the two heads meet at the crossbar ("scoreboard:
       output 0: packet 8571 flit 0 data ..., expected ...", cycle 38,344),
       a packet is never delivered, and the run ends on the watchdog.
       ``output_contention``, ``handover_gap`` and ``paused_handover`` pass
       before it, and under Verilator the other eleven runs pass. The real
       RTL passes
   * - central 109 (control)
     - bit 9 of output 2's count of unread tails inverted at each increment
     - ``paused_handover`` in the contention run. After an odd number of
       increments the count stays above zero, so the output changes port
       only once the holder has drained. ``full_port`` cannot show this,
       because the full port still reads steadily. In the new test the
       holder's reads pause, and the output's first grant leaves the count
       odd. A copy of the RTL whose increment is ``unread[o] <= (unread[o]
       + 1'b1) ^ ((o == 2) ? IN_FLIGHT_BITS'(10'h200) : '0);`` fails the
       contention run in all three rounds ("output 2 took port 1's head 155
       cycles after port 0's last tail, 4 at most"), both in the simulator
       with the RTL's assertions left out and under Verilator in the
       sign-off's bench check with the bench define ``SYNTHESIS`` in a
       scratch copy of the tree at c6c9a8d. The run's other tests and,
       under Verilator, the other eleven runs pass. The real RTL gives 4
       cycles
   * - port 21
     - the walker's take condition ``(!walking[w] || leave[w]) &&
       queue_missing[w]`` stuck at 1 (the sign-off's list of mutants, run
       26)
     - not answered. Read from the RTL, the walker then takes its standard
       queue again in every cycle and never an isolation queue, so an
       isolation queue of its VC whose backlog outgrows the descriptor FIFO
       gets no descriptor from it. Every run of the list passed with the
       mutant in the draws of runs 25 and 26, so no run holds such a backlog
       on that walker's VC. Which walker the mutant names was not read from
       the mutated netlist. An earlier answer here, equal to the design,
       reasoned about the reset value of ``walking`` and did not fit this
       change

Run 26 drew the same mutants with these tests in the list. At the central
partition it caught 8 and 26 (28 of 30 over all modules, 15 of 20 in control
logic), and 98 and 109 survived every run of the list. The copies of the RTL
above, written from the descriptions of 98 and 109, are therefore not the
draw's changes. The sign-off names 98 as ``holder[2]`` stuck at 1 where
``port_ready[holder[o]]`` is selected, and 109 as bit 9 of the incremented
count of unread tails inverted, and neither was simulated in that form. The
port's survivors (4, 19, 21, 30, 92 and 105) and the tile's draw (26 of 30,
14 of 20) are as in run 25.

Run 27 drew again on the RTL of 47d7222, whose allocator and walkers
changed, with the bench of that commit. The port caught 26 of 30 and 18 of
20, with the survivors of run 26 (4, 19, 21, 30, 92 and 105). The central
partition caught 28 of 30 and 16 of 20. Its survivors are 13
(``granted_partial[0]`` stuck at 0 where a port's partial-grant flags are
kept), 29 (bit 26 of a counter's read value stuck at 0), 92, 96, 104 and
109. The tile's draw, at c724cdc, caught 27 of 30 and 14 of 20.
Its survivors are 14, 28 (bit 1 of a deferral entry's queue stuck at 1 in
the match against the walked queue, port 1), 29 (the scout's test of the
walker's group inverted, port 2), 91, 93, 103, 104, 105 and 107. Survivors
13 of the central partition and 28 and 29 of the tile lie in logic that
this run changed. None of the survivors of run 27 is answered by a test
yet, and the tile's control draw meets its bar of 14 exactly.

A one-line fault that no draw of the sign-off made passed every CI check at
ad3c86e: the receive stage's reset of ``event_drop`` left out. A drop event
of the last cycle before a core reset is then held through the reset and
counted by ``DROPPED_BODY`` in the first cycle after it, which a read of the
counter shows at the tile's register port. ``reset_drops`` (seed 4 run,
from ce0d3e2) fails on a copy of the RTL with that change (see "Failures
seen on bad inputs"). The tile's draw at ce0d3e2 has no mutant on
``event_drop``. It caught 27 of 30 and 14 of 20, with the survivors of the
draw at c724cdc.

Run 28 drew again on the RTL of cff027d, whose allocator and queue store
changed, with the bench of 3bf33cc and the partitions' lists of
``designs/``, which did not yet hold ``reset_drops``, ``stall_three_runs``
or ``partial_load_contention``. The port caught 25 of 30, below its bar of
26, and 18 of 20. Its survivors are 4, 15 (``reserve_valid[1]`` stuck at 0
where a read frees room for a fetch, ``room_freed``), 18 (bit 0 of the
second bank's scanned count inverted in the new ``switches`` condition),
20 (a reset write of ``next_desc`` to another entry), 30 (a reset value of
``request_output``), 92 and 105. Copies of the RTL with 15 or 18 written
into port 0 give the same logs as the good RTL, line for line, in the
stall tests at seeds 1 to 9 and in 64 variants of ``stall_three_runs`` and
147 of ``stall_two_runs``. Each is active in thousands of cycles of those
runs but changes no flit at the pins there. The central partition caught
27 of 30 and 17 of 20. Its survivors are 6, 10 (the holder's priority,
``holder[o] == 2'(p)`` stuck at 0 in ``needed_at``), 14 (a partial-grant
flag stuck at 0), 96, 98 and 104. ``partial_load_contention``, which the
partitions' lists now hold (0753f58), was not run on that mutant. The
port's draw on the lists of 0753f58 (``--only lock,design,mutants``)
caught 25 of 30 again, with the same survivors. The
tile's draw at 3bf33cc, as CI runs it, caught 27 of 30 and 14 of 20 with
the survivors of the draw at c724cdc.

Run 29 drew again on the RTL of f2b3f57, whose queue store changed, with
the bench and lists of 2f1811a. The port caught 26 of 30 and 18 of 20.
Survivor 15 of run 28 (``room_freed`` never set) is caught now. The
sign-off names the seed 4 run, where ``workload``'s cold flows on the
victim's output fell to 93.40% with the mutant in (95.64% without), and a
copy of the RTL written from its description also fails the stall run
under the project's simulator, in round 22 of ``stall_short_runs``. The
port's survivors are 4 (bit 21 of
``DROPPED_BODY``'s read value stuck at 0), 18 (bit 0 of the second bank's scanned count
inverted in ``switches``), 20, 30, 92 and 105. 20 and 30 change reset
values of ``next_desc`` and ``request_output``. Reading the RTL we found
no use of either before a later write replaces it (``next_desc`` goes out only beside its valid and missing flags, which
reset clear and are set by the same write, and ``request_output`` only while a request is outstanding), so no test is
expected to catch them, but the sign-off's proof did not finish on them. The
central partition caught 29 of 30 and 17 of 20, with survivors 14
(``granted_partial[0]`` stuck at 0), 98, 104 and 109. The tile's draw in
the same run caught 27 of 30 and 15 of 20, with survivors 14, 28, 29, 91,
93, 103, 104 and 105; 107 of the earlier draws is caught now.


Equivalence
-----------

The sign-off compares the routed netlist of every level twice: with the
synthesis netlist (check ``equiv``) and with the RTL (check ``rtl``). A
compare point is an output pin, a macro input, or the next state, clock or
reset of a register. A point that the comparison cannot decide is written to
the check's ``points.txt`` and left to random runs. In run 16 the files hold
the following.

.. list-table::
   :header-rows: 1

   * - Level
     - ``equiv/points.txt``
     - ``rtl/points.txt``
     - Points of ``rtl`` proved
   * - ``qm_port``
     - empty
     - empty
     - all: 439 outputs, 6,522 registers, 642 macro inputs
   * - ``qm_central``
     - empty
     - 10 lines, ``undecided registers u_registers.root_half[i]`` for i = 0 to
       4 and 6 to 10
     - 25,451 of 25,461: 1,461 outputs, 7,990 of 8,000 next states, every
       clock and reset
   * - ``qm_tile``
     - empty
     - empty
     - all: 1,369 outputs, 1,714 registers, 3,287 macro inputs (the
       partitions' pins)

For the ten open points of the central partition the check ran 64 random
runs of 20,000 cycles and saw no difference. It passes on that, and its note
says "not a full proof".

Why ``root_half`` stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``root_half`` in ``qm_central_registers`` holds two 6-bit counts, each the
number of congestion roots among 32 of the 64 egress ports, that is the sum of
32 one-bit flags of ``u_detector.root``. It is read only through
``root_count``, the sum of both halves, which the ``ROOTS`` register returns.
The halves are plain registers. They are reset to zero synchronously, all
twelve bits keep their names in the routed netlist (scan flops
``u_registers.root_half[i]``), and synthesis neither merged nor retimed them.
How a register is read does not matter for its next-state point either,
because that point compares only the logic in front of the register.

That logic is what the comparison gives up on. Synthesis builds each sum as a
tree of full adders (15 in front of bit 0 and 25 in front of bit 2 in the
routed netlist), while the RTL adds the 32 flags one after another. Bit 0 of a
half is then the parity of 32 flags and bits 1 to 4 are the higher bits of the
same sum, so the comparison has to show two differently built XOR trees
equal, which is the hard case for a SAT-based sweep. Bits 5 and 11 are set
only when all 32 flags of a half are set, and both were proved. We read the
ten points as a limit of the comparison and not as a difference.

Proof at the pins
~~~~~~~~~~~~~~~~~

``make central-equiv`` proves the routed ``qm_central`` netlist against the
RTL in one proof of the equivalence checker, with the registers free: from
two clocks of reset on, every output except ``scan_out`` must be equal in
every cycle, with ``scan_en`` held at 0. The synthesis stages serve as hints
only. ``CENTRAL_EQUIV_NETLIST`` and ``CENTRAL_EQUIV_SYNTH_DIR`` point it at
another build. The job and the checker's own lines are in "Tools", section
"Equivalence". The target is not part of ``make signoff`` or CI.

.. list-table::
   :header-rows: 1

   * - Run, on run 16's ``qm_central``
     - Result
   * - sign-off ``rtl``, every point alone
     - 25,451 of 25,461 proved, 10 on random runs
   * - ``make central-equiv CENTRAL_EQUIV_SYNTH_DIR=.../rel16-build/synth/qm_central
       CENTRAL_EQUIV_NETLIST=.../6_final.v``
     - equivalent, 1,461 outputs, 33 s on four threads
   * - the same on a copy with the NOR2 ``_46006_`` in front of
       ``root_half[0]``, ``[2]`` and ``[5]`` made an OR2
     - not equivalent at ``cfg_rdata[1]``, 268 s, the target fails
   * - the same with a netlist path that does not exist
     - the target fails at once
   * - by hand, the two proofs of ``ci-equiv`` on the central partition's
       netlists: the RTL against the synthesis netlist with the registers
       free, and the synthesis netlist against the routed one register by
       register
     - both equivalent (30 s and 6 s)
   * - sign-off ``rtl`` on run 17's ``qm_central``, with its spare
       clusters and padded clock root
     - the same 10 points on random runs, ``points.txt`` as in run 16; the
       other levels' files are empty again
   * - ``make central-equiv`` on run 17's ``qm_central``
     - equivalent, 27 s

The proof shows that the routed netlist returns the RTL's root count, and
every other output, from reset on. It does not pair the netlist's
``root_half`` with the RTL's bit by bit. A job with the registers paired one
to one found no partner for most registers, because the reference names its
word-level registers by cell. The step from the synthesis netlist to the
routed one is proved register by register by the sign-off's ``equiv`` check
(8,000 of 8,000 next states). States that no reset reaches and the scan mode
remain outside every proof.

What the sign-off's notes leave out
-----------------------------------

Each check of the sign-off command writes notes beside its items in
``report.json``. It tells what the check assumed, sampled or estimated, or
what it did not look at, and in run 16 every check with a note passed or was
not applicable. The table takes every note of run 16's three reports, with
the survivors of the mutant draws and the checks that were not applicable
grouped, and names the project check, if any, that covers what the note
leaves out. The project's own checks are those that
``make signoff`` runs after the sign-off: flat timing, scan shift, the
four-state reset check (``xcheck``), the targets check, the n-well check and
the floorplan check. ``make central-equiv`` runs on its own.

.. list-table::
   :header-rows: 1

   * - Check, levels
     - Note
     - Left out or estimated
     - Covered by
   * - ``bench``, all
     - the runs took 141 to 154 s, over the 40 s guideline
     - nothing, but gate-level simulation and mutants take longer
     - not needed
   * - ``bench``, port and central
     - tested through a level above (``qm_tile_tb.dut.u_port0`` to
       ``u_port3``, ``dut.u_central``)
     - a partition has no bench of its own, so its pins see only what the
       tile drives
     - nothing, since the partitions' equivalence checks compare netlists
       and not behaviour
   * - ``mutants``, port
     - mutants 5 and 6 set aside by rule, without proof, and redrawn
     - whether the bench would catch them
     - nothing
   * - ``mutants``, all
     - survivors (port 4, 18, 28 and 31, central 6, 16, 20, 23, 101 and 105,
       tile 4, 14, 31, 93, 100 and 101)
     - faults in those places that no test catches
     - no check, but each survivor is reasoned under "Mutants"
   * - ``size``, tile
     - cells inside ``qm_central`` and ``qm_port`` not counted
     - nothing at the top
     - each partition's own ``size`` check
   * - ``equiv`` and ``rtl``, all
     - compared only with ``scan_en`` = 0, and ``scan_out`` not compared
     - the scan muxes, the chains, the scan enable of the clock gates and
       every ``scan_out`` pin
     - in part: scan shift moves a pattern through both chains of each
       partition's routed netlist (2 x 3,261 and 2 x 4,000 flops) at zero
       delay, and sign-off times the shift mode. The top's own two chains
       (``scan_out[11:10]``) and capture are not simulated
   * - ``rtl``, central
     - not a full proof: 10 of 25,461 points on random cycles
     - the next states of ``u_registers.root_half``
     - ``make central-equiv``, at the pins from reset (see "Equivalence")
   * - ``structure``, port (49) and central (122)
     - unread inputs that are listed
     - the upper write data bits of the configuration bus and message bits
       that are zero or unused by the message format, which the
       configuration lists with its reasons
     - nothing beyond the listed reasons
   * - ``crossings``, all
     - mode shift only shifts scan chains, and was not searched
     - clock crossings in shift mode
     - in part: scan shift and the shift-mode timing, one clock each
   * - ``crossings``, all
     - an input timed against a clock is taken as synchronous unless listed
     - a pin that is in truth asynchronous but has an input delay. The
       interface makes the link pins synchronous to ``clk_core`` and the
       register port to ``clk_reg``, and the tile lists both resets and the
       register port handshake
     - nothing
   * - ``crossings``, tile
     - structure only: Gray coding, pulse widths and data stability left to
       the bench
     - whether the handshake data is stable when captured and whether a
       pulse can be missed
     - the bench's register and reset tests, at zero delay, so no
       metastability is simulated
   * - ``frozen``, all
     - the configuration freezes nothing
     - nothing
     - not needed
   * - ``macros``, central and tile
     - no macro at this level (central), and the SRAMs are not placed at the
       top, so their views were not compared there (tile)
     - nothing at those levels
     - the port's own ``macros`` check
   * - ``routing``, all
     - nets with a non-default rule held to the LEF's spacing
     - the double spacing of ``CTS_NDR_0`` on M1 to M5, with which some
       clock nets were routed (9 in each partition, 35 at the top)
     - nothing, but the extraction reads the wires as they are, so the clock
       figures include the spacing they got
   * - ``antenna``, all
     - the kit has no antenna rules
     - antenna ratios, everywhere
     - nothing
   * - ``power``, all
     - activity from a run without cell delays, so glitch power is left out
     - the power of glitches
     - nothing
   * - ``power``, port
     - the SRAMs' power is what their Liberty states (41.2 mW of 51.5 mW)
     - SRAM power, and so the power and IR drop figures, are estimates
     - nothing (see "Estimates" in the integration notes)
   * - ``power``, tile
     - each ``qm_port`` counts with the 51.51 mW and ``qm_central`` with the
       17.8 mW of its own run
     - the four ports are counted alike and not with each instance's own
       activity
     - nothing
   * - ``ir``, all
     - static, with ideal supplies at the partitions' M5 pin shapes or at the
       top's bump points
     - dynamic drop and the resistance beyond those points
     - nothing
   * - ``drc`` and ``lvs``, port
     - the SRAMs are black boxes taken as their LEF pins
     - everything inside the SRAMs, for which the kit has no layout
     - nothing, and the chip must check its own SRAM layout
   * - ``drc``, all
     - the deck ran on 45 of 224 windows (port), 36 of 117 (central) and 320
       of 1,600 (tile)
     - every rule of the deck in the other windows
     - in part: the n-well check takes the whole tile GDS for one rule, a tap
       in every n-well (5,412 wells)
   * - ``drc``, all
     - 15,263 (port), 13,005 (central) and 533,615 (tile) markers in 9, 9 and
       13 rules that stock blocks break too are not judged
     - those rules
     - nothing
   * - ``lvs``, all
     - no LVS deck: metal and vias traced to the cells' pins, no device
       extracted
     - the devices and the cells' own layout, while connectivity is checked
     - nothing (the n-well check sees taps only)
   * - ``lvs``, tile
     - ``qm_central`` and ``qm_port`` traced to their pins, not inside
     - the partitions' insides at the top
     - each partition's own ``lvs`` check
   * - ``corners``, all
     - one set of RC rules serves the slow and the fast corner
     - RC corners: the wire capacitance is the same at SS and FF (52.6 pF in
       the port)
     - nothing, since the flat timing reads the same SPEF
   * - ``slack``, port
     - paths through the SRAMs are estimates, their views are typical only
     - SRAM timing at SS and FF
     - nothing, since the flat timing uses the same views
   * - ``slack``, tile
     - the partitions are timed by their Liberty views, not flat
     - paths across the partition boundaries in the partitions' own wires
     - flat timing, SS and FF in func and shift: setup +15.9 ps (SS), hold
       +5.1 ps (FF). The TT corner is not timed flat
   * - ``electrical``, all
     - neither Liberty nor the SDC limits fanout
     - fanout, while slew and capacitance are checked
     - nothing
   * - ``constrained``, tile
     - ``rst_core_n`` and ``rst_reg_n`` timed by ``set_max_delay`` alone
     - a budget for the reset pins
     - in part: ``xcheck`` shows at RTL that both resets bring the tile out
       of an unknown state, but no check times them
   * - ``rebuilt``, ``levels``, ``faults``, all
     - no ``[[rebuilt]]`` view, no hardened macro without a netlist (the
       partitions), no ``[[fault]]`` listed
     - nothing, and ``faults`` injected none in this run
     - not needed
   * - ``record``, all
     - 23 or 24 figures written to ``runs/signoff.csv``, not compared
     - any comparison of run 16's figures with an earlier run
     - nothing, and no run under ``--release`` has been made at 0699def

Spare cells
-----------

``make spares-check`` runs ``scripts/check_spares.py`` on the handed-off DEF
of each level (the partitions' ``6_final.def`` and the top's ``6_eco.def``),
and the own checks of ``make signoff`` run it too. It fails a level whose
clusters are fewer than the specification plans, whose cells differ from the
cluster's mix or threshold, whose inputs are not on their own cluster's tie
net, whose outputs drive a net, whose area is under 0.5% of the level's
standard cells, or where a partition row or a cell of the top's own logic
lies farther from a cluster than the specification's reach. The hand-off
views write the same check's list of spares (``LEVEL_spares.csv``).

Release 1.2 carries no spares, and its layout fails the check at every level
(``make spares-check SPARE_BUILD=/var/cache/doeskin-qm/rel16-build``, the
run 16 build):

.. code-block:: text

   FAIL 0 clusters, 24 planned
   FAIL no cluster within 25 um of any of the 50829 row points
   FAIL spares are 0.00% of the standard-cell area, under 0.5%
   spare check of qm_port: 3 failed
   spare check of qm_central: 3 failed
   spare check of qm_tile: 3 failed

Two more bad inputs were made from the trial build on branch spares. A copy
of the port's final DEF without its four clusters nearest the south edge
fails on the count and on the reach::

   FAIL 20 clusters, 24 planned
   FAIL row points at (65.8, 0.0) lie 50.5 um from the nearest cluster, above 25 um

A port placed with a 24 um grid (38 clusters, 62.1 um2) fails the floorplan
check, which now counts the spares::

   FAIL utilization 52.06% above 52.0%: 12.5 um2 too much for the outline

On the trial build itself, every level passes the spare check and both
partitions pass the floorplan check (see the floorplan note, "Utilization"
and "Spare clusters"). A read of the final databases found every spare
placed and on ``VDD`` and ``VSS``, every spare gate under ``dont_touch`` and
no spare flop under it (336 spares in the port, 490 in the central
partition, 238 at the top). Between detailed placement and the handed-off
database no spare changed its master or a connection at any level. The
legalizations after the clock tree moved some of them before routing: 50 of
the port's by up to 1.9 um, 79 of the central partition's by up to 2.8 um and
75 of the top's by up to 1.3 um. They are left free to move there, and the
reach is judged on the final places.

The trial build's own checks and sign-off runs, each in its own folder:

.. list-table:: Trial build on branch spares
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/qm_port.toml --only equiv,rtl,structure,placement,grid,routing,lvs,drc,electrical,constrained -j 4``
     - SIGNOFF PARTIAL, 10 of 10 passed
   * - ``signoff run signoff/qm_central.toml --only equiv,rtl,structure,placement,grid,routing,lvs,drc -j 2``
     - SIGNOFF PARTIAL, 8 of 8 passed
   * - ``make scan-shift-levels``
     - pass, 2 x 3,261 port flops and 2 x 4,000 central flops on chains, the
       spare flops left out
   * - ``scripts/check_floorplan.py`` on both partitions
     - pass, port 51.95%, central 51.78%
   * - ``make spares-check`` and the views' check
     - pass at every level
   * - flat timing of ``make views``
     - func and shift: setup +16.9 ps (SS), hold +5.2 ps (FF) and +15.4 ps
       (SS), against +15.9, +5.1 and +15.0 ps in run 16
   * - the top's tap report
     - every clock budget met, skew 62.8 ps, tap spread 16.7 ps
   * - CI's placement checks (``flow/ci_checks.tcl``) on the placed port,
       and its floorplan check
     - pass
   * - ``signoff run signoff/qm_port.toml --early`` on that placed port
     - SIGNOFF PARTIAL, 5 of 5 passed

DRC judged the windows that the sign-off command draws, 45 of 224 at the
port and 36 of 117 at the central partition. The scan shift's tracer, with
its spare pattern cleared, fails on the port
as it should (``48 of 6570 flops are on no chain, such as spare_00_flop_a``).
CI's ``check_setup`` had reported the 48 spare flops' clock pins as
unclocked. Those lines are now left out, and a made-up report with one real
register among the spares still keeps that register. The sign-off command's
``constrained`` check needs no entry for the spares. Not run on the trial
build: the sign-off command at the top, the partitions' other checks
(slack, power, IR, antenna, gate-level simulation, crossings and the rest),
the central partition's ``electrical`` and ``constrained``, and CI as a
whole (``bash .ci/run``) with its equivalence step and the other levels'
early runs.

Limits of the bench
-------------------

* ``ROOTS`` is checked for its reset value and for zero with no flit held
  only. The bench does not predict the number of roots while traffic flows.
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
  not the same as a cold backlog at its steady level.
* The sweep of ``iso_refill`` was set when an isolation queue's FIFO held
  four descriptors, so that one round put a head in the lookup in the cycle
  after the one flagged tail was read. With the two-entry FIFOs of the
  released RTL three tails are flagged, and whether a round still meets
  that cycle was not checked.
* Peer markers are checked for two of the twelve way pairs of a set: the
  longer key in the third way behind its prefix in the first (both sets)
  and in the first way behind the second (first set only). A fault in the
  marker of another pair is not caught.
* Scan is not exercised.
