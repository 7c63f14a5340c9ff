Run 07: link state, lossless messages and the allocator
=======================================================

Every level was rebuilt from the RTL that adds the link-state, error and
message-ready pins (review cases DR-16 to DR-20), the allocator's output
efficiency work and the checks that start only after a real reset. The layout
was built at commit 773a3ac, and the sign-off command ran on every level at
commit 5a02813 (the same layout inputs, with the final pending list and the
power workload).

Three flow faults were found on the way and fixed before the runs that count:

- The stock flow's stage targets name no files of each other, so a parallel
  make ran the fill step beside detailed routing, and the fill step read the
  previous run's routed database. Both partitions' first results of this run
  lacked the new pins. The stages of one call now run one after another.
- The larger central partition (83.4 x 125.3 um) landed its M5 pins between the
  top's tracks, which stopped detailed routing at the top (DRT-0073 on 566
  pins). The snap now finds one shift that suits the tracks of every layer
  that a partition's pins use.
- The partitions' sign-off had run the workload run alone. Each partition now
  takes the top's whole bench list, the failing stall run included.

Clock changes, judged on the tap report after the ECO:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - run 06
     - run 07, central aimed 50 ps higher
     - run 07, one aim for both
   * - port registers below the port's clock pin, mean
     - 287.8 ps
     - 233.7 ps
     - 233.7 ps
   * - central registers below its clock pin, mean
     - 231.9 ps
     - 283.1 ps
     - 251.8 ps
   * - skew across both levels
     - 169.4 ps
     - 111.5 ps
     - 95.3 ps
   * - tap spread
     - 17.0 ps
     - 17.0 ps
     - 15.7 ps
   * - insertion from the corner pin
     - 504.0 ps
     - 471.7 ps
     - 456.2 ps

The port's SRAM clocks now move to another tap as often as it takes and then
take delay buffers, and at the clock-tree stage they land 188 to 230 ps below
the clock pin against registers at 248 ps (154 to 321 ps in run 06). Flat hold
at FF on the tile outputs went from -14.1 ps to +0.7 ps once the partitions
met one insertion, since the flat constraints count from the mean arrival over
all registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port``
     - ``qm_central``
     - ``qm_tile``
   * - synthesized cells
     - 30,480
     - 37,862
     - 5,055
   * - placed cells
     - 34,707
     - 48,596
     - 9,855
   * - setup WNS, func SS
     - +29.4 ps
     - +23.5 ps
     - +45.0 ps
   * - hold WNS, func FF
     - +7.4 ps
     - +6.9 ps
     - +2.3 ps
   * - global-route overflow before detailed route
     - 45
     - 43
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - power at the workload run, static IR drop
     - 54.5 mW, 0.38%
     - 18.3 mW, 0.25%
     - 5.6 mW, 0.85%
   * - sign-off verdict
     - OPEN
     - OPEN
     - OPEN

Lines from the sign-off runs::

    qm_port     PASS  slack        36 of 36 items passed
                PASS  drc          3 of 3 items passed, 3521 s
                OPEN  gatesim      22 of 24 items passed
                        fail synth/test=stall_backlog: fails from seed1, seed2, seed3, ones ...
                SIGNOFF OPEN qm_port (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
    qm_central  PASS  slack        30 of 30 items passed
                PASS  drc          3 of 3 items passed, 3723 s
                SIGNOFF OPEN qm_central (not signed off): 22 passed; open: bench, coverage, mutants, gatesim
    qm_tile     OPEN  lvs          6 of 7 items passed, 3246 s
                        fail wells: 1668 n-wells reach no tap (fill every row): 198.648,251.91 um ...
                PASS  drc          3 of 3 items passed, 8830 s
                OPEN  levels       0 of 2 items passed
                SIGNOFF OPEN qm_tile (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, lvs, levels

What failed and what stays open:

- ``stall_backlog`` fails at every level (79.4% after the stall, DR-19), and
  with it coverage, mutants and gate-level simulation, which need every run to
  pass. Gate-level simulation passes every other run on both netlists at every
  level, so the early assertion firings of run 06 are gone.
- The top's ``lvs`` item ``wells`` reports 1,668 n-wells of the central
  partition, each a whole row of the partition, at its centre line. The
  partition's own LVS passes them, and ``scripts/check_wells.py`` finds a tap
  cell in every one of the tile's 5,340 merged n-wells. It is held open as the
  tool's.
- The top's DRC finished for the first time: 0 violations on 320 windows of
  10 um (a fifth of the die), in 8,830 s with six cores.
- The top's ``levels`` item finds no passing run of either partition. Both
  partitions are open, and their runs wrote to folders of their own.
- The workload's same-output figure misses 95% at seeds 3 and 5 (93.13% and
  92.89%), run by hand. The bench's own seed passes.

The partitions' pictures in ``images/`` are of their global-routed databases.

