Run 15: area recovery of the port partition (trial builds)
==========================================================

The port partition filled 53.3% of its outline at the floorplan in release
1.1 (4,776.3 um2 of cells and 6,320.2 um2 of macros in 133.92 x 155.52 um),
against the specification's 52%. The outline is fixed by the tile's
floorplan, so about 266 um2 of cells had to go, with the RTL, the bench and
every other target unchanged. Run 15 is the set of trial builds that chose
the changes, each a ``make views`` and ``make own-checks`` from the state of
the work at the time, in a build folder of its own; none of them is a release
build. Release 1.2 (run 16) is their outcome, built anew from a clean checkout.

The check first
---------------

``scripts/check_floorplan.py`` held the port to 51% to 53% and passed an
outline held at the die-area limit above that. With every partition's bound
set to 52.0% and the exemption gone, it fails on release 1.1's placed port:

.. code-block:: text

   note: utilization 0.5328 of a 133.92 x 155.52 um core by the synthesized netlist and macros (11096.5 um2); ...
   FAIL utilization 53.28% above 52.0%: 266.3 um2 too much for the outline
   floorplan check of qm_port: 1 failed

Synthesis
---------

The cell report of release 1.1 shows where the area is: 6,522 flops behind
three clock gates, 4,161 ``AO32x1`` and 1,105 ``AO332x1`` (mostly hold
multiplexers of registers with an enable and a synchronous reset), and 4,666
inverters on the flops' ``QN`` outputs, which the hold multiplexers read. Each
setting was judged at synthesis first, by the floorplan's count (LEF sizes of
the synthesized netlist, macros included, in the fixed outline). All builds
meet the clock by synthesis' own estimate.

.. list-table:: Port synthesis, one setting at a time (4 threads each)
   :header-rows: 1

   * - Setting
     - Cells
     - Clock gates
     - Cell area at the floorplan (um2)
     - Utilization
   * - release 1.1 (medium effort, the RTL's gates only)
     - 35,381
     - 3
     - 4,776.3
     - 53.28%
   * - goal area
     - 35,381
     - 3
     - 4,776.3
     - 53.28%
   * - effort high
     - 33,775
     - 3
     - 4,691.3
     - 52.87%
   * - effort max
     - 33,713
     - 3
     - 4,690.7
     - 52.87%
   * - clock gates, any group size
     - 32,246
     - 781
     - 4,594.1
     - 52.40%
   * - clock gates, groups of 8 bits or more
     - 32,047
     - 549
     - 4,541.5
     - 52.15%
   * - clock gates, 16 bits or more
     - 34,655
     - 145
     - 4,708.5
     - 52.95%
   * - clock gates, any size, effort high
     - 30,636
     - 781
     - 4,515.1
     - 52.02%
   * - **clock gates, 8 bits or more, effort high**
     - **30,757**
     - **549**
     - **4,460.5**
     - **51.76%**
   * - clock gates, 10 bits or more, effort high
     - 31,290
     - 480
     - 4,507.2
     - 51.99%
   * - clock gates, 11 bits or more, effort high
     - 31,435
     - 433
     - 4,499.8
     - 51.95%
   * - clock gates, 12 bits or more, effort high
     - 31,539
     - 331
     - 4,508.8
     - 51.99%

Only the clock gates reach 52%, and groups of eight bits or more at high
effort leave the most room (49.5 um2). The gates remove the hold multiplexers
and most of the ``QN`` inverters; the few gates of the larger minimum sizes
save too little. The 546 gates that synthesis adds come with their test
enable tied low, and the scan step puts it on ``scan_en``.

Trial builds
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - A
     - the synthesis above, the port alone through sign-off's ``timing`` and
       ``layout`` groups and both equivalence proofs
     - every item passed: setup +52.8 ps, hold +12.3 ps, 51.3 mW, 0.33% drop,
       clock skew 40.0 ps; both proofs EQUIVALENT. The floorplan had left
       546 tie cells without loads, now removed by the scan step.
   * - B
     - the whole tile, with the delay cells on the message inputs
     - flat hold -7.4 ps at FF, ``rx0_data[113]`` into the port's receive data
       registers: the gated tree came out at 226 ps by the placement estimate,
       under the pad threshold of 235 ps, and one 25 ps root buffer took the
       port's tree to 273 ps routed (250 ps in run 14)
   * - C
     - B with the port's insertion target lowered, so that its tree stands
       at 234 ps
     - flat hold -11.5 ps at FF, station outputs ``tx1_data[80]`` against a
       port register; the target went back to 250 ps
   * - D
     - B with the receive link inputs' minimum delay at -45 ps
     - the top's final stage stopped: a local delay buffer, resized in place
       while FIRM, overlapped its tap. Fixed by letting those buffers move.
   * - E
     - D, with the flat timing reading the parasitics before the constraints,
       as sign-off does
     - flat hold -1.9 ps at FF, on station outputs (``tx2_data[222]``); the
       receive inputs and message inputs pass. Release 1.1 by the same
       method: +2.8 ps, also on a station output.
   * - F
     - E with the top's repair margin at 15 ps in place of 5 ps
     - -2.2 ps: the top's own timing already gave these outputs far more
       than 15 ps. Reverted.
   * - G
     - E with the tile outputs' minimum delay at -25 ps in the constraints
     - -26.7 ps: the flat timing reads the same constraints. Reverted.
   * - H
     - E with a delay cell in front of each driven tile output's buffer
     - every own check passed: flat hold +5.1 ps (FF) and +15.0 ps (SS),
       message inputs +28.1 and +51.3 ps, targets 17 of 17, the top's hold
       buffers 8.9% of its cell area. This is release 1.2.

The central partition's netlist, layout and views came out byte for byte as
in run 14 in every trial, since nothing that it reads changed.
