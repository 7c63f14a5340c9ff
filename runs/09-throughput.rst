Run 09: line rate at every output and after a stall
====================================================

Run 07 left every level open behind one bench run, ``stall_backlog``. This
round changed the request path and the allocator so that an output runs at one
flit per cycle whichever port its next packet comes from, and a queue's backlog
drains at one packet per cycle. The layouts of this round were built in one
build folder from commit 6ec1cf9 to 7a94437 and judged at global route and
after the top's ECO. They were not signed off. The release run (run 10) signs
off the result.

Change of port without idle cycles
----------------------------------

An output used to change port on the holder's tail report, which left it idle
for three cycles. With four ports sending one-flit packets toward one output,
that gave 34.2% of one flit per cycle (``output_contention``, commit 29692df).
The port now raises ``xq_read_steady`` while its granted packets are written
and no read can be skipped, and marks each request whose packet is whole. The
allocator hands the output over once the holder's remaining flits are certain
to pass within four cycles, and the crossbar selects each output's flit per
cycle. A holder that can pause falls back to the tail report.

Backlog drain: three designs
----------------------------

A standard queue's requests followed its reads once its sixteen descriptors
were used, at about one packet in six cycles. Each design below keeps each
link macro to one access per cycle.

.. list-table::
   :header-rows: 1

   * - Commit
     - Design
     - ``stall_backlog``
     - ``stall_isolated``
     - ``stall_one_bank``
     - Port area (um2)
   * - 29692df
     - descriptors refilled from read tails only
     - 79.4%
     - --
     - --
     - 10,390
   * - fb790ff
     - a walker per standard queue, three words per bank, fetching in idle
       link macros
     - 100.0%
     - 30.3%
     - 64.0%
     - 10,976
   * - 4692a67
     - walkers also serve isolation queues of their group, isolation FIFOs
       of three
     - 100.0%
     - 80.0%
     - 64.0%
     - 10,966
   * - 3a1d43a
     - one pool of eight words per walker shared by both banks, the tail
       register's descriptor scanned, descriptor FIFOs of four (standard)
       and two (isolation)
     - 100.0%
     - 95.5%
     - 100.0%
     - 10,963

``stall_isolated`` and ``stall_one_bank`` come from the design review of the
walkers (DR-22 and DR-23). The third design is kept. ``stall_isolated`` stays
a listed miss: an isolation queue may request only once its marker has been
read, and then waits one request loop. The walkers cannot hide that wait,
which would take a change to the ordering rule. The port's outline is held at
the die-area limit (72 rows), so the floorplan starts at 52.7% by the
synthesized netlist rather than 52%.

Bench figures at fef9580:

.. code-block:: text

   test=output_contention,handover_gap,stall_backlog PASS
       FIGURE output_contention_rate_pct 99.90
       FIGURE stall_backlog_rate_pct 100.00
   test=stall_isolated,stall_one_bank       FAIL
       FIGURE stall_isolated_rate_pct 95.52
       FIGURE stall_one_bank_rate_pct 100.00
   test=workload                            PASS
       FIGURE victim_rate_pct 100.00
       FIGURE victim_same_output_rate_pct 99.68

The workload's figures are measured once the warm-up's cold packets have left,
and a window whose backlog falls is credited with the flits offered in it. At
seeds 2, 6 and 8 the same-output figure missed before the early change of port
(88.2%, 94.4% and 85.4%) and passes since.

Clock skew at the top
---------------------

The first top built with the new port reported a skew of 116.2 ps across both
levels. The local north tree's ungated branch came out 70 ps late after
routing, because its three delay buffers had been chosen on placement
estimates, and the balancing could not add delay to four gated branches that
shared the earliest arrival:

.. code-block:: text

   branches of local_north: within 63.5 ps at both corners after 0 delay buffers

The route stage now removes those buffers and balances afresh, and keeps a
buffer that cuts the branches' total lead without widening the spread
(``within 7.1 ps ... after 1 delay buffers``). The next build reported 130.4 ps,
with port registers from 165.0 ps to 293.1 ps. The early ones were SRAM clock
pins, which the clock scripts meant to leave out but did not, because the
filter asked the timer for a property that it does not give. With the filter
fixed:

.. list-table::
   :header-rows: 1

   * - Build
     - Skew SS (ps)
     - Skew FF (ps)
     - Insertion SS (ps)
     - Tap spread SS (ps)
   * - run 07
     - 95.3
     - 52.2
     - 456.2
     - 15.7
   * - 6ec1cf9, first top
     - 116.2
     - 56.8
     - 483.0
     - 15.2
   * - 63a7ed5, branches rebalanced, SRAM pins counted
     - 130.4
     - 97.5
     - 481.4
     - 15.5
   * - 7a94437, SRAM pins left out
     - 84.9
     - 70.9
     - 450.6
     - 15.9

The top's ECO did not rerun when only the partitions' register arrivals
changed, so its tap report kept the old figures once. The ECO's inputs now
include the arrivals and the report script.

Flat timing on the 7a94437 build (``make views``): setup +15.9 ps at SS and
hold +3.2 ps at FF in func and shift, partition to partition at least
+318.5 ps setup and +78.1 ps hold.

Not checked in this round
-------------------------

Coverage, mutants and gate-level simulation were not judged by the sign-off on
the final RTL, because ``stall_isolated`` fails. The function checks alone,
with the failing runs left out of a local copy of the lists, gave the port 26
of 30 and 20 of 20 mutants caught (commit 9bf1d95, RTL of 670dc64), the
central partition 25 of 30 and 18 of 20 (b24030f), and the tile 23 of 30 and
13 of 20 (594ce38). Those draws predate the shared walker pools.
