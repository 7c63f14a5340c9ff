Run 28: claims by reach, a holder kept for its output, and walker lead over bank runs
=====================================================================================

The design of c724cdc missed two rules of the interface note ("Latency and
throughput") at its pins. An output with packets waiting in several ports
idled below full load, because every waiting port was reading a packet for
another output. And a stalled backlog laid out as a run in one bank, a run
in the other and a run in the first again drained with an idle cycle. The
bench list holds a test for each case (``partial_load_contention`` and
``stall_three_runs``), and both fail on the RTL of c724cdc at every seed
from 1 to 8. The top also failed its ``levels`` check, because the
partitions had been judged at 47d7222.

Causes
------

Prints of the allocator's state on a scratch copy of the RTL, in the traced
case of ``partial_load_contention`` and in further draws, gave three
causes:

* A claim is registered and acts a cycle late. In the cycle in which an
  output changes port it claims its next two ports, and another output
  grants one of them a long packet in that same cycle.
* Only the first waiting port in the output's order was claimed, with the
  holder's flits as its room. When that port's packet was short, the port
  after it had already been taken for a long packet.
* The holder itself was never claimed. Offered its output and a
  one-source output in one cycle, it took the other one round-robin while
  every other waiting port was busy.

In ``stall_three_runs`` the walker of VC0's standard queue held its last
descriptor only four cycles before the last read slot, less than the
request loop of about six cycles. The fetch-order balance counted changes
of bank that the scan had already passed, so the bank of the third run
fetched nothing while the scan was in the short second run. And the scan
waited a cycle at a sub-list tail whenever the previous read had made the
head register stale.

Changes
-------

* Allocator (cff027d): an output whose holder is about to drain while
  packets wait in other ports claims every port with a request for it, the
  holder included. Each claimed port gets a reach, the holder's flits plus
  one packet of each ready waiting port ranked ahead of it, and other
  outputs grant it only packets that fit the reach less 8 flits. An output
  that has packets waiting in two ports or more is not held back by claims.
  A holder takes its output first when packets for it wait in other ports
  that cannot take a grant.
* Queue store (cff027d): the balance counts only unscanned changes of bank,
  and at a stale head register after a read from the pool the held-word
  scan compares the tail with that read's pool word.
* Synthesis (a0a47da): the central partition gates its register groups of
  24 bits or more. Without gating, trial forms of the new claims came to
  5,646 to 5,698 um2 against the 5,543 um2 that 52% of the locked outline
  leaves beside the spares.

Results before the run
----------------------

Each test alone at seeds 1 to 24 on the bench of 3bf33cc:

.. list-table::
   :header-rows: 1

   * - Test
     - c724cdc
     - cff027d
   * - ``partial_load_contention``
     - 24 seeds fail, 94.16% lowest
     - 4 seeds fail, 99.66% lowest
   * - ``full_load_contention``
     - 12 seeds fail, 99.70% lowest
     - all pass, 99.93% lowest
   * - ``stall_three_runs``
     - 24 seeds fail, 96.00% lowest
     - all pass
   * - ``granted_elsewhere``
     - all pass
     - 15 seeds fail, 99.76% lowest
   * - ``single_offer``
     - 3 seeds fail, 99.83% lowest
     - 6 seeds fail, 99.77% lowest
   * - ``workload``, same output
     - 98.23% lowest
     - 95.96% lowest

The bench list passes 12 of 12 at 3bf33cc. The misses that remain are in
the verification notes ("Open misses: an output under contention"), with a
trial that mended ``granted_elsewhere`` and ``single_offer`` but failed the
list.

Synthesis: port 10,579.6 um2 (10,581.9 before), central partition
5,525.6 um2 with 72 clock gates (5,508.1 before, without gates).

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at 3bf33cc with an
empty build folder, from 03:23:25 UTC on 2026-12-26. Every level was laid
out and its views built by about 03:37; flat timing gave setup +15.0 ps at
SS (``promised[126]`` to ``promised[134]`` in the central partition) and
hold +9.9 ps at FF and +36.2 ps at SS. The partitions' sign-off then ran
side by side:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 7446 s
   SIGNOFF FAIL qm_port (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The port's draw caught 25 of 30 mutants over all modules (83.3%, against
85%) and 18 of 20 in control logic. Survivors 15 and 18 lie in the queue
store's fetch rules (``room_freed`` and the new ``switches`` condition),
20 and 30 in reset writes, 4 in a counter's bit 21, and 92 and 105 in the
free-map search. A search of stall layouts on copies of the RTL with 15 or
18 written in found no traffic that changes a flit at the pins (the logs
match the good RTL line for line at seeds 1 to 9, and in 64 and 147
variants of ``stall_three_runs`` and ``stall_two_runs``). The partitions'
own bench lists in ``designs/`` had not taken ``reset_drops``,
``stall_three_runs`` or ``partial_load_contention``, so the partitions
were judged on the earlier lists; 0753f58 adds them. The port's draw
with them (``signoff run signoff/qm_port.toml --only lock,design,mutants``
at 0753f58, 06:16 to 06:45 UTC) still caught 25 of 30, with the same
survivors.

The central partition's survivors include 10, the holder's priority
(``holder[o] == 2'(p)`` stuck at 0), which the earlier list did not
exercise either.

The top's sign-off started at about 06:03 and was stopped after 13
minutes, because its ``levels`` check could only fail on the port's
verdict and the whole run would have ended after the time set for this
session. A run of its quick groups alone (``--only lock,design,size,
structure,placement,parasitics,slack,electrical,corners,clocks,levels,
goals``) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 107 s
   PASS  clocks       16 of 16 items passed, 322 s
   FAIL  levels       1 of 2 items passed, 0 s
   SIGNOFF FAIL qm_tile (not signed off): 10 passed; failed: levels, goals; not run: bench, coverage, mutants, gatesim, ...

``goals`` fails there only because the bench did not run. The top's
``bench``, ``gatesim``, ``mutants``, ``ir``, ``drc`` and ``lvs`` were not
run on this layout. The function checks as CI runs them passed at 3bf33cc
(bench 16 of 16, coverage 99.69% and 99.24%, mutants 27 of 30 and 14 of
20), and CI passed all five steps.

The own checks were run by hand after the stop: xcheck, scan shift at
both partitions, the spare check, targets (17 of 17), wells, the metal
revision and the floorplan check all passed. ``make hot-spot-draws``
failed:

.. code-block:: text

   seed 5: worst figure 94.31, 1 of 12 draws below 95%, FAIL
   seed 11: worst figure 94.85, 1 of 12 draws below 95%, FAIL
   hot-spot-draws: 2 of 180 draws below 95%, lowest figure 94.31

Those two draws pass with the new allocator alone (98.09% and 96.42%) and
with the new queue store alone (98.68% and 98.51%), and fail only with
both; we did not trace them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - setup at SS, port / central / top
     - +53.9 / +25.1 / +80.4 ps
     - +61.7 / +23.2 / +74.5 ps
   * - hold, port / central / top
     - +12.4 / +8.1 / +8.1 ps
     - +14.0 / +10.1 / +6.9 ps
   * - flat setup (SS), flat hold (FF)
     - +14.8, +7.7 ps
     - +15.0, +9.9 ps
   * - utilization at the floorplan, port / central
     - 51.61% / 51.67%
     - 51.60% / 51.84%
   * - placed cells, port / central / top
     - 37,316 / 47,674 / 10,320
     - 37,086 / 48,713 / 10,301
   * - power, port / central
     - 52.0 / 18.3 mW
     - 52.2 / 16.9 mW
   * - static IR drop, port / central
     - 0.33% / 0.33%
     - 0.36% / 0.31%
   * - insertion, skew, tap spread
     - 477.7, 32.5, 11.0 ps
     - 483.4, 56.3, 18.4 ps
   * - mutants, port / central
     - 26 of 30 and 18 of 20 / 28 of 30 and 16 of 20
     - 25 of 30 and 18 of 20 / 27 of 30 and 17 of 20
   * - hot-spot draws below 95%
     - 0 of 180
     - 2 of 180

Not checked: the top's bench, gate-level runs, mutants, IR drop, DRC and
LVS on this layout, the second DRC draw, and any run under ``--release``.
``runs/signoff.csv`` holds the figures of the partitions from this run and
those of the top from run 27.
