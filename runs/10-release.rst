Run 10: the release run
=======================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, in a new clone
with an empty build folder. It started at fef9580 at 03:38 UTC. Continuous
integration at that commit then showed that the top's constraints had lost the
reason of one exception (the functional case analysis, in the style pass) and
that the floorplan check did not know the port's outline held at the die-area
limit, and the sign-off command's ``record`` check would have compared this
design with run 07's figures. The run was stopped before any sign-off result,
the three were fixed in 44c2be0, and ``make signoff SIGNOFF_FLAGS=--record``
was started again at 03:58 in the same clone at 44c2be0. The partitions'
stages, whose inputs had not changed, were reused, and the top was rebuilt
from its floorplan because its constraints file had changed. The run
recorded its figures in ``runs/signoff.csv``. The second invocation took 10,819 s (3 h 0 min) and ended at 06:58 UTC.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``qm_port``
     - SIGNOFF OPEN, 24 checks passed
     - bench, coverage, mutants, gatesim
   * - ``qm_central``
     - SIGNOFF OPEN, 23 checks passed
     - bench, coverage, mutants, gatesim
   * - ``qm_tile``
     - SIGNOFF FAIL, 23 checks passed
     - failed: ir; open: bench, coverage, mutants, gatesim, levels

Every open item stands behind one bench run. From the port's report:

.. code-block:: text

   OPEN  bench        14 of 15 items passed, 1709 s
         fail run/test=stall_isolated,stall_one_bank: BENCH FAIL: stall_isolated,stall_one_bank,
         1 errors, after: BENCH ERROR cycle 612: output 0 at 95.52% of one flit per cycle for a
         backlog in an isolation queue
   OPEN  gatesim      22 of 24 items passed, 2761 s
         fail synth/test=stall_isolated,stall_one_bank: fails from seed1, seed2, seed3, ones
         fail final/test=stall_isolated,stall_one_bank: fails from seed1, seed2, seed3, ones
   PASS  drc          3 of 3 items passed, 2723 s
   PASS  slack        36 of 36 items passed, 631 s
   SIGNOFF OPEN qm_port (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

Gate-level simulation passed every other run on the synthesized and the final
netlist of both partitions, from three random starts and from all ones.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port``
     - ``qm_central``
     - ``qm_tile``
   * - setup slack, SS (ps)
     - +40.1
     - +24.7
     - +75.9
   * - hold slack, FF (ps)
     - +12.9
     - +8.0
     - +3.1
   * - static IR drop
     - 0.33%
     - 0.25%
     - **6.20%** (2.0% allowed)
   * - power, workload run (mW)
     - 55.4
     - 17.7
     - 245.0 with the partitions
   * - cells, synthesized / placed
     - 34,863 / 39,743
     - 38,434 / 48,192
     - -- / 10,604
   * - die area (um2)
     - 20,827
     - 10,735.5
     - 157,959
   * - utilization at the end
     - 58.1%
     - 63.7%
     - 61.3%
   * - DRC violations
     - 0
     - 0
     - 0 (320 windows)

Against run 07, the port gained 5,036 placed cells (the walkers and the
early change of port) and 10.7 ps of setup slack, and the central partition
has 404 fewer placed cells (its scan chains now stitched by clock group) and
1.2 ps more setup slack.

The top's IR drop
-----------------

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1829 s
         fail drop/VDD: 5.7186 % (at most 2), 40 mV at u_port2 (295.288, 127.925)
         fail drop/VSS: 6.1956 % (at most 2), 43.4 mV at u_port3 (295.195, 269.438)
   PASS  lvs          7 of 7 items passed, 3383 s
   PASS  drc          3 of 3 items passed, 6636 s
   SIGNOFF FAIL qm_tile (not signed off): 23 passed; failed: ir; open: bench, coverage,
   mutants, gatesim, levels

Run 07 read 0.85% at the top because the partitions' runs wrote to folders of
their own and the top counted only its own 5.6 mW. Here each partition counts
with its own run's power, 245 mW in all, and the check feeds each partition's
current into its M5 pins along one row. Rerunning the check's own analysis
with layers set near zero resistance, one group at a time, put the 40 mV at
u_port2 as 6.1 mV in M9, 4.8 mV in M8, 17.2 mV in M7 and the M6-M7 vias,
8.2 mV in M6 and the M5-M6 vias, and 3.7 mV in the partition's M5 pins. Commit
bfc00a0 puts M6 at a 1.35 um pitch (was 5.4), M7 at 6.25 um (was 12.5) and
the M8-M9 mesh at 8.33 um with 2.0 um straps (was 25 um and 1.6 um). On a
copy of this run's database with that grid, the same analysis gave 1.69%
(VDD) and 1.82% (VSS). The new grid covers half of M6 and a quarter of M7,
and its routing and DRC are unchecked.

The top's LVS passes, its ``wells`` item included, now that the partitions
place the top's tap master.

Own checks
----------

``scripts/check_targets.py`` on the run's build: 17 of 17 targets met, among
them skew 84.9 ps, insertion 450.6 ps and tap spread 15.9 ps at SS, flat setup
+15.9 ps at SS and flat hold +3.2 ps at FF. ``scripts/check_wells.py`` on the
tile's GDS: 5,412 n-wells, 28,987 tap cells, none untapped. ``make signoff`` also ran the four-state reset check and the scan shift through both partitions' chains (3,325 flops per port chain, 4,000 per central chain, 64 bits each, none wrong), which passed.

Not run
-------

The release bars (``signoff run --release``) were not run at any level: each
takes as long as the sign-off itself, and every open item above fails them.
