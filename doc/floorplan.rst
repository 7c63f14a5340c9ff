Floorplan
=========

The tile is square, with three columns. The west column holds port 0 in the
southwest (R0) and port 1 in the northwest (MX). The east column holds port 2
in the southeast (MY) and port 3 in the northeast (R180). The middle column
holds the central partition at the centre, the output stations north of it,
and the register port, reset synchronizers and the clock root south of it.
The mirroring brings the four ports' crossbar pins and clock pins together
around the central partition. Every partition is placed by a script that
finds it by master (``flow/qm_tile/macros.tcl``).

Port partition
--------------

The six macros of a port stand in one row along the partition's outer
horizontal edge (south in the R0 orientation of port 0).

- The pins of a fakeram macro lie on one edge, so the macros go in facing
  pairs, MY beside R0, and each pair shares one pin channel of 12 um. The
  address ends point north to the logic band.
- The two macros of a pair are the two that take the same write data (the
  same half of the flit in both banks), found by query on their nets. With
  pairs by bank, each data bit crossed between channels and global routing
  overflowed by 13,344 (run 01).
- The row is 133.6 um wide: 83.6 um of macros, three 12 um channels, two 2 um
  gaps between pairs and a 10 um column at the east end for the crossbar pins.
  The outline takes the row's width, and its height stops under the
  specification's die-area limit of 20,850 um2: 133.92 x 155.52 um (72 rows,
  20,827 um2). The tile's floorplan fixes it, and the flow sets it as such.
  The link walkers and the shared walker pool came after the outline was
  sized and took the netlist to 53.3% of it (releases 1.0 and 1.1); from
  release 1.2 synthesis gates the clocks of the port's register groups, and
  the netlist fills 51.8% of it at the floorplan (see "Utilization"). The
  logic band above the 84 um macros is about 69 um tall.
- Link pins (``rx_``) are on the west edge, crossbar pins (``xq_``) on the
  east edge near the northeast corner, and the clock pin at the northeast
  corner, nearest the tile centre. Pins use M4 on the side edges and M5 on
  the top and bottom edges.

Central partition
-----------------

The central partition has about 3,100 signal pins: about 430 per port on the
west and east edges and 1,324 toward the tile outputs on the north edge. Its
pins were planned by edge and layer before the outline was fixed. The outline
is 1.5 times taller than wide (84.24 x 127.44 um in run 10, 51.2% at the
floorplan), which gives the port pins long enough edges. A square outline overflowed by
1,132 at the side pin rows (run 02).

Tile
----

.. list-table:: Tile outline (run 10)
   :header-rows: 1

   * - Quantity
     - Value (um)
     - From
   * - port outline
     - 133.92 x 155.52
     - macro row, height under the die-area limit
   * - central outline
     - 84.24 x 127.44
     - pin edges at 52% utilization, widened by two sites
   * - channels between partitions
     - 11.8
     - at most 12 um (the specification's limit)
   * - edge margin for the pin buffers
     - 10.8
     - five rows
   * - tile width
     - 397.28
     - 2 x 10.8 + 2 x 133.92 + 84.24 + 2 x 11.8
   * - tile height before squaring
     - 344.4
     - 2 x 10.8 + 2 x 155.52 + 11.8

The width sets the side, which is rounded up to a whole number of rows and
sites (2.16 um) and gives 397.44 um. The placement of run 10 puts the
remaining 0.16 um into the side margins (10.88 um) and leaves channels of
11.73 um (west), 11.87 um (east) and 11.78 um (between the ports of a
column). The west and east columns are set by the port width, so 37.3 um of
the square's height is left above and below the ports, where the top's
stations, pin buffers and local clock trees stand.

Partitions route on M1 to M5 and carry their supply pins on M5. The top
routes up to M7 and may route over the partitions on M6 and M7. M8 and M9
carry the power mesh.

Cell growth by cause
--------------------

The central partition grows from 38,434 synthesized cells to 48,192 placed
cells in run 10, and the port partition from 34,863 to 39,743. We counted the
growth from the stage databases of run 10 with ``scripts/cell_growth.tcl``
and ``scripts/cell_growth.py``, which read the build folder and write their
tables elsewhere. Each instance is charged to the first stage whose database
holds it, and to a cause by its name and by what it connects:

- Boundary buffers lie between a pin and the first cell that is not a buffer.
  They are the port buffers and every repair buffer on those nets.
- The scan enable tree is the same for ``scan_en``, which reaches every flop.
- Design repair covers the remaining buffers for slew, capacitance and fanout,
  timing repair the buffers and rebuilt gates of setup repair.
- A hold buffer counts as boundary when a pin drives its path, either
  directly or through the gate in front of an input register, and as scan
  shift when it sits between a flop's ``QN`` and the next flop's ``SI``.

Tap and end cap cells are left out of the placed count, as sign-off counts.
A negative entry is a synthesized cell that repair took out or rebuilt.
Detailed routing adds no cell in either partition.

.. list-table:: Central partition, cells added by stage (run 10)
   :header-rows: 1

   * - Stage
     - Boundary buffers
     - Scan enable tree
     - Design repair
     - Timing repair
     - Hold buffers
     - Clock tree
     - Ties and synthesized
     - Placed
   * - floorplan
     -
     -
     -
     -
     -
     -
     - +9
     - 38,443
   * - scan stitch
     -
     -
     -
     -
     -
     -
     - -2
     - 38,441
   * - global placement
     - +3,460
     - +527
     - +1,847
     -
     -
     -
     - -259
     - 44,016
   * - design repair
     - +22
     - +1
     - +1
     -
     -
     -
     -
     - 44,040
   * - clock tree
     - +134
     - +123
     - -38
     - +339
     - +2,406
     - +355
     - -230
     - 47,129
   * - global route
     - +48
     - +52
     - -6
     - +86
     - +919
     -
     - -36
     - 48,192
   * - total
     - 3,664
     - 703
     - 1,804
     - 425
     - 3,325
     - 355
     - -518
     - +9,758

.. list-table:: Port partition, cells added by stage (run 10)
   :header-rows: 1

   * - Stage
     - Boundary buffers
     - Scan enable tree
     - Design repair
     - Timing repair
     - Hold buffers
     - Clock tree
     - Ties and synthesized
     - Placed
   * - floorplan
     -
     -
     -
     -
     -
     -
     - +9
     - 34,872
   * - scan stitch
     -
     -
     -
     -
     -
     -
     - -2
     - 34,870
   * - global placement
     - +1,014
     - +460
     - +1,955
     -
     -
     -
     - -195
     - 38,104
   * - design repair
     - +1
     -
     - +45
     -
     -
     -
     -
     - 38,150
   * - clock tree
     - +11
     - +117
     -
     - +86
     - +531
     - +263
     -
     - 39,158
   * - global route
     -
     -
     - +13
     - +108
     - +581
     -
     - -117
     - 39,743
   * - total
     - 1,026
     - 577
     - 2,013
     - 194
     - 1,112
     - 263
     - -305
     - +4,880

Taps and end caps add 1,655 cells to the central partition (711 taps, 944 end
caps) and 3,778 to the port (736 taps, 3,042 end caps, most of them at the
rows that the macros cut).

.. list-table:: Hold buffers by the path they sit on (run 10)
   :header-rows: 1

   * - Path
     - Central
     - Port
   * - scan shift, ``QN`` to the next ``SI``
     - 1,005
     - 311
   * - boundary, from an input pin or to an output pin
     - 2,302
     - 643
   * - scan enable
     - 18
     - 33
   * - inside the partition
     - 0
     - 125

The floorplan step swaps every flop for its scan twin after the outline has
been sized, so the outline counts the plain flops and the swap appears as a
cause of its own below.

.. list-table:: Routed cell area by cause (run 10)
   :header-rows: 1

   * - Cause
     - Central (um2)
     - Port (um2)
   * - synthesized cells as the outline was sized
     - 5,501.8
     - 4,771.0
   * - scan flops swapped in at the floorplan
     - +583.2
     - +484.8
   * - repair of the synthesized cells, sizing less the cells taken out
     - -56.6
     - -1.9
   * - boundary buffers
     - +250.5
     - +71.1
   * - hold buffers
     - +219.9
     - +74.4
   * - design repair and scan enable tree
     - +203.0
     - +206.9
   * - timing repair buffers
     - +39.7
     - +19.3
   * - clock tree
     - +52.5
     - +34.4
   * - taps, end caps and ties
     - +48.7
     - +110.6
   * - routed
     - 6,842.6
     - 5,770.7

What we read from the tables:

- In the central partition the boundary is the largest single cause. Its
  3,664 boundary buffers and 2,302 boundary hold buffers are 61% of the
  growth.
- Of those hold buffers, 1,933 sit on inputs, most of them behind the
  synchronous-reset gate of the input register (1,547 on the crossbar pins
  from the ports, 186 on the pins from the stations), and 369 on outputs
  (269 ``tx``, 100 ``xq``). They are set by the -20 ps minimum delays of the
  budgets and the 15 ps hold margin of the flow.
- Hold buffers are 6.9% of the central partition's cells but 3.2% of its
  area. Scan shift now takes 1,005 of them, against 2,207 in run 07, because
  the chains are stitched by clock group (see below).
- The swap to scan flops is the largest item by area in both partitions.
  Net of the cells that repair took out, the synthesized cells end slightly
  smaller than they were floorplanned.
- In run 07 port buffering took the smallest buffer that is not barred, the
  delay cell ``HB1xp67_ASAP7_75t_SL``, which cannot drive the 10 fF output load
  within the 150 ps transition limit, so repair put a second buffer behind
  most outputs. We have not traced the output chains of run 10 in the same
  way.

The pins of the central partition and of the ports are each placed to their
own logic, so the two orders do not match across the channel (rank
correlation -0.32 to +0.03 by port in run 07). In run 07 the 1,696 nets
between the ports and the central partition were 33.5 um long on average at
the top, against 11.9 um straight across, and 313 of them exceeded the 50 um
of wire that the 10 fF output load stands for. This costs top-level wire
(56.7 mm against 20.2 mm), not cells in either partition.

We reran both partitions from the floorplan of run 07 through global routing
to test two changes:

.. list-table:: Reruns from run 07's floorplan, at global routing
   :header-rows: 1

   * - Partition
     - Change
     - Placed cells
     - Hold buffers
     - Cell area (um2)
     - Setup slack (ps)
   * - ``qm_central``
     - none (run 07)
     - 48,596
     - 4,286
     - 6,741.0
     - +10.5
   * - ``qm_central``
     - scan chains stitched by clock group
     - 47,487
     - 3,359
     - 6,696.4
     - +12.3
   * - ``qm_port``
     - none (run 07)
     - 34,707
     - 1,005
     - 5,054.4
     - +14.7
   * - ``qm_port``
     - scan chains stitched by clock group
     - 34,759
     - 804
     - 5,026.8
     - +12.6

- The scan chains now take the flops of one clock net at a time, each group in
  the same snake as before. The central partition loses 1,109 cells and
  0.4 points of utilization, and the port loses 201 hold buffers for 52 cells
  more. This change is in the flow, and run 10 is the first full build with
  it. Its scan-shift hold buffers are 1,005 in the central partition (2,207
  in run 07) and 311 in the port (450).
- Port buffers of ``BUFx2_ASAP7_75t_R`` on every pin of the central partition
  ended the clock tree stage with 278 more cells (47,799) than the delay cell,
  because setup repair then inserted 518 buffers instead of 321. The flow
  keeps the default.

Two more changes would act on the boundary, and neither is made yet:

- The minimum input and output delays of -20 ps come from the slow corner's
  OCV (see "Partition budgets", Hold), but hold binds at the fast corner, where
  the paths between partitions keep +78.1 ps in the flat timing of run 10 and
  the slow corner keeps +204.4 ps. Budgets sized for the fast corner would
  release part of the central partition's 2,302 boundary hold buffers. The
  budgets are changed only with the reason written into "Partition budgets"
  and both partitions rebuilt.
- Ordering the crossbar pins by name on both sides, with the order reversed
  for the mirrored ports 1 and 3, would bring the 1,696 nets to about 12 um.
  The pins would then no longer follow each partition's logic, so the effect
  inside the partitions must be measured first.

Utilization
-----------

Each outline is sized from the synthesized netlist at 52% utilization,
counting cells and macros, and rounded up to whole sites and rows. The 52%
target is held there, at the floorplan, and ``scripts/check_floorplan.py``
fails any partition above it, in CI on the placed port and in the own checks
of ``make signoff`` on both partitions. The port's outline is the released
one, which the tile's floorplan fixes; up to release 1.1 its netlist filled
53.3% of it, and from release 1.2 synthesis gates the clocks of its register
groups (the specification, "Clock gating and scan"), which leaves 51.8%. The
central partition was widened by two sites to the tile's limit (see below),
so it starts at 51.2%. The spare cells that the layout adds after global
placement (the specification, "Spare cells") count toward the 52% as well,
because they take the same rows: the check adds the final layout's
``spare_*`` cells to the synthesized netlist. The routed figure is what the
layout ended with and is not held to 52%. Sign-off's utilization counts tap
and end cap cells, as the routed column does.

.. list-table:: Utilization and die area
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Floorplan with spares (run 23)
     - Routed (sign-off, run 17)
     - Die-area limit (um2)
     - Headroom (um2)
   * - ``qm_port``
     - 133.92 x 155.52
     - 20,827.2
     - 51.72% (4,411.6 cells, 39.2 spares, 6,320.2 macros); 52.20% in
       run 22, 51.88% in run 21, 53.3% in run 14
     - 57.2% (5,489.0 cells, 6,320.2 macros); 57.2% in run 16
     - 20,850
     - 22.8 (0.1%)
   * - ``qm_central``
     - 84.24 x 127.44
     - 10,735.5
     - 51.46% (5,485.1 cells, 39.2 spares); 51.84% in run 22, 51.99% with
       57.2 of spares in run 21
     - 64.0% (6,822.0 cells); 63.7% in run 16
     - 10,750
     - 14.5 (0.1%)
   * - ``qm_tile``
     - 397.44 x 397.44
     - 157,958.6
     -
     - 61.2% of the core (1,648.9 cells, 94,044.5 macros and partitions); 61.3% in run 16
     - 159,500
     - 1,541.4 (1.0%)

All three outlines meet the specification's die-area limits, and both
partitions meet the 52% target at the floorplan with their spare cells
(run 23). In run 22 the port missed it by 41.4 um2. Its per-queue and per-VC
counts were then 8 to 11 bits wide, although a queue holds one VC and none
of them exceeds 116, and at 7 bits the port's synthesized area fell by 153
um2; the central partition's backlog and promised counts lost a bit each.
The next outline step of the port (one more 2.16 um of height, 289 um2 of
die) would break the die-area limit, which leaves 22.8 um2, so the logic has
to fit the present outline. The cell areas of the routed column
count tap and end cap cells, as sign-off's utilization does, and are derived
from it.

The port's clusters were planned at 0.9% of its synthesized cell area when
it had about 49 um2 left under 52%. In run 23 the port is 58 um2 and the
central partition 64 um2 under 52%.

The tile's limit binds the central partition slightly before its own does.
With the central width of run 07 (83.376 um) the side came to
2 x 10.8 + 2 x 133.92 + 83.376 + 2 x 11.8 = 396.416 um, rounded up to
397.44 um. The next step, 399.60 um, gives 159,680 um2 and breaks the limit,
so the central partition could widen by 1.024 um at most, which is two site
steps (84.24 um wide and, at the 1.5 aspect, 127.44 um tall, 10,736 um2).
The port's width is set by its macro row, so it grows in height only. Two
more rows (155.52 um, 20,827 um2) stay inside both limits. Run 10 takes both
steps.

Spare clusters
--------------

Each level carries spare clusters for metal-only fixes (the specification,
"Spare cells"). We place them on the rows where a fix is likely to need
them, and let detailed placement legalize them with the rest of the logic.
In the port, the cells of a legalized cluster start within 7.1 um of each
other along the rows and within 1.6 um across them (trial build on branch
spares). The figures below are from run 17.

.. figure:: images/qm_port_spares.png
   :width: 60%

   Port partition with its 24 spare clusters in red, drawn by ``make
   spares-picture`` from the final layout. SRAM macros are green.

- In the port partition, on a grid of 32 um, 13 clusters stand in the logic
  band above the SRAM row, 3 in the logic above the link macros, and 8 in
  the channels between the SRAMs and in the east column. The channels are
  under soft blockages that keep logic out of the SRAM pin channels, but
  the flow legalizes buffers and some logic there, so they are
  standard-cell area. Only the macros and their 2 um halos are kept free.
- In the central partition, 24 clusters cover the whole core on a grid of
  21.24 um, a sixth of its height. An 18 um grid gave 35 clusters (57.2
  um2), which left no room within 52% for the allocator's second chance.
- At the top, 24 clusters follow the top's own logic along the north edge and
  in the channel above the central partition, where the output stations
  stand, in the west channel beside the central partition, where the
  configuration bus runs, and south of it, beside the register port and the
  reset synchronizers. A trial build on branch spares, whose top placed its
  logic otherwise, took 17.

.. list-table:: Spare clusters (run 17)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
     - Share of the level's standard cells
     - Farthest from a cluster (um)
   * - ``qm_port``
     - 24
     - 336
     - 39.2
     - 0.88% of the synthesized netlist, 0.71% of the final layout's
     - 22.5 (row)
   * - ``qm_central``
     - 35
     - 490
     - 57.2
     - 1.04% of the synthesized netlist, 0.84% of the final layout's
     - 13.8 (row)
   * - ``qm_tile``
     - 24
     - 336
     - 39.2
     - 3.03% of the final layout's
     - 16.4 (top logic cell)

The top's share is above the 1% that the partitions keep, because its own
logic is small (1,292.5 um2 of standard cells in the final layout) and is
spread along 390 um of channel, so the reach sets the count there.
