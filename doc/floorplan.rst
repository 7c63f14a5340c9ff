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
  The outline takes the row's width. Its height is held at the
  specification's die-area limit of 20,850 um2, which gives 133.92 x
  155.52 um (72 rows, 20,827 um2). The synthesized netlist of the released
  RTL, cells and macros, fills 52.6% of it at the floorplan, a little above
  the 52% target, because the link walkers and the early hand-over came
  after the outline was sized. The logic band above the 84 um macros is
  about 69 um tall.
- Link pins (``rx_``) are on the west edge, crossbar pins (``xq_``) on the
  east edge near the northeast corner, and the clock pin at the northeast
  corner, nearest the tile centre. Pins use M4 on the side edges and M5 on
  the top and bottom edges.

Central partition
-----------------

The central partition has about 3,100 signal pins: about 430 per port on the
west and east edges and 1,324 toward the tile outputs on the north edge. Its
pins were planned by edge and layer before the outline was fixed. The outline
is 1.5 times taller than wide (83.4 x 125.3 um in run 07) at 52% utilization,
which gives the port pins long enough edges. A square outline overflowed by
1,132 at the side pin rows (run 02).

Tile
----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (um)
     - From
   * - port outline
     - 133.92 x 151.20
     - macro row and 52% utilization
   * - central outline
     - 83.376 x 125.28
     - pin edges and 52% utilization
   * - channels between partitions
     - 11.8
     - at most 12 um (the specification's limit)
   * - edge margin for the pin buffers
     - 10.8
     - five rows
   * - tile width
     - 396.4
     - 2 x 10.8 + 2 x 133.92 + 83.376 + 2 x 11.8
   * - tile height before squaring
     - 335.8
     - 2 x 10.8 + 2 x 151.20 + 11.8

The outlines are those of run 07. The port has since grown to 155.52 um
(see "Port partition"), which makes the height before squaring 344.4 um, so
the width still sets the side. The side is rounded up to a whole number of
rows and sites (2.16 um), which gives 397.44 um. The west and east
columns are set by the port width, so about 60 um of the square's height is
left above and below the ports, where the top's stations, pin buffers and
local clock trees stand.

Partitions route on M1 to M5 and carry their supply pins on M5. The top
routes up to M7 and may route over the partitions on M6 and M7. M8 and M9
carry the power mesh.

Cell growth by cause
--------------------

The central partition grows from 37,862 synthesized cells to 48,596 placed
cells in run 07, and the port partition from 30,474 to 34,707. We counted the
growth from the stage databases of run 07 with ``scripts/cell_growth.tcl``
and ``scripts/cell_growth.py``. Each instance is charged to the first stage
whose database holds it, and to a cause by its name and by what it connects:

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

.. list-table:: Central partition, cells added by stage (run 07)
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
     - 37,871
   * - scan stitch
     -
     -
     -
     -
     -
     -
     - -2
     - 37,869
   * - global placement
     - +3,757
     - +592
     - +1,557
     -
     -
     -
     - -240
     - 43,535
   * - design repair
     - +61
     -
     - +1
     -
     -
     -
     -
     - 43,597
   * - clock tree
     - +202
     - +94
     -
     - +25
     - +3,312
     - +301
     -
     - 47,531
   * - global route
     - +15
     - +36
     -
     - +40
     - +974
     -
     -
     - 48,596
   * - total
     - 4,035
     - 722
     - 1,558
     - 65
     - 4,286
     - 301
     - -233
     - +10,734

.. list-table:: Port partition, cells added by stage (run 07)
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
     - +11
     - 30,485
   * - scan stitch
     -
     -
     -
     -
     -
     -
     - -2
     - 30,483
   * - global placement
     - +1,086
     - +422
     - +1,309
     -
     -
     -
     - -111
     - 33,189
   * - design repair
     - +9
     - +1
     - +43
     -
     -
     -
     -
     - 33,242
   * - clock tree
     - +11
     - +182
     - -80
     - +514
     - +631
     - +162
     - -377
     - 34,285
   * - global route
     - +8
     - +24
     - -1
     - +61
     - +374
     -
     - -44
     - 34,707
   * - total
     - 1,114
     - 629
     - 1,271
     - 575
     - 1,005
     - 162
     - -523
     - +4,233

Taps and end caps add 1,627 cells to the central partition (699 taps, 928 end
caps) and 3,706 to the port (696 taps, 3,010 end caps, most of them at the
rows that the macros cut). The port's timing repair rebuilt 421 synthesized
gates, so its net share is about 150 cells.

.. list-table:: Hold buffers by the path they sit on (run 07)
   :header-rows: 1

   * - Path
     - Central
     - Port
   * - scan shift, ``QN`` to the next ``SI``
     - 2,207
     - 450
   * - boundary, from an input pin or to an output pin
     - 2,047
     - 386
   * - scan enable
     - 32
     - 11
   * - inside the partition
     - 0
     - 158

.. list-table:: Routed cell area by cause (run 07)
   :header-rows: 1

   * - Cause
     - Central (um2)
     - Port (um2)
   * - synthesized cells as floorplanned
     - 5,398.1
     - 4,198.4
   * - sizing of the synthesized cells
     - +551.4
     - +444.5
   * - boundary buffers
     - +272.2
     - +83.7
   * - hold buffers
     - +281.1
     - +66.0
   * - design repair and scan enable tree
     - +176.2
     - +173.2
   * - timing repair buffers
     - +4.1
     - +57.3
   * - clock tree
     - +57.9
     - +31.3
   * - taps, end caps and ties
     - +47.8
     - +108.6
   * - routed
     - 6,788.9
     - 5,163.0

What we read from the tables:

- In the central partition the boundary is the largest single cause. Its
  3,112 signal pins carry 4,035 buffers and 2,047 hold buffers, 57% of the
  growth. Each output has the register's inverter and then 1.5 (``tx``) to 1.8
  (``xq``) buffers, each input 1.2 buffers.
- Port buffering takes the smallest buffer that is not barred, which is the
  delay cell ``HB1xp67_ASAP7_75t_SL``. On the outputs it cannot drive the
  10 fF load within the 150 ps transition limit, so repair puts a second
  buffer behind most of them (``tx0_data[5]``: inverter, ``HB1xp67``,
  ``BUFx3``). On the inputs its delay is part of the hold margin.
- Hold buffers are 8.8% of the central partition's cells but 4.2% of its
  area. Half of them pad scan links, because the chains of run 07 were
  stitched by place alone and ran between flops of different clock gates.
  In one such link (``u_crossbar.g_output[3]`` into ``g_input[0]``) the
  capturing flop is clocked 26 ps later and needs 9.4 ps of hold on ``SI``.
  The other half (2,047) sit on boundary paths: 1,956 on inputs, most of them
  behind the synchronous-reset gate of the input register (1,530 on the
  crossbar pins from the ports, 250 on the pins from the stations), and 91 on
  outputs. They are set by the -20 ps minimum delays of the budgets and the
  15 ps hold margin of the flow.
- Sizing of the synthesized cells is the largest item by area in both
  partitions (1,182 cells upsized and 3,408 threshold swaps in the central
  partition's repair after the clock tree).
- Distance between pins and logic adds little. The central partition's output
  registers sit 38 to 49 um from the north pins, and the chains there are no
  longer than on the port's side edge.

The pins of the central partition and of the ports are each placed to their
own logic, so the two orders do not match across the channel (rank
correlation -0.32 to +0.03 by port). The 1,696 nets between the ports and the
central partition are 33.5 um long on average at the top, against 11.9 um
straight across, and 313 of them exceed the 50 um of wire that the 10 fF
output load stands for. This costs top-level wire (56.7 mm against 20.2 mm),
not cells in either partition.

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
  more. This change is in the flow. The scan shift check passes on both
  rerun netlists at global routing (two chains each). Detailed routing,
  equivalence and sign-off are left to the next full build.
- Port buffers of ``BUFx2_ASAP7_75t_R`` on every pin of the central partition
  ended the clock tree stage with 278 more cells (47,799) than the delay cell,
  because setup repair then inserted 518 buffers instead of 321. The flow
  keeps the default.

Two more changes would act on the boundary, and neither is made yet:

- The minimum input and output delays of -20 ps come from the slow corner's
  OCV (see "Partition budgets", Hold), but hold binds at the fast corner, where
  the paths between partitions keep +90.5 ps in the flat timing of run 07 and
  the slow corner keeps +220 ps. Budgets sized for the fast corner would
  release part of the central partition's 2,047 boundary hold buffers. The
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
target is held there, at the floorplan. The port is the exception: its
height stops at the die-area limit, and the released RTL fills 52.6% of
it. The routed figure is what the layout
ended with and is not held to 52%. Sign-off's utilization counts tap and end
cap cells, as the routed column does.

.. list-table:: Utilization and die area (run 07)
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Floorplan
     - Routed
     - Die-area limit (um2)
     - Headroom (um2)
   * - ``qm_port``
     - 133.92 x 151.20
     - 20,248.7
     - 51.9% (4,198.4 cells, 6,320.2 macros)
     - 56.7% (5,163.0 cells)
     - 20,850
     - 601.3 (2.9%)
   * - ``qm_central``
     - 83.376 x 125.28
     - 10,445.3
     - 51.7% (5,398.1 cells)
     - 65.0% (6,788.9 cells)
     - 10,750
     - 304.7 (2.8%)
   * - ``qm_tile``
     - 397.44 x 397.44
     - 157,958.6
     -
     - 59.6%
     - 159,500
     - 1,541.4 (1.0%)

All three outlines meet the specification's die-area limits. Beside its
macros, the port's logic fills 37.1% of the rest of its core, while the
central partition's cells fill 65.0% of a core without macros.

The tile's limit binds the central partition slightly before its own does. The tile
side is 2 x 10.8 + 2 x 133.92 + 83.376 + 2 x 11.8 = 396.416 um, rounded up to
397.44 um. The next step, 399.60 um, gives 159,680 um2 and breaks the limit,
so the central partition may widen by 1.024 um at most, which is two site
steps (84.24 um wide and, at the 1.5 aspect, 127.44 um tall, 10,736 um2). The
port's width is set by its macro row, so it grows in height only. Two more
rows (155.52 um, 20,827 um2) stay inside both limits, and the port now takes
them.
