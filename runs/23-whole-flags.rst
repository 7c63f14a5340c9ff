Run 23: whole flags per output, walker lead, early Xoff and narrower counts
===========================================================================

Release 1.6 (run 22) left three tests of the bench list failing and the port
partition 41.4 um2 over its 52% budget. Run 23 was ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone at cd1e254, with the mends below,
from 02:55 UTC on 2026-12-24. It was stopped at 04:55, before the tile's
sign-off, because the port's mutant draw and the tests written for its
survivors found a fault of the new whole flags (below).

.. list-table::
   :header-rows: 1

   * - Test (run of the bench list)
     - 2149b7c (run 22)
     - cd1e254 (run 23)
   * - ``granted_elsewhere`` (contention run)
     - 99.67%, fails
     - 100.00%
   * - ``stall_write_bank`` (stall run), 56 / 64 / 80 / 112 flits
     - 91.80 / 92.75 / 97.56 / 98.25%, fails
     - 100.00% in every round
   * - ``hot_spot_drawn`` (register run)
     - 87.19%, fails
     - 97.99%
   * - ``hot_spot_drawn +spot_draws=12``, seeds 1 to 15
     - 98 of 180 draws below 95% (a9a8466)
     - 7 of 180, lowest 83.13%

Causes and fixes
----------------

* Change of port (578ae94, a2b35b3). The allocator counted a grant as partial
  when its packet had been requested before its tail arrived, although the
  packet was whole by the time of the grant, and it held the change of port
  while the holder's steady flag was low, also when the packet without a
  tail had been granted after the holder's last grant of the output. Each
  port now reports per output that every packet it requested toward it is
  whole (``xq_output_whole``, four pins per port). A grant takes its packet as
  whole on that flag, and each port keeps per output a bit for a packet
  granted before it was known whole. At a grant the output notes those bits,
  so only packets ahead of the holder's last grant hold the change of port.
  ``granted_elsewhere`` alone: 99.53, 100.00, 99.38 and 99.54% at seeds 1 to
  4 with a first version that noted every partial request, 100.00% but
  99.86% at seed 3 with the per-port bits.
* Walker lead (3ed9788). Traces of ``stall_write_bank`` showed that VC0's
  pool held 7 to 8 words at the first read, so the walker's late start was
  not the cause. The scan stood at a sub-list's tail until the reads reached
  it, the fetch-order limit held bank 0 back after bank 1 had no word left,
  and the pool lost level in cycles in which a full pool or a walker's
  change of queue left a fetch slot unused. The scan now passes the tail and
  takes the word arriving at the macro output, the order limit is lifted
  once the other bank's tail is passed, a full pool still fetches when the
  read takes one of its words, and a walker takes its next queue in the
  cycle in which it leaves one. Cost: 37.8 um2 in synthesis, no register.
* Hot spot (df4a3b9, 517861e). The release timer still counted the brief
  cycles in which the upstream held 16 credits or more, because a tile
  upstream spends them at once on the flows that it has not isolated, and a
  queue was released while 102 hot packets waited upstream (seed 1, draw
  10). Xoff at ``XOFF_LEVEL`` let a hot queue grow to 98 to 106 of the VC's
  112 credits, which left the cold flows of that VC fewer credits than their
  longest packets. The timer now also holds in cycles with a flit on the
  link, and while the upstream is short of credits the Xoff is sent 16
  flits below ``XOFF_LEVEL``. The remaining draws fail on the standard
  queue's descriptor lead (verification notes, "Open miss: cold flows drawn
  per packet").
* Area (749c812, 3d61509). The port's per-queue and per-VC counts were 8 to
  11 bits wide, although none exceeds 116, and the central partition's
  backlog counters and promised counts were a bit wider than their bounds.
  Narrowing them, and taking the enqueue report from the write stage's
  registers, brought the port's synthesized area from 10,718.3 to 10,565.1
  um2 and the central partition's from 5,589.9 to 5,478.9 um2 before the
  walker and hot-spot changes.

What run 23 showed
------------------

* ``qm_port``: SIGNOFF FAIL, 27 items passed, ``mutants`` failed with 25 of
  30 caught over all modules (bar 26; 2 more proved equivalent, 2 set aside
  by rule) and the control draw passed. Setup +63.3 ps (SS), hold +12.7 ps
  (FF), cell area 5,434.2 um2, 51.9 mW; the bench (15 runs), coverage,
  gate-level simulation, DRC, LVS, equivalence, routing, IR and the
  constraints passed.
* ``qm_central``: the four constraint audits (``sdc``, ``exceptions``,
  ``clocks``, ``constrained``) ended in ERROR, because the audit's timing
  run had not finished after the sign-off's 60 minutes, while the machine
  also ran a CI-like function run and two simulations beside the sign-off
  (load 12 to 28). Its slack (setup +20.3 ps at SS in func, hold +12.2 ps at
  FF), corners, parasitics, electrical, equivalence, crossings, LVS, bench
  and coverage had passed when the run was stopped in its mutant draw.
* ``qm_tile``: not run. A separate run of the tile's function items at
  785094b (same RTL and bench) passed ``bench`` (16 items), ``coverage`` and
  ``mutants`` (26 of 30 and 15 of 20).
* Floorplan check on run 23's layouts: port 51.72%, central 51.46%.

The port's survivors were a counter bit that only a count above 2^21
reaches, the address of the successor-descriptor store, a walker's
take condition held true, the reset value of the per-queue whole-packet
count, and one bit of the stored request output. ``gapped_contention``
(gapped links under contention) and ``queue_turns`` (a queue turning
between outputs) were written for the last two and fail on copies of the
RTL with those faults. While writing ``queue_turns``, four links sending
gapped 2- to 6-flit packets to shared outputs made two ports' flits meet at
one output on the RTL of cd1e254. The per-output whole flag counted a tail
written in the same cycle, so the allocator could hand an output over one
cycle before the holder's paused reads resumed. 974a533 gives the flag the
steady flag's timing, after which those cases pass at seeds 1 to 6; the RTL
of a9a8466 passed them as well. The same commit mends a size cast that
noted every output at a grant whose packet was not known whole, which only
made changes of port more cautious.

Not done in run 23: the tile's layout sign-off, DRC second draws, the
project's own checks (scan shift, X-check, flat timing of this build, the
targets and spare checks), and the port's mutant draw with the two new
tests.

Run 24
------

Run 24 is the same command at 0d9d312, from 04:59 UTC, with 974a533 and the
tests ``gapped_contention``, ``queue_turns`` and ``gapped_turns`` in the
bench list. Its port verdict came at about 07:05: SIGNOFF FAIL, 27 items
passed, ``coverage`` failed because the line-coverage build of the testbench
stopped on a null handle in ``gapped_contention`` (seed 5 run). Setup +51.1
ps, hold +9.5 ps, cell area 5,474.2 um2, 51.8 mW; the mutant draw passed at
26 of 30 (survivors 4, 19, 21 and 30 above) and 18 of 20. d21d755 mends the
test's conditions. The central partition gave SIGNOFF PASS (27 items
passed; setup +19.0 ps, hold +9.0 ps, cell area 6,854.1 um2, 18.0 mW). The
tile's sign-off was stopped by the end of the machine's session, after its
constraint audits had passed and before its bench, so run 24 gave no tile
verdict.

Run 25
------

Run 25 is the same command in a clean clone at 4d2605d with an empty build
folder, from 09:29:42 to 13:11:52 UTC on 2026-12-24. Its RTL is that of
0d9d312. It adds d21d755 (the conditions of ``gapped_contention``, so that
the line-coverage build reads no empty queue), the central partition's
doubled audit time-outs (2f219e1) and a deeper search in the floorplan
check's chain tracer (4d2605d). CI at 625eca2 had failed that check,
because the port's scan link from the reset synchronizer's flop runs
through the reset net's buffer tree, 10 levels deep, and the tracer looked
8 levels down. The chain was whole, and a cut link still fails the check
(verification notes, "Failures seen on bad inputs").

.. code-block:: text

   SIGNOFF PASS qm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   qm_tile     core clock skew                    43.0 ps  limit 100 ps
   qm_tile     flat setup WNS, slow corner        14.9 ps  limit 0 ps
   qm_tile     flat hold WNS, fast corner         10.3 ps  limit 0 ps
   targets: 17 met, 0 failed
   5412 n-wells, 28987 tap cells, 0 n-wells without a tap

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port``
     - ``qm_central``
     - ``qm_tile``
   * - setup (SS) / hold (FF), ps
     - +51.1 / +9.5
     - +19.0 / +9.0
     - +69.2 / +7.7
   * - cell area (um2)
     - 5,474.1
     - 6,854.1
     - 1,285.1 (own cells)
   * - power (mW)
     - 51.8
     - 18.1
     - 230.8 (tile)
   * - static IR drop
     - 0.33%
     - 0.23%
     - 1.64%
   * - lines / branches covered
     - 99.60% / 98.99%
     - 99.74% / 99.50%
     - passed
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 15 of 20
     - 26 of 30 / 14 of 20
   * - utilization at the floorplan
     - 51.72%
     - 51.37%
     - --

Every own check of ``make signoff`` passed: X-check, scan shift of both
partitions (2 x 4,046 central flops on chains), the spare check of every
level (top 29 clusters, 47.4 um2), the targets (SLVT 16.5%, 3.5% and 1.5%,
insertion 473.1 ps, spread 11.5 ps), the n-well check of the tile GDS and
the metal revision (0x00).

The survivors of the port's draw were those of run 24 (4, 19, 21, 30 and
control 92, 105), and those of the central partition's were 6, 8, 26, 28
and control 92, 96, 98, 104, 109. Reading the RTL and the mutated netlists
answers most of them as equal to the design or out of reach of any run of
bench length (verification notes, "Mutants"). Port 21 and central 26 and
109 are not settled, and central 98, which fails the contention run in a
Poppy simulation of a copy of the RTL, survived the sign-off's draw.

Not done in run 25: DRC second draws (each level judged the windows of one
draw: 45 of 224, 36 of 117 and 320 of 1,600), the 180 further draws of
``hot_spot_drawn`` (8 below 95% on the same RTL, verification notes), and
a ``--release`` run.
