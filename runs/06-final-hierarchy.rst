Run 06: the frozen RTL through every level
==========================================

The RTL was frozen at commit 5047970 and every level was rebuilt from it: both
partitions from synthesis to their views, then the top through the ECO stage,
and the sign-off command at each level. Three changes went in before the run:

- The port's outline now takes the width of its macro row (133.92 x 149.04 um
  instead of 157.68 x 127.44 um), so the logic band above the macros is about
  65 um tall and the tile is 392.5 um square instead of 440.6 um.
- The partitions' LEF obstructions are clipped to the outline (run 04).
- The partitions' outputs are held to a 150 ps transition (run 05).

The first attempt of the port's flow failed at synthesis with ORD-2013
(``DFFHQNx1_ASAP7_75t_L`` not found): the project makefile read the top's
fragment, whose exported ``SC_LEF`` and library lists reached the partitions'
runs. The partitions' runs now start without the top's settings, and the
central partition was rebuilt too, since its first run had read them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port``
     - ``qm_central``
     - ``qm_tile``
   * - synthesized cells
     - 29,241
     - 33,001
     - 5,014
   * - placed cells
     - 33,898
     - 42,419
     - 10,914
   * - setup WNS, func SS
     - +38.3 ps
     - +26.4 ps
     - +142.8 ps
   * - hold WNS, func FF
     - +13.2 ps
     - +9.5 ps
     - +2.3 ps
   * - global-route overflow before detailed route
     - 37
     - 4
     - 4
   * - router violations
     - 0
     - 0
     - 0
   * - clock latency, skew (sign-off)
     - 292 ps, 23 ps
     - 237 ps, 13 ps
     - see the tap report

Lines from the port's sign-off::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 2714 s
    FAIL  structure    5 of 6 items passed
            fail unread_input: 49 unread inputs not listed under [[allow]] ...
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist ...
    FAIL  gatesim      0 of 2 items passed
            fail synth/test=workload: ... Assertion failed in ...u_crossbar.g_check[3].flit_from_holder

What failed and what followed:

- ``structure``: the unread inputs are the upper write-data bits and the
  message bits that the format keeps at zero. They are now listed with their
  reasons.
- ``power`` and ``ir``: a failing workload run gives no activity. Power is now
  taken from the random-traffic run while the workload run is a listed miss.
- ``gatesim``: the central partition's concurrent assertions are live from the
  first clock edge of a random start and fire before reset has acted. Open.
- The tap report after the ECO gives an insertion of 504 ps and a tap spread of
  17.0 ps, but a skew across both levels of 169 ps at SS: the port's own tree
  spreads its registers over 148 to 316 ps below its clock pin. Open.
- Static IR drop at the workload's power: port 0.34% (52.8 mW), central
  0.25% (12.8 mW), top 1.82% (16.1 mW), against 0.5%, 0.5% and 2.0%.
- The tile's ``lvs`` found 1,740 n-wells without a tap, the first at
  x = 196.6 um, y = 236 to 242 um, above the central partition. Open; not
  diagnosed.
- The top's DRC was stopped unfinished, after about 90 minutes and 133
  checked windows, to land the run. It has no result.
