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
has no race with the tile's flops in RTL or in a netlist. The core clock takes
its period from ``+period_ns``; the register clock runs at 4 ns with an offset
of its own.

* Each receive link has an upstream agent. It sends only with a credit, counts
  the credits it receives, and fails when it would hold more than the
  allotment of 128 per VC. Packets come from streams (a rate or a backlog per
  stream, egress ports, VCs, lengths and gaps between flits), or as a directed
  sequence of flits with any head and tail flags. The agent acts on the
  tile's messages as an upstream switch would: it records the key and VC of
  each isolation message and holds packets of that VC that match a queue in
  Xoff.
* Each tile output has a downstream agent. It keeps a buffer per VC that is
  drained at a set period, returns its free slots as credits while
  ``tx{o}_link_up`` is high, and fails on a flit without credit or on a head
  that starts without credit for its whole packet.
* The scoreboard names every flit by the packet number and index in its
  payload. It checks the output (egress port bits 5:4), the VC, the flags,
  every data bit with the head's turn pointer moved on by one, whole packets
  per output, and the order of packets per link, VC and route key. A flit that
  leaves before it was received fails. Random streams draw the second and
  third hop from two values each, and half of them draw the egress port from
  two ports of the output, so that a route key recurs often enough for the
  order check to matter.
* A receive model per link keeps the open-packet record of each VC and
  predicts every drop, so ``DROPPED_BODY`` and ``FLITS_IN`` are compared with
  it.
* A message tracker per link checks the format of every message on
  ``rx{p}_msg`` and the order isolation, Xoff and Xon pairs, release per queue.
  A release must carry the key and VC of its isolation message, and Xoff and
  Xon carry neither. Every isolation and release message must name a key and
  VC that the link has carried, because the VC of a message is the VC that its
  flows use on the receive links.
* The register agent checks one-cycle acknowledges, zero read data for writes,
  and that no acknowledge comes without a request that must be served.

During a core reset the bench checks that ``rx{p}_ready``, ``rx{p}_credit``,
``rx{p}_msg_valid``, ``tx{o}_valid`` and ``tx{o}_link_up`` are low from the
sixth cycle after the pin falls. After every rise of ``rx{p}_ready`` all four
credit bits must be high within three cycles and stay high for 128 cycles.
Each run ends with a drain: every packet must have left and every link must
hold its whole allotment again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review findings
     - Figures
   * - ``+test=workload``
     - Permutation traffic at full load, each link to one output, for every
       length from 1 to 16 and for mixed lengths, from an empty tile. Then
       egress port 5 is offered four times its drain rate on VC0 by all links,
       with cold flows at the same offered load on the same links, on VC0 and
       VC1, toward outputs 1 to 3. A second window adds cold flows on VC1
       toward egress port 9 of the victim's output.
     - DR-3, DR-4, DR-14
     - ``line_rate_pct``, ``victim_rate_pct``,
       ``victim_same_output_rate_pct``, ``cycles``
   * - ``+test=no_isolation``
     - The first victim traffic with port ``CONTROL`` bit 0 low and central
       detection off: cold flows must fall below 95%, no message and no
       allocation may appear, and a downstream isolation message is ignored.
     -
     - ``no_isolation_rate_pct``
   * - ``+test=order +seed=1``
     - Single packets through an idle tile (head latency at most 13 cycles),
       then random traffic over all links, outputs and VCs, random lengths,
       gaps and interleaving, and random downstream stalls. Counters at the
       end.
     - DR-2, DR-12
     - ``latency_cycles``
   * - ``+test=churn +seed=2``
     - As ``order`` with low thresholds and a ``RELEASE_TIME`` of 32, so that
       isolation queues of every VC are allocated and released all the time
       under the scoreboard.
     - DR-6, DR-8, DR-12
     - ``latency_cycles``
   * - ``+test=isolation``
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
   * - ``+test=xon_xoff``
     - Isolation, Xoff and Xon at their exact levels, release message with the
       isolation message's key and VC. A downstream Xoff stops only the queue
       that recorded its egress port and queue number: the queue of the same
       key on another VC keeps sending, and an Xoff for the VC1 queue leaves
       the VC0 queue of that key alone. Xon and a downstream release resume a
       queue, and a route that ends at hop 7 matches a key with zero hops. A
       full message buffer drops and counts. A full set drops an allocation
       and counts it, the same egress port on a VC of the other set is still
       allocated, another egress port and VC of the full set is dropped, the
       central partition notifies again after the drop and serves the
       notification once the set has room. With isolation off, notifications
       are dropped and downstream messages ignored.
     - DR-5, DR-13
     -
   * - ``+test=registers``
     - Reset value of every register (``BACKLOG`` of every fourth egress port
       and of ports 61 to 63), unmapped addresses, read-back with the bits each
       register keeps, writes to read-only registers, counters and their
       clear, requests made while one is outstanding, requests in the register
       reset and in cycles 1 and 3 after it (ignored) and in cycle 4 (served).
     -
     -
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic, three times: a read made during the
       reset waits and reads reset values, a write made during the reset takes
       effect after it, and a request in the first register cycle after the
       release is served. Credits restart with the whole allotment, outputs
       restart at zero credits, a packet and a body flit with no open packet
       are sent in the first cycle allowed.
     - DR-7
     -
   * - ``+test=reg_reset``
     - Register reset alone in mid-traffic: an abandoned read is never
       acknowledged, an abandoned write may or may not complete, resets at
       every point of a read's round trip, the first request after the reset
       reads correct data, and the core's registers keep their values.
     -
     -
   * - ``+test=malformed``
     - Body and tail flits with no open packet, heads on an open VC with their
       packets, open packets completed after them. Drop counters and credits
       returned for drops.
     - DR-7
     -
   * - ``+test=bank_pressure``
     - Hot flows on VC0 to VC2 hold about 390 of 512 slots in port 0 (no
       output credit, queues from the port's own detection) and in port 2
       (one downstream isolation message and Xoff per VC) while cold packets
       on VC3 run at full rate.
     - DR-1, DR-2
     - ``bank_pressure_rate_pct``
   * - ``+test=gaps``
     - Two packets interleaved flit by flit on two VCs, also with a cycle
       between flits, packets with 5 to 20 cycles between flits, and random
       gaps and interleaving on two links that share outputs with them.
     - DR-2
     -

DR-15 is a rule of the interface and is checked on every message of every
run. DR-16 has no fix in this revision; ``xon_xoff`` only checks that the
dropped messages are counted. DR-9, DR-10 and DR-11 concern the clock tree,
the power grid and hold buffers. No simulation covers them, and they are left
to the layout's sign-off.

The central partition's turns of up to 64 flits have no contract at the pins
beyond throughput and fairness. They are covered by the line rate of the
workload and by the cold flows that share the victim's output.

Results
-------

The figures below are those of the frozen RTL (commit 5047970, sign-off run
06); the run times were measured on the RTL that holds isolation queues per VC and
gives the central partition turns and root tokens per VC. The simulator runs
the tile at about 2,300 core cycles per second, so the runs are kept short:
70,000 cycles in all. Run three at a time on a loaded machine (load 10 to 25
on 15 cores), the twelve runs took 26 to 31 seconds together. Sign-off starts
them side by side, and on the same machine its runs added up to 48 to 56
seconds, although a single run of its build is as fast as ours.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
     - Seconds
   * - ``workload``
     - fails: same-output cold flows below 95%
     - line rate 100.00%, victim 95.50%, same output 79.12%
     - 5.7
   * - ``no_isolation``
     - passes
     - 60.64%
     - 2.4
   * - ``order``
     - passes
     - latency 11 cycles
     - 2.4
   * - ``churn``
     - passes
     - latency 11 cycles
     - 2.3
   * - ``isolation``
     - passes
     -
     - 3.9
   * - ``xon_xoff``
     - passes
     -
     - 2.3
   * - ``registers``
     - passes
     -
     - 4.8
   * - ``core_reset``
     - passes
     -
     - 2.1
   * - ``reg_reset``
     - passes
     -
     - 1.6
   * - ``malformed``
     - passes
     -
     - 1.1
   * - ``bank_pressure``
     - passes
     - 100.00%
     - 1.7
   * - ``gaps``
     - passes
     -
     - 1.2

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

The workload stays a miss and stands in ``signoff/pending``. In the first victim
window the receive links hold no VC0 credit for most of the time, so each
port holds all 128 VC0 slots, and the cold VC0 flows on those links wait for
slots that the hot flows toward egress port 5 take. In the second window the
links run out of VC1 credits instead, while the cold VC1 flows toward egress
port 9 share output 0 with the hot flows. How the slots divide between the isolation queue, the standard
queue and packets in the read list cannot be seen at the pins. The bench's
debug print (``+debug=250``) shows the credits::

    cycle 7000: state: outstanding 89; link 0 credits 0/72/128/128 ...
                link 2 credits 0/80/128/128 ...
    cycle 11000: state: outstanding 115; link 0 credits 1/0/128/128 ...
                link 2 credits 10/0/128/128 ...

Both windows must reach 95%. On the frozen RTL (run 06) the first reaches
95.50% and the second 79.12%.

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
* A threshold written while traffic flows, a counter cleared in the cycle of
  an event and a length field that does not match its packet are not tested.
* The bank-pressure rate is a figure only, because no rate is specified for
  that case. The turn length of the central partition is not measured.
* Scan is not exercised.
