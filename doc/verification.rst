Verification
============

The tile is verified by one self-checking testbench, ``qm_tile_tb``, with the
tile as ``dut``. It was written from "Interface of the tile" and the
"Doeskin-QM specification" and not from the RTL. The reference model is the
package ``qm_reference_pkg``. It predicts what must leave the tile, keeps the
credit accounts of both sides, the message order of each isolation queue and
the reset value and read-back of every register.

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
  tile's messages as an upstream switch would: it records the key of each
  isolation message and holds packets that match a queue in Xoff.
* Each tile output has a downstream agent. It keeps a buffer per VC that is
  drained at a set period, returns its free slots as credits while
  ``tx{o}_link_up`` is high, and fails on a flit without credit or on a head
  that starts without credit for its whole packet.
* The scoreboard names every flit by the packet number and index in its
  payload. It checks the output (egress port bits 5:4), the VC, the flags,
  every data bit with the head's turn pointer moved on by one, whole packets
  per output, and the order of packets per link, VC and egress port. Tests that
  allocate keys of two or three hops order by the whole route key instead,
  because such keys separate one egress port's packets by their later hops. A
  flit that leaves before it was received fails.
* A receive model per link keeps the open-packet record of each VC and
  predicts every drop, so ``DROPPED_BODY`` and ``FLITS_IN`` are compared with
  it.
* A message tracker per link checks the format of every message on
  ``rx{p}_msg`` and the order isolation, Xoff and Xon pairs, release per queue.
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
       egress port 5 is offered four times its drain rate by all links, with
       cold flows on the same links and VCs toward outputs 1 to 3, and again
       with cold flows on VC1 toward egress port 9 of the victim's output.
     - DR-3, DR-4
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
     - DR-2
     - ``latency_cycles``
   * - ``+test=churn +seed=2``
     - As ``order`` with low thresholds and a ``RELEASE_TIME`` of 32, so that
       isolation queues are allocated and released all the time under the
       scoreboard.
     - DR-6, DR-8
     - ``latency_cycles``
   * - ``+test=isolation``
     - Allocation by the port's own detection, by the central partition's
       notification (once, and again after the release clears the root
       token) and by downstream messages (key prepended, present, a three-hop
       key beside a two-hop key, zero and three hops ignored). Markers on a
       standard queue and on a shorter key. Propagation, Xoff, Xon, no
       propagation of a three-hop key, release with its timing.
       ``OCCUPANCY``, ``BACKLOG``, ``ALLOCATIONS``, ``RELEASES`` and
       ``ACTIVE_QUEUES``. Release races: a packet is sent at 27 offsets
       around the expiry of the timer, and a packet stays open for more than
       ``RELEASE_TIME``.
     - DR-6, DR-8
     -
   * - ``+test=xon_xoff``
     - Isolation, Xoff and Xon at their exact levels, release message. A
       downstream Xoff stops only the queues that recorded its egress port and
       queue number, Xon and a downstream release resume them, a route that
       ends at hop 7 matches a key with zero hops. A full message buffer
       drops and counts. A full set drops an allocation and counts it, the
       central partition notifies again after the drop, and serves the
       notification once the set has room. With isolation off, notifications
       are dropped and downstream messages ignored.
     - DR-5
     -
   * - ``+test=registers``
     - Reset value of every register, unmapped addresses, read-back with the
       bits each register keeps, writes to read-only registers, counters and
       their clear, requests made while one is outstanding, requests in the
       register reset and in cycles 1 and 3 after it (ignored) and in cycle 4
       (served).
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
     -
     -
   * - ``+test=bank_pressure``
     - Hot flows on three VCs hold about 390 of 512 slots in port 0 (no
       output credit) and in port 2 (a queue in downstream Xoff) while cold
       packets on VC3 run at full rate.
     - DR-1
     - ``bank_pressure_rate_pct``
   * - ``+test=gaps``
     - Two packets interleaved flit by flit on two VCs, also with a cycle
       between flits, packets with 5 to 20 cycles between flits, and random
       gaps and interleaving on two links that share outputs with them.
     - DR-2
     -

DR-9, DR-10 and DR-11 concern the clock tree, the power grid and hold buffers.
No simulation covers them, and they are left to the layout's sign-off.

Results
-------

The simulator runs the tile at about 2,500 core cycles per second, so the runs
are kept short. They took 41.5 seconds together on a loaded machine, the
workload 7.8 of them, before the victim windows, the random phases and the
register read-back were shortened to bring them under 40 seconds. The figures
below are from those longer runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - fails: cold flows below 95%
     - line rate 100.00%, victim 66.22%, same output 54.71%
   * - ``no_isolation``
     - passes
     - 55.47%
   * - ``order``
     - passes
     - latency 11 cycles
   * - ``churn``
     - passes
     - latency 11 cycles
   * - ``isolation``
     - passes
     -
   * - ``xon_xoff``
     - fails: ``DROPPED_NOTIFY`` stays zero for an allocation dropped in a
       full set
     -
   * - ``registers``, ``core_reset``, ``reg_reset``, ``malformed``, ``gaps``
     - pass
     -
   * - ``bank_pressure``
     - fails: packet order broken in ports 0 and 2, and packets leave an
       isolation queue in downstream Xoff
     - 100.00%

The failing runs stand in ``tb/pending``.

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
* An acknowledge is accepted in the two register cycles in which a register
  reset passes its synchronizer.
* A threshold written while traffic flows, a counter cleared in the cycle of
  an event and a length field that does not match its packet are not tested.
* The bank-pressure rate is a figure only, because no rate is specified for
  that case.
* Scan is not exercised.
