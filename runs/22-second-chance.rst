Run 22: second chance, deferred link writes and the release timer
=================================================================

Four cases at the tile's pins missed rules of the requirements and of the
interface note on release 1.5's RTL (0962f47, 112 credits per VC). Each now
has a test in the bench list, written from the documents and seen to fail on
that RTL (a2535f6):

.. list-table::
   :header-rows: 1

   * - Test (run of the bench list)
     - Rule
     - a2535f6
     - 2149b7c
   * - ``single_handover`` (contention run), now judged
     - Interface, "Latency and throughput", under contention (99.9%)
     - 92.90%
     - 100.00%
   * - ``single_offer`` (contention run)
     - the same
     - 99.63%
     - 100.00%
   * - ``granted_elsewhere`` (contention run)
     - the same, and the specification's "Allocator and crossbar"
     - 98.39%
     - **99.67%**, fails
   * - ``stall_one_bank`` with 64 and 112 VC0 flits (seed 2 and 4 runs)
     - Interface, "Latency and throughput", after a pause (99.9%, DR-23)
     - 92.75% and 57.73%
     - 100.00% and 100.00%
   * - ``stall_write_bank`` (stall run)
     - the same
     - 88.89%
     - **91.80%**, fails
   * - ``hot_spot_drawn`` (register run)
     - requirements, 95% for other flows beside a 4:1 hot spot
     - 73.62%
     - **87.19%**, fails
   * - ``hot_spot_cold`` alone at seed 8 (not a run of the list)
     - the same
     - 93.71%
     - 100.00%

Causes and fixes
----------------

* An output whose turn ended offered itself to one port in round-robin
  order, and that port's input arbitration could take another output in the
  same cycle, so the output idled although other ports had requests for it.
  It could also be offered to a port that had just been granted another
  output, which reads that packet first. Each output now ranks the ports
  that are not busy first, and an output whose offer was declined has a
  second chance in the same cycle among the ports that received no offer
  (adbe4e7, specification "Allocator and crossbar"). The second chance cost
  63 um2 of synthesized area and about 110 ps on the grant in synthesis at
  the default effort. Synthesis at high effort (3eeab62) and 24 spare
  clusters in place of 35 (b8f1824) bring the central partition back under
  52%.
* While output 0 read the part of a backlog in bank 0, every link write of a
  full-rate link went to bank 1, so the walker of the queue being read never
  had a cycle of bank 1's link macro. A two-entry buffer now defers such a
  link write, and each walker fetches a bank only while its words are due in
  queue order (5d4cffa, 22db779, specification "Link walkers"). This cost
  the port 59 um2 of synthesized area, which its outline does not have
  (below).
* An isolation queue's release timer counted the cycles in which the queue
  stood empty because its flow waited upstream for credits, while the port's
  standard queue held nearly all the credits of the VC. The queue was
  released with the flow still upstream, and the next hot packets blocked
  the cold flows in the standard queue. The timer now holds while the
  upstream has fewer than 16 credits on the queue's VC (ba2ac35,
  specification "Congestion handling", interface note "Congestion
  messages").
* Timing-driven placement of the central partition removed 26 of the input
  buffers that the flow puts behind its inputs, and one input then met an
  AND gate directly, which the sign-off's port-buffer item failed on a trial
  layout. The placement hook puts such buffers back (74e293b).

Three tests still fail, and the verification notes give their traced
causes: ``granted_elsewhere`` (the drain rule holds a handover after a
grant for a packet that was not whole at its request), ``stall_write_bank``
(the backlog's walker serves an isolation queue of its group until shortly
before the pause ends) and ``hot_spot_drawn`` (a standard queue whose
backlog outgrows its descriptor FIFO drains at about half a flit per cycle).

Run 22
------

Run 22 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
74e293b with an empty build folder, started at 21:51 UTC on 2026-12-23. The
layout of every level took about eleven minutes, the partitions' sign-off
ran to 23:27 and the tile's to about 00:42 UTC on 2026-12-24.

.. code-block:: text

   SIGNOFF FAIL qm_port (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qm_central (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qm_tile (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  bench        12 of 15 items passed
     fail run/test=output_contention,...,single_offer,granted_elsewhere: 6 errors
     fail run/test=stall_isolated,...,stall_write_bank: 4 errors, 56 VC0 flits: output 0 at 91.80%
     fail run/test=registers,...,hot_spot_drawn: 2 errors, draw 1, hot egress port 34
   ERROR coverage     1 of 2 items passed (a run of qm_tile_tb does not pass)
   ERROR mutants      0 of 1 items passed (with no mutant on, a run does not pass)
   FAIL  gatesim      18 of 24 items passed (the same three runs)

At the tile ``levels`` fails on the partitions' verdicts, and ``goals``
cannot read the contention and stall figures, which come from the failing
contention run. Every other item passed at every level, among them timing
at every corner and mode, DRC on the sampled windows (45 of 224 at the
port, 36 of 117 at the central partition, 320 of 1,600 at the tile), LVS, both equivalence proofs, routing, power, IR
drop and the port-buffer item that a trial layout of the same RTL (before
74e293b) had failed at the central partition. Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (bff718c)
     - Run 22 (74e293b)
   * - port setup / hold (ps)
     - +41.5 / +11.0
     - +52.6 / +7.1
   * - central setup / hold (ps)
     - +27.2 / +11.4
     - +32.3 / +9.5
   * - top setup / hold (ps)
     - +62.6 / +5.4
     - +87.9 / +8.9
   * - port synthesized cells, floorplan utilization
     - 30,407, 51.88%
     - 30,862, **52.20%**
   * - central synthesized cells, floorplan utilization
     - 36,975, 51.99%
     - 37,939, 51.84% (24 spare clusters in place of 35)
   * - placed cells, port / central / top
     - 36,840 / 46,495 / 10,275
     - 37,457 / 47,095 / 10,132
   * - power (mW) and IR drop, port / central
     - 51.4, 0.33% / 18.0, 0.30%
     - 51.3, 0.39% / 18.2, 0.30%
   * - flat setup SS / hold FF (ps)
     - +18.3 / +8.5
     - +25.8 / +11.2
   * - between partitions, setup SS / hold FF (ps)
     - +314.4 / +89.6
     - +351.0 / +91.5
   * - skew SS / FF, insertion SS (ps)
     - 32.8 / 25.8, 474.5
     - 46.2 / 32.6, 470.3
   * - ``single_handover`` / ``output_contention``
     - 92.90% (not judged) / 99.95%
     - 100.00% / 100.00%

The worst setup path of the central partition and of flat timing now runs
in the allocator, from its captured request VC into the promised-credit
count, which the second chance lengthens.

Synthesis and area
------------------

.. list-table:: Synthesis (4 threads, the estimate of the clock from synthesis)
   :header-rows: 1

   * - Level, RTL, setting
     - Cells
     - Area (um2)
     - Clock met by
   * - central, a2535f6, default effort
     - 36,975
     - 5,524.6
     - 4 ps
   * - central, second chance, default effort
     - 37,686
     - 5,587.6
     - 2 ps
   * - central, second chance, high effort (run 22)
     - 37,939
     - 5,525.8
     - 1 ps
   * - port, a2535f6, clock gates of 8 bits and more, high effort
     - 30,413
     - 10,637.1
     - 1 ps
   * - port, 2149b7c, the same (run 22)
     - 30,868
     - 10,703.9
     - 1 ps
   * - port, 2149b7c, clock gates of 6 bits and more
     - 30,985
     - 10,757.6
     - 2 ps
   * - port, 2149b7c, clock gates of 7 bits and more
     - 31,043
     - 10,747.6
     - 0 ps
   * - port, 2149b7c, seeds 1, 2 and 3 of the synthesis
     - 30,810, 30,919, 30,725
     - 10,702.6, 10,710.1, 10,702.0
     - 2, 2, 3 ps

A walker pool of seven words in place of eight failed ``stall_one_bank`` in
all three of its runs, and one of six words failed ``stall_isolated``,
``iso_backlog``, ``walker_yield``, ``output_shares`` and ``single_offer`` as
well, so a smaller pool was no option either. With the 52% target and the die-area
limit both standing, the port stays 41.4 um2 over.

What was not checked
--------------------

Coverage and mutants were not measured, since the sign-off takes them only
from a bench that passes. No second DRC draw was run on run 22's layout.
``bash .ci/run`` at 733729a, whose design files are those of run 22, passed
three of its five steps and failed the function step (the three tests) and
the floorplan step (the port's utilization, and a chain that the check did
not follow through a ``CKINVDCx20`` inverter, mended in the check by
f79dbff). The trial layout at 2149b7c (central effort high through the
command line, 18 um spare grid) served only to find the port-buffer fault
(``--only slack,electrical``: port +52.6 / +7.1 ps, central +27.1 / +12.7 ps
with ``port_buffers`` failed on ``xq0_flit_data[36]``).
