Run 21: reserved way and detection turn
=======================================

Cold flows whose egress port is drawn per packet beside a 4:1 hot spot were
the open case of release 1.4 that bears on the requirement of 95% for other
flows. We measured them again with 112 credits per VC, in a probe of
``hot_spot_cold`` whose later rounds drew the cold egress port per packet:
the worst cold flow kept 63.62% to 90.00% at seeds 1 to 4.

Cause
-----

A trace of port 0 with a print added in a scratch copy of the RTL showed the
hot spot's isolation queue released once the upstream had stopped its flow
for ``RELEASE_TIME``, and the central partition's notification of the root
(egress port 6, VC0) then dropped again and again for hundreds of cycles,
because all four ways of its set were held. They were held by the port's own
detection. A standard queue above ``INPUT_THRESHOLD`` asks for the egress
port of its front packet, and behind an output that is only busy (output 1,
offered 0.9 flits per cycle) that is a cold egress port. With cold flows
spread over 16 egress ports such allocations come and go all the time and
fill the set. The hot spot's flits then stayed in the standard queue and
blocked the cold flows. With the port's own detection switched off the same
probe kept 99.33% and more, and raising ``INPUT_THRESHOLD`` to 80 or 96 did
not cure it.

Fix
---

The port's own detection now allocates only while its set has two free
entries (4958d0b), so the last entry stays for the central partition's
notifications and the downstream messages, whose roots rest on the backlog
of the whole tile or of the downstream switch. The interface note and the
specification say so (fa113d8), and ``DROPPED_NOTIFY`` counts the refused
detections.

Writing the test of that rule showed a second defect: the detection passed
over the standard queue under its pointer in the cycle in which its pending
request was taken, so VC1 got no turn while VC0 stayed above the threshold
(and VC3 none while VC2 did). 0962f47 lets that queue take the freed
register.

Tests
-----

Each new test was written from the documents and seen to fail on a copy of
the RTL without the change it covers:

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Before
     - Now
   * - ``hot_spot_cold``, fourth round with cold egress ports drawn per
       packet (register run)
     - 49.90% to 79.62% at seeds 1 to 4 and 6 to 8, 97.33% at seed 5
     - 98.17% to 100.00% at seeds 1 to 7 and 9 to 16, 93.71% at seed 8
   * - ``detect_reserve`` (seed 3 run)
     - 10 errors, own detection takes the fourth way
     - passes
   * - ``detect_turns`` (seed 3 run)
     - 6 errors, ``ALLOCATIONS`` stays at 2
     - passes
   * - ``walker_race`` (seed 1 run), the race mended in 09f4b05
     - about 240 assertion errors and 89 packets never leave
     - passes
   * - ``reset_counts`` (seed 4 run), select counts kept through a core
       reset (the tile's mutant 101 of run 21)
     - 8 errors, allocations below the threshold in every port
     - passes

Seed 8 of the fourth round still misses, through false detections that
churn in a port behind the busy output, whose new queues wait for that
output's older packets (the verification notes, "Open miss: cold flows
drawn per packet"). The bench list runs it at seed 1. ``walker_race``,
``reset_counts`` and ``detect_turns`` were added after run 21, so run 21's
bench had the first two rows and not the other three.

Run 21
------

Run 21 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an
empty build folder, the layout built at 0962f47 and the sign-off run at
bff718c, whose RTL and layout inputs are the same (the commits between them
change the testbench and documents only). Layout from 12:33 to 12:42 UTC,
sign-off from 12:44 to about 15:13 UTC on 2026-12-23, on a machine shared
with testbench runs.

.. code-block:: text

   SIGNOFF PASS qm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets: 17 met, 0 failed
   5412 n-wells, 28987 tap cells, 0 n-wells without a tap

Only the port's RTL changed. The central partition kept run 20's cell
count, area and slack. Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (1875f37)
     - Run 21 (bff718c)
   * - port setup / hold (ps)
     - +45.7 / +12.9
     - +41.5 / +11.0
   * - port synthesized cells, cell area (um2), floorplan utilization
     - 30,448, 5,504.0, 51.92%
     - 30,407, 5,507.0, 51.88%
   * - port SLVT share, power (mW), IR drop
     - 13.3%, 51.7, 0.34%
     - 8.2%, 51.4, 0.33%
   * - top setup / hold (ps)
     - +51.7 / +6.4
     - +62.6 / +5.4
   * - flat setup SS / hold FF (ps)
     - +18.3 / +8.4
     - +18.3 / +8.5
   * - between partitions, setup SS / hold FF (ps)
     - +344.1 / +94.7
     - +314.4 / +89.6
   * - skew SS / FF, insertion SS (ps)
     - 30.8 / 24.5, 471.5
     - 32.8 / 25.8, 474.5
   * - top spare clusters
     - 19 (2.44%)
     - 23, 37.6 um2 (2.92%)
   * - ``output_contention``
     - 100.00%
     - 99.95%

The contention figure moved because the isolation queues that the port's own
detection allocates in that run changed with the reserved way. It stays
above the 99.9% of the interface note.

Mutants: the port caught 26 of 30 and 18 of 20, the central partition 29 of
30 and 16 of 20, the tile 27 of 30 and 17 of 20. The port's six survivors
and three of the tile's are reasoned in the verification notes.

Second DRC draws
----------------

``signoff run signoff/LEVEL.toml --only drc --seed 2`` passed at the port
(45 of 224 windows, on run 21's build) and at the central partition (36 of
117 windows, on a build at fa113d8 whose central DEF equals run 21's).

What was not checked
--------------------

The first layout of this session (at fa113d8, before the detection turn)
was used only for the central partition's second DRC draw. A run under
``--release`` at c20b1e4 on a new machine was stopped in its partitions'
checks when the RTL changed, and gave no verdict. The central partition's
four control survivors and three of the tile's are not reasoned. The
single-flit contention, the backlog partly in the write bank and the bank
drift over long windows stay open, as before.
