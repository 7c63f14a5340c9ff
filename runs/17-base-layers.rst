Run 17: spare cells, metal revision and the tile's clock balance
================================================================

Release 1.3 changes no function. It adds spare clusters at every level, makes
``IDENTITY``'s low byte a revision that metal alone can set, and moves the
tile's hold fixes from the data paths to the clock arrivals. The trial builds
below ran on the main line in one build folder, and each layout was judged by
the flat timing, the tap report and the targets check before the next change.
The last of them is the build that run 17 judged.

Cause
-----

Release 1.2 met its flat hold with 1,316 delay cells at the top (260 on the
message inputs, 1,056 in front of the tile's outputs, 8.9% of the top's cell
area) and a -45 ps minimum delay on the port's receive link inputs. Its tap
report shows why they were needed:

.. code-block:: text

   run 16, slow corner
     tap u_port0       204.1  (partition tree 273.9, registers 464.1 to 490.6)
     tap u_central     194.8  (partition tree 231.7, registers 419.9 to 435.4)
     registers local_north  476.9  (tree 263.9 from its tap, 1360 registers)
   run 16, fast corner
     tap u_port0       139.7  (partition tree 181.3, registers 309.1 to 335.0)
     tap u_central     128.9  (partition tree 147.1, registers 270.9 to 282.4)
     registers local_north  296.4  (tree 150.8 from its tap, 1360 registers)

Taken over the partitions' registers, the tile's mean arrival was 465.9 ps at
SS and 310.4 ps at FF. The central partition's registers stood 39 ps and
34 ps ahead of it, and the local north tree, which holds the output stations
and the message registers, 14 ps ahead at FF and 11 ps behind at SS. The
local trees were built of LVT buffers to the mean of the two partitions'
trees. LVT's fast-corner delay is a smaller share of its slow one than SLVT's
(0.58 against 0.61 for a ``BUFx4``), and the partitions' long SLVT trees reach
0.66, so a local tree could meet the partitions at one corner only.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial (commit)
     - Change
     - Top hold buffers
     - Flat hold FF / SS (ps)
     - Skew SS / FF (ps)
   * - A (55d97ec)
     - SLVT local trees built to the tile's mean arrival, the central root
       padded to the port trees, the 1,316 delay cells and the -45 ps taken
       out, hold margins 6 ps (route) and 8 ps (ECO)
     - 4.8%
     - +5.2 / +36.2
     - 34.3 / 36.6
   * - B (418fa77 and the metal revision)
     - the top synthesized by its new script with the revision ties
     - 6.5% before the ECO
     - +8.2 / +36.3
     - -- / 37.6
   * - C (0f6d59e)
     - the top's scan chain stitched one clock gate's flops after another,
       route margin back to 2 ps
     - 1.4%
     - +9.6 / +28.8
     - 45.6 / 42.7
   * - D (e2050a4)
     - the spare clusters merged
     - not finished
     - --
     - --
   * - E (8ffa29d)
     - the port's root always padded once, the central root padded to it,
       and the route stage balancing the taps before the local trees
     - 0.8%
     - +9.6 / +36.4
     - 29.2 / 24.6

- In trial A the flat hold at FF was +5.2 ps on a scan link between two
  stations, and the ECO's margin of 8 ps did not move it. The route stage
  had put 743 hold buffers in, most of them on the scan links between the
  stations' gated branches and on the message inputs.
- In trial B the route stage gave the stations' scan links 542 hold
  buffers, against 187 in run 16. The chain, stitched by place alone, crossed
  between the stations' gated branches at almost every link. The new
  synthesis script also writes 1,028 RVT inverters where the flag run wrote
  LVT ones, and the two causes were not separated. Trial C stitches the flops
  behind each clock gate as one run, and the route stage then added 51 hold
  buffers and the ECO 229.
- With the spare clusters in (trial D), the port's tree came to 238.2 ps by
  the placement estimate, just over the 235 ps at which the root is padded,
  and routed at 227.0 ps without its root buffer, while the central
  partition, padded to match 274 ps, routed at 287.0 ps. The build was
  stopped in the route stage. The port's target now always pads once
  (262.8 ps routed), and the central target was lowered to meet it
  (273.0 ps).
- Trial D also showed the south local tree 25 ps early once extracted,
  although the route stage had balanced it to within 8 ps: the route stage
  took out the south tap's delay buffer after it had balanced the local
  trees against it. Trial E balances the taps first.

Trial E, the build of run 17, has every register group within 8 ps of the
tile's mean at both corners: the central partition +1.2 ps (SS) and +0.6 ps
(FF), the local north tree -6.2 and -5.2 ps, the local south tree -7.1 and
-6.6 ps. The port's receive link inputs keep +33.0 ps of margin to their
-20 ps budget in the flat timing.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` on the build of trial E (commit
8ffa29d, RTL of 1875416), in the build folder of the trials, started at
04:20:57 UTC on 2026-12-22. The layout and the views were up to date, so it
went straight to the sign-off command: the partitions side by side on six
threads each, the top after them on twelve, and then the project's own
checks. A second draw of DRC windows ran beside it on two threads a level.
The run recorded its figures, since the spare cells and the clock balance
move the top's and the partitions' figures by more than the ``record``
check's 2%.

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
     - 05:31
   * - ``qm_central``
     - SIGNOFF PASS
     - 27
     - frozen, macros, antenna, rebuilt, levels, faults, record
     - 05:35
   * - ``qm_tile``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, faults, record
     - 07:02

``make signoff`` ended at 07:03:19 with exit status 0, after 2 h 42 min 22 s.
No row stands in ``signoff/pending``. From the top's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 108 s
   PASS  ir           2 of 2 items passed, 1813 s
   PASS  mutants      2 of 2 items passed, 2114 s
   PASS  lvs          7 of 7 items passed, 2877 s
   PASS  drc          3 of 3 items passed, 5139 s
         note: the deck ran on 320 of the die's 1600 windows; --seed draws others
         note: 536013 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   ir/VDD.log  Total power      : 2.29e-01 W
               Percentage drop  : 1.40 %
   ir/VSS.log  Percentage drop  : 1.62 %

The central partition's ``rtl`` check again rests the ten points of
``u_registers.root_half`` on random runs, and ``make central-equiv`` proves
run 17's routed netlist equal to the RTL at its pins (27 s).

Own checks
----------

.. code-block:: text

   xcheck: PASS
   chain 0: length 3261, inverted         (qm_port, and chain 1)
   chain 0: length 4000                   (qm_central, and chain 1)
   SCAN SHIFT PASS                        (each partition)
   spare check of qm_port: PASS           24 clusters, 39.2 um2, farthest row 22.5 um
   spare check of qm_central: PASS        35 clusters, 57.2 um2, farthest row 13.8 um
   spare check of qm_tile: PASS           24 clusters, 39.2 um2, farthest logic cell 16.4 um
   qm_tile     hold buffer share of cell area        0.8%  limit 10%
   qm_tile     core clock skew                    29.2 ps  limit 100 ps
   qm_tile     flat setup WNS, slow corner        14.9 ps  limit 0 ps
   qm_tile     flat hold WNS, fast corner          9.6 ps  limit 0 ps
   targets: 17 met, 0 failed
   5412 n-wells, 28987 tap cells, 0 n-wells without a tap
   metal revision: 0x00, 8 bits with their opposite ties in build/qm_tile/6_eco.def
   floorplan check of qm_port: PASS       0.5195 with the spare cells
   floorplan check of qm_central: PASS    0.5178 with the spare cells

Second draw of DRC windows
--------------------------

``signoff run signoff/LEVEL.toml --only decks --seed 2 -j 2 --out
build/signoff-seed2/LEVEL`` on the same build. Windows are given by their
lower left corner in um, read from the device layer of each window's clip.

- ``qm_port``: drc and lvs pass, 45 of 224 windows, 16 of them also in run
  17's draw, so 74 distinct windows have now been judged. Corners: (0.0,
  96.8), (0.0, 106.5), (0.0, 116.2), (7.7, 126.0), (17.2, 106.5), (17.3,
  96.8), (17.3, 126.0), (17.9, 19.0), (24.9, 96.8), (24.9, 116.2), (24.9,
  135.7), (27.3, 82.4), (36.5, 87.1), (36.5, 116.2), (45.9, 126.0), (46.1,
  87.1), (46.4, 67.6), (46.5, 38.5), (49.9, 96.8), (49.9, 106.5), (49.9,
  116.2), (49.9, 126.0), (49.9, 135.7), (55.5, 67.6), (55.6, 38.5), (55.6,
  57.9), (55.6, 77.4), (55.7, 84.9), (65.1, 67.6), (65.1, 87.1), (65.1,
  135.7), (65.2, 77.4), (74.6, 77.4), (74.7, 87.1), (84.2, 106.5), (93.9,
  87.1), (93.9, 135.7), (94.0, 126.0), (99.8, 116.2), (99.8, 145.4),
  (103.7, 67.6), (113.0, 106.5), (113.1, 145.4), (113.2, 135.7), (122.7,
  87.1).
- ``qm_central``: drc and lvs pass, 36 of 117 windows, 10 also in run 17's
  draw, 62 distinct in all. Corners: (0.0, 48.3), (0.0, 68.2), (0.0, 77.9),
  (0.0, 97.3), (7.5, 77.9), (7.6, 9.3), (16.8, 58.5), (16.8, 107.2), (16.8,
  117.3), (17.0, 68.2), (17.0, 87.6), (17.1, 77.9), (24.9, 58.5), (24.9,
  87.6), (24.9, 97.3), (24.9, 107.2), (35.6, 28.8), (35.7, 48.3), (35.9,
  58.5), (36.1, 68.2), (44.9, 58.5), (44.9, 87.6), (44.9, 117.3), (45.0,
  97.3), (45.5, 28.8), (49.9, 9.3), (49.9, 48.3), (63.6, 0.1), (63.7,
  48.3), (63.7, 117.3), (63.9, 38.5), (73.0, 87.6), (73.0, 97.3), (73.0,
  107.2), (73.0, 117.3), (73.1, 9.3).
- ``qm_tile``: lvs passes. The drc of the second draw was stopped at
  landing, after the deck had run on 180 of its 320 windows at two threads,
  and gave no verdict.

Before and after
----------------

Release 1.2 is run 16; release 1.3 is this run. Cells and area at synthesis
are the synthesis tool's count and area with macros (at the top, with the
partitions' timing views); at the floorplan, the LEF area of the synthesized
netlist and the spare cells that ``scripts/check_floorplan.py`` counts; at
the end, sign-off's placed cells and cell area. Clock figures are the tile's
tap report at SS for the top, and each partition's own sign-off (mean latency
and skew of its registers at SS) for the partitions. The shares are
``scripts/check_targets.py``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port`` 1.2
     - ``qm_port`` 1.3
     - ``qm_central`` 1.2
     - ``qm_central`` 1.3
     - ``qm_tile`` 1.2
     - ``qm_tile`` 1.3
   * - synthesis: cells / area (um2)
     - 30,757 / 10,652.2
     - 30,757 / 10,652.2
     - 38,434 / 5,501.8
     - 38,434 / 5,501.8
     - 5,051 / 54,236.0
     - 5,100 / 54,285.4
   * - floorplan: cell area (um2) / utilization
     - 4,460.5 / 51.8%
     - 4,499.7 / 51.95%
     - 5,501.8 / 51.2%
     - 5,559.0 / 51.78%
     - --
     - --
   * - spare cells: clusters / cells / area (um2)
     - --
     - 24 / 336 / 39.2
     - --
     - 35 / 490 / 57.2
     - --
     - 24 / 336 / 39.2
   * - end: placed cells / cell area (um2) / utilization
     - 37,027 / 5,484.2 / 57.2%
     - 37,138 / 5,489.0 / 57.2%
     - 48,192 / 6,794.4 / 63.7%
     - 48,445 / 6,822.0 / 64.0%
     - 11,132 / 1,321.6 / 61.3%
     - 10,233 / 1,292.5 / 61.2%
   * - setup at SS / hold at FF (ps)
     - +43.6 / +13.1
     - +40.3 / +10.7
     - +24.7 / +8.0
     - +20.6 / +10.1
     - +46.6 / +2.9
     - +84.2 / +8.5
   * - flat timing: setup at SS / hold at FF (ps)
     - --
     - --
     - --
     - --
     - +15.9 / +5.1
     - +14.9 / +9.6
   * - clock: insertion / skew / tap spread (ps)
     - 278.6 / 26.3 / --
     - 267.3 / 22.3 / --
     - 235.8 / 15.4 / --
     - 276.6 / 17.2 / --
     - 491.1 / 71.2 / 18.1
     - 478.5 / 29.2 / 18.0
   * - hold buffers, share of cell area
     - 2.0%
     - 1.8%
     - 3.2%
     - 3.3%
     - 8.9%
     - 0.8%
   * - SLVT, share of cells
     - 13.3%
     - 12.3%
     - 3.0%
     - 4.8%
     - 0.0%
     - 1.7%
   * - workload power / static IR drop
     - 51.5 mW / 0.34%
     - 51.4 mW / 0.33%
     - 17.8 mW / 0.25%
     - 17.7 mW / 0.23%
     - 229.5 mW / 1.40% and 1.63%
     - 229.3 mW / 1.40% and 1.62%

Slack given: the port's setup at SS fell by 3.3 ps, to +40.3 ps on a path
into an SRAM (``u_store.buffer_count[3][1][2]`` to
``u_store.g_bank[1].u_link.u_macro``), an estimate on the typical-only macro
view; its worst path of release 1.2, from ``rx_link_up``, no longer carries
the -45 ps hold cells. The port's hold at FF fell by 2.4 ps, to +10.7 ps on
the receive input ``rx_link_up`` to ``u_receive.rx_credit[3]``, whose
minimum is back at -20 ps. The central partition's setup fell by 4.1 ps,
to +20.6 ps inside its allocator (``u_allocator.promised[110]`` to
``u_allocator.promised[118]``); its layout changed with the spare clusters and
the padded root. The flat setup at SS fell by 1.0 ps on the same path. The
top's setup and hold rose by 37.6 ps and 5.6 ps. The top's SLVT share is its
local clock trees' buffers.

Not run in this record: the run under ``--release``, which judges the
release from a clean checkout, and a whole second DRC draw at the top.
