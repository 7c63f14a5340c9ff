Run 16: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, in a new clone
at 0699def (whose RTL is that of 526eea2) with an empty build folder, started
at 21:31:13 UTC on 2026-12-21. Synthesis, layout, the abstracts and the
hand-off views of all three levels took 11 min; the partitions' sign-off ran
side by side on six threads each, and the top after them on twelve, followed
by the project's own checks. CI ran beside it at a lower priority in another
clone of 0699def and passed its five steps in 31 min.

The layout is that of run 15's last trial build (H): the port's netlist and
DEF, the top's netlist, DEF and tap report are equal, byte for byte, and the
central partition's netlist, DEF and views are those of run 14.

Why it recorded
---------------

The area recovery moved the figures that ``runs/signoff.csv`` holds by more
than the ``record`` check's 2%: the port's power by 7%, its cell area by 3%
and its synthesized cells by 13%, and the tile's power with the port's. The
sign-off command writes the tile's power with its partitions' only in a whole
run of every level: a run of the top's layout checks alone in run 15 recorded
5.7 mW, the top without its partitions. A recording run and then a run under
``--release`` would have taken about five and a half hours, so this run
recorded, and its figures are now in ``runs/signoff.csv``. By the sign-off
command's help, ``--release`` adds only that nothing may be open; no row
stands in ``signoff/pending``, no fault is listed and no extra bench is
configured. A run under ``--release`` at 0699def, which would compare with
these figures, has not been made.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
     - Ended (UTC)
   * - ``qm_port``
     - SIGNOFF PASS
     - 28
     - frozen, antenna, rebuilt, levels, faults, record
     - 22:49
   * - ``qm_central``
     - SIGNOFF PASS
     - 27
     - frozen, macros, antenna, rebuilt, levels, faults, record
     - 22:49
   * - ``qm_tile``
     - SIGNOFF PASS
     - 29
     - 29A
     - 00:03

``make signoff`` ended at 00:04:22 with exit status 0, after 2 h 33 min 9 s.
Every level is signed off, and no row stands in ``signoff/pending``. The
top's report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  lvs          7 of 7 items passed, 2557 s
   PASS  drc          3 of 3 items passed, 4479 s
         note: the deck ran on 320 of the die's 1600 windows; --seed draws others
         note: 533615 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR check counted the partitions with the power of their own runs
of this invocation:

.. code-block:: text

   ir/VDD.log  Total power      : 2.30e-01 W
               Percentage drop  : 1.40 %
   ir/VSS.log  Percentage drop  : 1.63 %

Before and after
----------------

Release 1.1 is run 14; release 1.2 is this run. Cells and area at synthesis
are the synthesis tool's count and area with macros (at the top, with the
partitions' timing views, whose area follows their layout); at the floorplan, the
LEF area of the synthesized netlist that ``scripts/check_floorplan.py`` and
the outline count; at the end, sign-off's placed cells and cell area. Clock
figures are the tile's tap report at SS for the top, and each partition's
own sign-off (mean latency and skew of its registers at SS) for the
partitions. The shares are ``scripts/check_targets.py``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port`` 1.1
     - ``qm_port`` 1.2
     - ``qm_central`` 1.1
     - ``qm_central`` 1.2
     - ``qm_tile`` 1.1
     - ``qm_tile`` 1.2
   * - synthesis: cells / area (um2)
     - 35,381 / 10,968.0
     - 30,757 / 10,652.2
     - 38,434 / 5,501.8
     - 38,434 / 5,501.8
     - 5,051 / 54,959.5
     - 5,051 / 54,236.0
   * - floorplan: cell area (um2) / utilization
     - 4,776.3 / 53.3%
     - 4,460.5 / 51.8%
     - 5,501.8 / 51.2%
     - 5,501.8 / 51.2%
     - --
     - --
   * - end: placed cells / cell area (um2) / utilization
     - 40,273 / 5,665.1 / 58.1%
     - 37,027 / 5,484.2 / 57.2%
     - 48,192 / 6,794.4 / 63.7%
     - 48,192 / 6,794.4 / 63.7%
     - 9,718 / 1,231.9 / 61.2%
     - 11,132 / 1,321.6 / 61.3%
   * - setup at SS / hold at FF (ps)
     - +51.0 / +9.5
     - +43.6 / +13.1
     - +24.7 / +8.0
     - +24.7 / +8.0
     - +38.8 / +3.9
     - +46.6 / +2.9
   * - flat timing: setup at SS / hold at FF (ps)
     - --
     - --
     - --
     - --
     - +15.9 / +0.02 (+2.8 with the parasitics read first)
     - +15.9 / +5.1
   * - clock: insertion / skew / tap spread (ps)
     - 253.0 / 36.6 / --
     - 278.6 / 26.3 / --
     - 235.8 / 15.4 / --
     - 235.8 / 15.4 / --
     - 481.2 / 61.2 / 18.3
     - 491.1 / 71.2 / 18.1
   * - hold buffers, share of cell area
     - 1.2%
     - 2.0%
     - 3.2%
     - 3.2%
     - 4.3%
     - 8.9%
   * - SLVT, share of cells
     - 7.8%
     - 13.3%
     - 3.0%
     - 3.0%
     - 0.0%
     - 0.0%
   * - workload power / static IR drop
     - 55.3 mW / 0.33%
     - 51.5 mW / 0.34%
     - 17.8 mW / 0.25%
     - 17.8 mW / 0.25%
     - 244.3 mW / 1.51% and 1.75%
     - 229.5 mW / 1.40% and 1.63%

Slack given: the port's setup at SS fell by 7.4 ps. Its worst path in
release 1.1 ran between two of its own registers
(``u_request.g_fifo[0].entry[0][10]`` to ``u_table.standard_ahead[2][7]``,
+51.0 ps); in release 1.2 it runs from the receive link input ``rx_link_up``
to ``u_receive.vc_q[1]`` (+43.6 ps), through three hold cells that the
receive inputs' minimum delay of -45 ps asks for, with the port's mean
clock arrival, which the 460 ps input budget counts from, 26 ps later. The
top's own hold at FF fell by 1.0 ps, to +2.9 ps, and its setup rose by
7.8 ps. The central partition is unchanged.

The port's power fell by 3.8 mW, nearly all of it in the registers (7.95 mW
in release 1.1, 4.08 mW now), whose clocks the gates stop while their
enables are off; the clock tree's own power rose from 2.95 to 3.28 mW and the
macros' stayed at 41.2 mW. Its SLVT share rose from 7.8% to 13.3%; the
synthesis of release 1.2 has about the same share (0.2% of its cells), so
the rise comes from the layout's timing repair.

Own checks
----------

The same invocation ran the project's own checks on the release build, and
all passed:

.. code-block:: text

   xcheck: PASS
   chain 0: length 3261, inverted         (qm_port, and chain 1; 6522 flops, all on chains)
   chain 0: length 4000                   (qm_central, and chain 1; 8000 flops, all on chains)
   SCAN SHIFT PASS                        (each partition)
   qm_port     SLVT share of cells                  13.3%  limit 25%
   qm_port     hold buffer share of cell area        2.0%  limit 10%
   qm_tile     hold buffer share of cell area        8.9%  limit 10%
   qm_tile     core clock insertion              491.1 ps  limit 595 ps
   qm_tile     core clock skew                    71.2 ps  limit 100 ps
   qm_tile     core clock tap spread              18.1 ps  limit 25 ps
   qm_tile     flat setup WNS, slow corner        15.9 ps  limit 0 ps
   qm_tile     flat hold WNS, fast corner          5.1 ps  limit 0 ps
   targets: 17 met, 0 failed
   5412 n-wells, 28987 tap cells, 0 n-wells without a tap
   note: utilization 0.5176 of a 133.92 x 155.52 um core by the synthesized netlist and macros (10780.6 um2); ...
   floorplan check of qm_port: PASS
   note: utilization 0.5125 of a 84.24 x 127.44 um core by the synthesized netlist and macros (5501.8 um2); ...
   floorplan check of qm_central: PASS

The flat timing's message inputs (func and shift alike): hold +28.1 ps at FF
and +51.3 ps at SS, setup +60.3 ps at SS.

Mutants and coverage
--------------------

The RTL and the bench are those of release 1.1, and the draws came out as in
run 14: the port 26 of 30 and 20 of 20 (survivors 4, 18 and the two that the
verification note lists), the central partition 26 of 30 and 18 of 20, the
tile 27 of 30 and 17 of 20. Coverage: the port 99.86% of lines and 99.10% of
branches, the central partition 100% and 100%, the tile 99.91% and 99.42%.

DRC
---

The DRC of every level judges a sample of windows that the sign-off command
draws: 320 of 1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the central partition. The other windows were not checked in this run. No
violation was found in those judged, and the markers in the rules that
stock blocks break too were not judged (15,263 at the port, 13,005 at the
central partition, 533,615 at the top).
