Run 13: release 1.1, stopped
============================

``make signoff SIGNOFF_FLAGS="--release --record"`` from a clean checkout,
in a new clone at c9463e5 with an empty build folder, started at 09:42 UTC.
Every level was laid out, the hand-off views were written and checked, and
the project's own checks ran, in 730 s in all. The sign-off command then
refused the pair of flags at each level:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layout stages of that invocation are those of run 12, since their inputs
are the same, and the tap report and the partitions' clock insertions came
out equal to run 12's. The figures that had moved since run 10 were recorded
from run 12's build with ``--only --record`` (the top's slack, area and wire
length in 275274a, and every level's bench figures, which now include
``stall_isolated`` and ``stall_one_bank``, in 275274a and 9d01109). Each
level was then judged on the release build with ``signoff run
signoff/NAME.toml --release``. The first partition runs, at c9463e5, failed
the ``record`` item on the two new bench figures, and were started again at
9d01109 into folders of their own. The top was started at 275274a, which
differs from 9d01109 only in the partitions' rows of ``runs/signoff.csv``.

Verdicts
--------

The first partition runs, at c9463e5, gave:

.. code-block:: text

   qm_central  SIGNOFF FAIL, 27 passed; failed: record
               (the two new bench figures were not yet in runs/signoff.csv)
               mutants 26 of 30 and 18 of 20, coverage 100% and 100%
   qm_port     SIGNOFF FAIL, 27 passed; failed: mutants, record
               mutants 25 of 30 (survivors 0, 4, 18, 28, 31), 20 of 20
               setup +51.0 ps, hold +9.5 ps

The central partition's second run (9d01109), the port's second run (at
5b6c136, with ``walker_yield`` for survivor 0) and the top's run (275274a)
were all stopped by a shutdown of the machine before they ended, and the
build was lost with it. No level of run 13 has a verdict beyond the two
above. The release was built again from a clean checkout in run 14.

Own checks
----------

The same invocation ran the project's own checks on the release build, and
all passed:

.. code-block:: text

   xcheck: PASS
   chain 0: length 3261, 64 bits checked, 0 wrong        (qm_port, and chain 1)
   chain 0: length 4000, 64 bits checked, 0 wrong        (qm_central, and chain 1)
   qm_tile     core clock insertion              481.2 ps  limit 595 ps
   qm_tile     core clock skew                    61.2 ps  limit 100 ps
   qm_tile     core clock tap spread              18.3 ps  limit 25 ps
   qm_tile     flat setup WNS, slow corner        15.9 ps  limit 0 ps
   qm_tile     flat hold WNS, fast corner          0.0 ps  limit 0 ps
   targets: 17 met, 0 failed
   5412 n-wells, 28987 tap cells, 0 n-wells without a tap

The flat hold path at FF, from ``tx0_msg[1]`` to ``tx0_msg_q[1]``, meets by
0.02 ps. Its input delay counts from a register of the central partition
(256.0 ps), while the top's message register is clocked from the northern
local tree (306.4 ps). The data takes 64.7 ps after the reference (the pin,
the input buffer and the reset gate), against 50.3 ps of clock difference,
10 ps of hold uncertainty and 4.3 ps of hold time.

Picture
-------

``doc/images/qm_tile.png`` is drawn from this build by ``make
readme-picture``.
