Run 14: release 1.1
===================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, in a new
clone at 9e54f76 (whose RTL is that of 526eea2) with an empty build folder,
started at 12:01:52 UTC on 2026-12-21. The flag leaves ``runs/signoff.csv``
as committed, and the ``record`` item of every level compares the run's
figures with it. Synthesis, layout, the abstracts and the hand-off views of
all three levels took 10 min 6 s: the partitions' sign-off began at
12:11:58. The partitions then ran side by side on six threads each, and the
top after them on twelve, followed by the project's own checks.

The layout is that of runs 12 and 13: the tap report gives the same figures
to the tenth of a picosecond (insertion 481.2 ps, skew 61.2 ps and spread
18.3 ps at SS; 324.0, 53.0 and 16.8 ps at FF), and the picture that ``make
readme-picture`` draws from this build is equal, byte for byte, to that of
run 13 (``doc/images/qm_tile.png``).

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
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - 13:17
   * - ``qm_central``
     - SIGNOFF PASS
     - 28
     - frozen, macros, antenna, rebuilt, levels, faults
     - 13:18
   * - ``qm_tile``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults
     - 14:47

``make signoff`` ended at 14:48:27 with exit status 0, after 2 h 46 min 35 s.
Every level is signed off under the release bars, and no row stands in
``signoff/pending``. The top's report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2088 s
   PASS  mutants      2 of 2 items passed, 2373 s
   PASS  lvs          7 of 7 items passed, 3145 s
   PASS  drc          3 of 3 items passed, 5304 s
         note: the deck ran on 320 of the die's 1600 windows; --seed draws others
         note: 531691 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS qm_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's IR check counted the partitions with the power of their own runs of
this invocation, whose reports were written before it began:

.. code-block:: text

   ir/VDD.log  Total power      : 2.44e-01 W
               Percentage drop  : 1.51 %
   ir/VSS.log  Percentage drop  : 1.75 %

The DRC of every level judges a sample of windows that the sign-off command
draws: 320 of 1,600 at the top, 45 of 224 at the port and 36 of 117 at the
central partition. The other windows were not checked in this run.

The figures of the three reports under the release bars:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port``
     - ``qm_central``
     - ``qm_tile``
   * - setup at SS / hold at FF, func (ps)
     - +51.0 / +9.5
     - +24.7 / +8.0
     - +38.8 / +3.9
   * - lines / branches covered
     - 99.86% / 99.10%
     - 100% / 100%
     - 99.91% / 99.42%
   * - mutants, all modules / control logic
     - 26 of 30 / 20 of 20
     - 26 of 30 / 18 of 20
     - 27 of 30 / 17 of 20
   * - power of the workload run / static IR drop
     - 55.3 mW / 0.33%
     - 17.8 mW / 0.25%
     - 244.3 mW / 1.75% (the partitions included)
   * - placed cells / utilization at the end
     - 40,273 / 58.1%
     - 48,192 / 63.7%
     - 9,718 / 61.2% (macros and partitions counted)
   * - DRC violations / router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

From the port's report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3356 s
         note: survivor 4 (all): rtl/qm_port_registers.sv:147: bit 21 of 'counter[2]' stuck at 0 ...
         note: survivor 18 (all): bit 2 of a constant inverted in 'memwr_v2', in the logic of u_store.next_desc ...
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS qm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From the central partition's report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3998 s
   PASS  drc          3 of 3 items passed, 3063 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS qm_central: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The port's draw caught survivor 0 of run 13 with ``walker_yield``; its four
survivors are those that ``doc/verification.rst`` gives with their reasons.

Own checks
----------

The same invocation ran the project's own checks on the release build, and
all passed:

.. code-block:: text

   xcheck: PASS
   chain 0: length 3261, inverted         (qm_port, and chain 1; 6522 flops, all on chains)
   chain 0: length 4000                   (qm_central, and chain 1; 8000 flops, all on chains)
   SCAN SHIFT PASS                        (each partition)
   qm_tile     core clock insertion              481.2 ps  limit 595 ps
   qm_tile     core clock skew                    61.2 ps  limit 100 ps
   qm_tile     core clock tap spread              18.3 ps  limit 25 ps
   qm_tile     flat setup WNS, slow corner        15.9 ps  limit 0 ps
   qm_tile     flat hold WNS, fast corner          0.0 ps  limit 0 ps
   qm_tile     flat hold, partitions, fast        66.1 ps  limit 0 ps
   targets: 17 met, 0 failed
   5412 n-wells, 28987 tap cells, 0 n-wells without a tap
   wells: PASS

The flat hold path at FF is that of run 13, ``tx0_msg[1]`` to
``tx0_msg_q[1]``, which meets by 0.02 ps (``doc/clocking.rst``, "Flat hold
margin"). Continuous integration (``bash .ci/run``, from a fresh clone with an
empty HOME) passed at 1c118d3, which differs from 9e54f76 in the
verification note only: 5 of 5 steps.

Picture
-------

``doc/images/qm_tile.png``, drawn from this build by ``make
readme-picture``; the partitions' pictures of run 12 in ``images/`` show the
same layouts.
