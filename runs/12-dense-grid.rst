Run 12: the marker rule laid out, and the top's denser grid
===========================================================

``make views`` in a working build at 62c86e9, which lays out the RTL of
526eea2 (the marker rule of run 11) and the denser top grid of bfc00a0, then
``signoff run --only`` at each level with every check but the function
checks (bench, coverage, mutants), the top's DRC and faults, and the project's
own checks (``make own-checks``). The stages repeated after each fix below,
from the stage whose inputs changed. The layout of every level takes about
ten minutes on four threads a level; the sign-off checks take about an hour
at a partition and 40 minutes at the top without DRC.

The port's clock tree
---------------------

The first build missed the skew budget across both levels at SS:

.. code-block:: text

   tap u_port0                   204.3  (partition tree 288.2, registers 481.3 to 526.2)
   tap u_central                 194.9  (partition tree 231.7, registers 420.0 to 435.5)
   skew          106.7 ps, budget 100 ps: MISSED

The port's tree was 46 ps slower than in run 10 (241.8 ps) while the tree
builder reported the same latency. The slowest stage was the root's delay
buffer, which drove a second load:

.. code-block:: text

   Fanout   Cap   Slew  Delay   Time   Description
        2  23.2  103.5   50.2 1073.2 ^ clock_delay5121/Y (BUFx4_ASAP7_75t_R)
   net clock_delay5119: clkbuf_0_clk_core/A, sram_clock5126/A

The clock finishing step hangs each SRAM on the tree net whose arrival best
suits it, and one SRAM, whose goal was early, took the net after the root's
delay buffers, with 23 fF of wire. Commit 6afc881 takes the root's delay
buffers out of the candidate taps. The port's tree is then 250.0 ps (240.2 to
276.1), and the top's skew 61.2 ps.

The power grid
--------------

The grid of bfc00a0 (M6 at 1.35 um, M7 at 6.25 um, six M8-M9 pairs per bump
pitch) routed: global routing ended with one track of overflow, and detailed
routing and the ECO with no violation. The final stage writes the bump
sources for the sign-off configuration, and that script had dropped the power
workload, so the committed configuration had been edited by hand. Commit
7c73ecf writes the workload with the sources and renews them: each bump now
feeds both M9 straps of its rail under its pad, 1,152 VDD and 924 VSS points.

With the partitions' own runs of this build giving their power (55.3 mW a
port, 17.8 mW central, 244.3 mW at the top in all), the top's check reads:

.. code-block:: text

   ir/VDD.log  Total power      : 2.44e-01 W
               Percentage drop  : 1.51 %
   ir/VSS.log  Percentage drop  : 1.75 %
   FAIL  ir           2 of 3 items passed, 1566 s
         fail pending/*: nothing fails under the pending row qm_tile:ir: remove the row

The row was removed in c9463e5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (44c2be0)
     - Run 12 (7c73ecf)
   * - port setup / hold (ps)
     - +40.1 / +12.9
     - +51.0 / +9.5
   * - central setup / hold (ps)
     - +24.7 / +8.0
     - +24.7 / +8.0
   * - top setup / hold (ps)
     - +75.9 / +3.1
     - +38.8 / +3.9
   * - port cells, synthesized / placed
     - 34,863 / 39,743
     - 35,375 / 40,273
   * - port tree, mean at SS (ps)
     - 241.8
     - 250.0
   * - insertion / skew / tap spread at SS (ps)
     - 450.6 / 84.9 / 15.9
     - 481.2 / 61.2 / 18.3
   * - flat setup SS / hold FF (ps)
     - +15.9 / +3.2
     - +15.9 / 0.0
   * - top IR drop VDD / VSS
     - 5.72% / 6.20%
     - 1.51% / 1.75%
   * - partition IR drop, port / central
     - 0.33% / 0.25%
     - 0.33% / 0.25%

The central partition's RTL did not change and its layout repeated exactly.
Every partition check that ran passed, gate-level simulation included (24 of
24 at each partition, every run of the list). At the top every check that ran
passed but ``ir`` (the pending row) and ``goals``, which found no bench
figures since the bench was left out; ``levels`` stayed open because the
partition runs were partial. The own checks passed: X-check, scan shift of
both partitions, targets 17 of 17 and the n-well check (5,412 wells).

The flat hold margin at FF is now 0.0 ps, on the top's input path from
``tx0_msg[1]`` to ``tx0_msg_q[1]``, which the tile's constraints time against
the input delay of the top's budget. It meets the target and leaves nothing.

Not run
-------

The function checks at this commit (run separately, see
``doc/verification.rst``), the top's DRC, faults and record.
