Run 29: the scan over short bank runs, and every level judged at one commit
===========================================================================

Run 28 left the port and the top unsigned: the port's mutant draw caught
25 of 30, and the top's whole sign-off was not run. Four rules also failed
at the pins. A stalled backlog in four to six short runs across the banks
drained with gaps of one or five cycles. A flow toward an output that only
its own port feeds lost up to 17% of its rate beside an output at full
load. A cold flow beside a 4:1 hot spot fell below 95% in some draws. And
an output under contention still idled in some rounds while whole packets
for it waited in two ports.

Causes and changes
------------------

The queue store (f2b3f57) had three causes of the short-run gaps, traced
with prints on a scratch copy:

* A scan at a sub-list tail whose successor descriptor had been pushed at
  lookup waited there until the reads came, so the port stopped requesting
  for five cycles. The scan now passes such a tail without a push.
* A change of bank that the scan had passed still made the other bank due,
  so that bank took the pool's last entries for a later run. Only unscanned
  changes of bank make a bank due now.
* At the first read of a backlog a bank that the pause left at its cap did
  not fetch, and a word arriving at a full pool was not scanned although the
  read frees an entry in that cycle. Both now count a read that surely takes
  a pool word, decided from registers alone.

The port synthesizes to 10,611.7 um2 (10,579.6 before). The other three
rules come from the allocator's claims, which this run leaves as they are.
The verification notes ("Open misses") give the traced causes and five
trials on scratch copies of the allocator, each of which mended one case
and broke ``full_load_contention``, ``partial_load_contention`` or
``granted_elsewhere``.

Tests
-----

Four tests were written from the defect cases. ``stall_short_runs`` fails
on the RTL of cff027d at seeds 1 to 8 (50.00% to 58.33%) and passes on
f2b3f57, and it is in the bench list. It also fails on a copy of the RTL
with the port's survivor in the fetch room written in (``room_freed``
never set), which no earlier test did.
``hot_spot_cold_mixed`` at mixed seed 573 fails on cff027d (89.48%) and
passes on f2b3f57 (98.57%), so the list runs it there.
``single_feed_rate``, ``contention_taken_offer`` and
``hot_spot_cold_mixed`` at mixed seeds 96, 226 and 422 still fail and run
in ``make open-misses``, an own check of ``make signoff``.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at 2f1811a with an
empty build folder, from 15:14 to 17:50 UTC on 2026-12-26, with the
project's pending list empty. Every level was laid out and its views built
in about 15 minutes. Flat timing gave setup +15.0 ps at SS and hold +8.1
ps at FF and +36.2 ps at SS. The partitions' sign-off ran side by side and
the top's after it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4558 s
   SIGNOFF PASS qm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 4719 s
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3560 s
   PASS  mutants      2 of 2 items passed, 3807 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port's draw caught 26 of 30 and 18 of 20. The run-28 survivor in the
fetch room (``room_freed`` never set) failed the seed 4 run, where
``workload``'s cold flows on the victim's output fell to 93.40% with it
in. The central partition caught 29 of 30 and 17 of 20, the top 27 of 30
and 15 of 20.

The own checks passed except ``make open-misses``, which fails by design
while the allocator misses its rules. Because it was a prerequisite of the
own checks' recipe, the targets, wells, metal revision and floorplan
checks did not run in the run. They were run by hand on the run's build
and passed (targets 17 of 17), and a376c73 makes every own check run to
its end:

.. code-block:: text

   xcheck: PASS
   scan-shift: PASS (qm_port and qm_central)
   spare check of qm_port: PASS / qm_central: PASS / qm_tile: PASS
   hot-spot-draws: 0 of 180 draws below 95%, lowest figure 95.94
   open-misses: FAIL
   targets: 17 met, 0 failed
   wells: PASS
   floorplan check of qm_port: PASS / qm_central: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
   * - setup at SS, port / central / top
     - +61.7 / +23.2 / +74.5 ps
     - +57.1 / +23.2 / +75.5 ps
   * - hold, port / central / top
     - +14.0 / +10.1 / +6.9 ps
     - +12.0 / +10.1 / +5.3 ps
   * - flat setup (SS), flat hold (FF)
     - +15.0, +9.9 ps
     - +15.0, +8.1 ps
   * - utilization at the floorplan, port / central
     - 51.60% / 51.84%
     - 51.76% / 51.84%
   * - placed cells, port / central / top
     - 37,086 / 48,713 / 10,301
     - 37,325 / 48,713 / 10,312
   * - power, port / central
     - 52.2 / 16.9 mW
     - 52.0 / 16.9 mW
   * - static IR drop, port / central / top
     - 0.36% / 0.31% / not run
     - 0.38% / 0.31% / 1.64%
   * - insertion, skew, tap spread
     - 483.4, 56.3, 18.4 ps
     - 480.1, 53.5, 18.4 ps
   * - mutants, port / central / top
     - 25 and 18 / 27 and 17 / not run
     - 26 and 18 / 29 and 17 / 27 and 15
   * - hot-spot draws below 95%
     - 2 of 180
     - 0 of 180

Not checked: a second DRC draw and any run under ``--release``.
``runs/signoff.csv`` holds the figures of all three levels from this run.
The open rules are listed in the README and in the verification notes
("Open misses").
