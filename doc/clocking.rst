Clocking of the tile
====================

The core clock ``clk_core`` (977 MHz, 1023 ps) enters the tile at the pin in the southwest
corner. A buffered trunk carries it along the south margin and up the middle column to the root
of an H-tree just south of the central partition. The H-tree ends in taps: one beside the clock
pin of each partition, and one for each local tree that clocks the top's own registers. Every
clock buffer above the partitions stands in a top-level row.

The register clock ``clk_reg`` (250 MHz) is asynchronous to the core clock and gets an ordinary
tree from the tree builder. It clocks only the register port's own side, south of the central
partition. The signals that cross between the two clocks are listed in the specification under
"Register port".

Insertion budget
----------------

Insertion is counted from the corner pin to the clock pins of the registers at the slow corner.
Trunk, H-tree and the trees below the taps share one budget:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - How it is built
   * - Trunk
     - 200
     - one buffer every 160 um on M6 and M7
   * - H-tree
     - 120
     - root, one branch buffer per branch, one buffer per tap
   * - Partition tree or top local tree
     - 250 ± 25
     - partitions' own trees; local trees brought up to the partitions' measured insertion
   * - Spare
     - 25
     - routing and extraction after the tree is built
   * - Total
     - 595
     -

The trunk length follows from the floorplan. With the outlines of the release build (ports
133.92 x 155.52 um, central partition 84.24 x 127.44 um, 11.8 um channels and a 10.8 um margin)
the tile is 397.44 um square. The root sits one channel below the central partition, at
(198.67, 123.12) um, so the trunk runs about 197 um east on M6 and 118 um north on M7 from the
corner pin, in two stages.

H-tree and taps
---------------

The root drives three branches, each a single buffer on the root's row:

- The west branch stands in the channel between the west ports and the central partition, and
  drives the taps of ``u_port0`` and ``u_port1``. The two port clock pins face each other across
  the horizontal channel, at the ports' corners nearest the tile centre.
- The east branch does the same for ``u_port2`` and ``u_port3``.
- The middle branch drives the tap of ``u_central`` just below its clock pin and the two local
  taps, north and south of the central partition.

.. list-table::
   :header-rows: 1

   * - Tap
     - Place
     - Load
   * - ``u_port0`` .. ``u_port3``
     - beside the port's clock pin, on the channel side
     - the partition's clock pin
   * - ``u_central``
     - 2 um below its clock pin
     - the partition's clock pin
   * - local north
     - above the central partition
     - output stations and the top's registers north of the tile centre
   * - local south
     - below the root
     - register port, configuration bus and reset synchronizers on the core clock

Trunk and H-tree nets are routed on M6 and M7 only, and may cross the partitions there. The
router takes this range for every clock net that reaches no register or partition clock pin,
so the nets that feed the local trees keep to it as well.

Every tree buffer is named by its role (``clk_trunk_N``, ``clk_htree_root``,
``clk_htree_BRANCH``, ``clk_tap_TAP``, ``clk_delay_*``), so that the later stages find the
tree again by query.

Partition insertion
-------------------

The partitions' tree insertion is measured, not assumed. Before the clock tree stage, the flow
reads each partition's routed database with its own extracted parasitics, one corner a session,
and takes the mean, least and greatest arrival at its registers from its clock pin (macro clock
pins left out). The local trees are built to the mean of the two partitions' means, and the tap
report adds each partition's figures below its tap. The partitions' Liberty views carry the
same tree as their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the derates
applied.

Local trees
-----------

The top's own registers must not be clocked ahead of the partitions' flops. Hung straight from
the H-tree they would arrive about 230 ps early, and every path from the top into a partition
would need that much hold delay. Each local tap therefore feeds a tree that is built to the
partitions' insertion:

- Below each local tap, the ungated registers get a branch buffer of their own, and each clock
  gate (one per output station) forms a separate branch.
- The tree builder builds every branch.
- Early branches get a delay buffer at their input, sized for the least spread, while the
  branches differ by more than 10 ps at either corner. A buffer that helps at no size is taken
  out again, and balancing stops there.
- Delay buffers right after the tap then bring the local tree to the partitions' insertion. They
  stop as soon as either corner comes within reach, and the last one takes the drive that misses
  least at the worse corner.

The ratio of fast to slow delay differs between the partitions' trees (SLVT) and the local trees,
so a local tree can match the partitions at one corner only. We accept a miss of up to 15 ps at
each corner, well inside the ± 25 ps band.

Tap balance
-----------

The branches to the west and east taps are long and the middle branch is short, so the taps do
not arrive together on their own. A delay buffer goes in ahead of the tap that is earliest over
both corners, sized for the least spread, until the spread is within 20 ps at both corners.

Placement estimates price the M6 and M7 trunk at about twice its routed delay (220 ps against
130 ps in the run below), and taps balanced on them come out up to 43 ps apart once routed.
The route stage therefore takes out every tap delay buffer after global routing and balances
the taps again on the routed wires. The local trees are checked again at the same point. Each
new buffer is placed and routed before it is measured.

Skew and register windows
-------------------------

The skew budget across both levels is 100 ps. Tap spread (25 ps) and the range of the trees
below the taps (± 25 ps around 250 ps) add up to 75 ps, which leaves 25 ps for routing.

The registers on each port path of a level must lie within 5% of the period of their mean
arrival, which is 51 ps for the core clock. At the top these are the output stations, the
register port and the reset synchronizers. The port budgets in the constraints count from that
mean arrival.

Hold between partitions
-----------------------

Every path between two partitions leaves the shared clock at the root (or at the branch buffer
for two ports on the same side). Below that point each side has a branch, a tap and a
partition tree of its own, about 330 ps at the slow corner. Under 5% OCV the early and late
derates on both sides cost about 0.05 x (330 + 330) = 33 ps of hold at the slow corner and
about 20 ps at the fast corner. The partitions' boundary budgets carry a minimum input delay
that covers this, so that each partition fixes its own hold.

Flat hold margin
----------------

The flat timing of run 07 (``make flat-timing``, the top's and the partitions' routed netlists
linked into one design) leaves +0.7 ps of hold at the fast corner. Paths between partitions are
not the limit: they have +90.5 ps (central partition to port) and +108.5 ps (port to central
partition). The twenty worst hold paths of the core clock all run from the output station
``u_station1`` to the tile outputs ``tx1_data``, at +0.75 to +4.0 ps.

.. list-table:: Worst flat hold path, ``u_station1.data_out[221]`` to ``tx1_data[221]``, fast corner (run 07)
   :header-rows: 1

   * - Part
     - Through
     - Time (ps)
   * - launch clock, early
     - trunk, ``clk_htree_root`` (79.6), ``clk_htree_middle``, ``clk_tap_local_north``,
       ``clk_delay_local_local_north_0``, the station's data gate (158.6), four tree levels
     - 245.4
   * - data
     - ``QN`` 36.2, ``INVx1`` 7.0, port buffer ``output2126`` (``BUFx2``) 16.9, pin 0.4
     - +60.5
   * - reference clock, late
     - trunk, ``clk_htree_root`` (91.7), ``clk_htree_west``, ``clk_tap_u_port0``, the port's
       tree and write gate to ``u_port0/u_receive.write_data[130]``
     - 307.2
   * - uncertainty and reconvergence
     - 10.0 hold uncertainty, -12.0 for the shared path up to the root
     - -2.0
   * - slack
     -
     - +0.75

The outputs' minimum delay of 0 counts from the register that the constraints take at the mean
clock arrival. In the flat design that is a register of a port partition, since the partitions
hold most of the tile's registers, while the top's own sign-off takes a station register and
does not list these paths among its ten worst. Four things set the margin:

- The local north tree is matched to the partitions at the slow corner. At the fast corner its
  registers arrive earlier than the ports' (mean 272.5 ps against 283.8 ps in the tap report of
  run 07), and the stations' gated branches are its early end (248.5 ps).
- The gate of ``u_station1`` hangs straight on the local tap's delay buffer. The gates of stations
  0, 2 and 3 have one or two branch delay buffers in front (``BUFx6f``, ``BUFx12f``,
  ``BUFx12f`` and ``BUFx6f``), so their registers arrive 2 to 6 ps later.
- The 5% OCV derates on the launch clock (258 ps before derating) and the reference clock
  (293 ps) cost 27.5 ps, of which the reconvergence credit for the shared trunk returns 12.0 ps.
- The output path is only the register, its inverter and the port buffer.

Across the 1,024 ``tx*_data`` outputs the fast corner gives +0.8 ps at least for ``tx1``
(139 below 10 ps), +5.7 ps for ``tx2``, +7.6 ps for ``tx3`` and +7.8 ps for ``tx0``. At the slow
corner the same paths have +76 ps or more.

The margin can be made larger cheaply at the top, not in the partitions:

- One delay buffer in front of the data gate of ``u_station1``, as station 0 has (``BUFx6f``,
  12.4 ps early at the fast corner), brings ``tx1_data`` to about +13 ps. The flat worst is then
  about +5 ps, set by ``tx2_data`` (+5.7 ps) and by the scan links from the stations into the
  top's other registers (from +5.2 ps). The link from station 3 into station 1 (+7.5 ps) loses
  the same 12 ps and is left to the top's own hold repair. Setup allows it, since the station's
  outputs have +109.8 ps and its inputs +219.7 ps at the slow corner.
- Balancing the station branches to within 5 ps at the fast corner, instead of 10 ps at either
  corner, would do the same by rule.
- A partition-side hold margin adds nothing here. No partition cell is on these paths, and the
  paths between partitions already have 90 ps. A larger margin would only add to the 2,047 and
  386 hold buffers that the central partition and the port already carry on their boundary paths.
- The top's hold margin of 2 ps does not reach these outputs, because the top times them against
  its own reference register.

Build and report
----------------

The tree is built by the clock tree stage of the top flow, from the placed database and by
query alone, so it rebuilds from a clean checkout. The tap report gives the arrival at the root,
at every tap and at the top's registers, and the figures for trunk, H-tree, insertion, skew and
tap spread, at the slow and fast corners. It is written four times:

.. list-table::
   :header-rows: 1

   * - Report
     - Parasitics
     - Use
   * - ``tap_report_cts.txt``
     - placement estimates
     - first balance only
   * - ``tap_report_global_route.txt``
     - global routes, before the taps are balanced again
     - shows what the estimates missed
   * - ``tap_report_route.txt``
     - global routes, after balancing and repair
     - the balance that is routed
   * - ``6_final.tap_report.txt`` and ``6_eco.tap_report.txt``
     - extracted after detailed routing, and after the ECO
     - the figures that count

``make top-clock-check`` fails when the handed-off database's report misses a budget (spread
or skew at either corner, insertion at the slow corner) or lacks a verdict.

Figures
-------

The figures come from top runs on the partition views of this iteration. Run pre-1 used the
views as written. Its detailed route left 3,161 violations, because both partitions' abstracts
extend their M1 to M5 obstructions 23 nm beyond the outline on the north and south edges, over
the pins there. Runs pre-2 and pre-3 used copies of the same views with the obstructions cut
back to the outline, and routed clean. The table gives run pre-3, extracted after the ECO. Its
figures hold for the views as written once their obstructions are fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``qm_port`` tree (mean, range)
     - 243.6 (158.6 to 270.6)
     - 164.0 (110.1 to 185.3)
   * - ``qm_central`` tree (mean, range)
     - 231.6 (225.4 to 240.6)
     - 146.0 (141.6 to 153.2)
   * - Trunk
     - 116.9
     - 80.4
   * - H-tree
     - 98.6
     - 63.9
   * - Tap spread
     - 16.5
     - 15.6
   * - Local trees from their taps (north, south)
     - 236.9, 240.9
     - 137.3, 141.0
   * - Insertion
     - 481.6
     - 327.3
   * - Skew across both levels
     - 113.7
     - 76.7

In run pre-1 the clock tree stage's estimate put the trunk at 220.6 ps and insertion at
642.6 ps, and after global routing the taps that had been balanced on those estimates were
43.4 ps apart. Balanced again on the routed wires they came to 18.5 ps.

Skew misses its budget at the slow corner because the port partition's own registers spread
over 112 ps, and its early registers set the low end. The top cannot close this by delaying
its taps, since the late end is set by the same partition.
