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

The trunk length follows from the floorplan. With the outlines of run 10 (ports
133.92 x 155.52 um, central partition 84.24 x 127.44 um, 11.8 um channels and a 10.8 um margin)
the tile is 397.44 um square. The root sits one channel below the central partition, at
(198.67, 123.12) um, so the trunk runs east on M6 and north on M7 from the corner pin, in two
stages. Routed in run 10, it has 194.4 um of M6 and 122.9 um of M7, the pin's short net
included.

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
pins left out), with the number of registers. The tap report adds each partition's figures below
its tap. The partitions' Liberty views carry the same tree as their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, with the derates applied.

Both partitions build their trees of SLVT buffers and pad a short tree at its root up to
``CLOCK_INSERTION_PS``. The port partition's tree holds the clock gates that synthesis adds
and ends at 254.7 ps at SS with one root buffer (run 20). The central partition's root is
padded with SLVT delay buffers (``BUFx2_ASAP7_75t_SL``) to 260 ps at placement, about 241 ps
routed, which covers its tap's lag behind the port taps. Its registers then span 441.5 to
461.4 ps at SS, against the ports' 445.2 to 471.5 ps (run 20). The padding follows the port
trees of the present netlists and must be set again when either netlist changes: at the 300 ps
that suited run 17, the central registers of the mended netlists stood 40 ps behind the ports.

Local trees
-----------

The top's own registers must not be clocked ahead of the partitions' flops. Hung straight from
the H-tree they would arrive about 230 ps early, and every path from the top into a partition
would need that much hold delay. Each local tap therefore feeds a tree that is built to the
tile's mean arrival, taken as the mean over the partitions' registers (each partition's clock
pin plus its measured tree, weighted by its registers), which hold 95% of the tile's:

- Below each local tap, the ungated registers get a branch buffer of their own, and each clock
  gate (one per output station) forms a separate branch.
- The tree builder builds every branch of SLVT buffers.
- Early branches get a delay buffer at their input, sized for the least spread, while the
  branches differ by more than 10 ps at either corner. A buffer that helps at no size is taken
  out again, and balancing stops there.
- SLVT delay buffers right after the tap then bring the local tree to the tile's mean arrival.
  They go in while they bring the worse corner nearer, and the last one takes the drive that
  misses least at the worse corner. They stand 10 um from the tap on the side away from the
  H-tree root (``LOCAL_DELAY_OFFSET``), because every net that feeds a tree is routed on M6 and
  M7, and a chain beside the tap took the root's M6 tracks.

The fast corner's delay is a larger share of the slow one in SLVT than in LVT (about 0.61
against 0.58 for a ``BUFx4``), and the partitions' trees, long and wire-heavy, reach 0.66. Built
of LVT up to release 1.2, the local north tree met the port trees at SS and came 25 ps early at
FF, which left the output stations' hold short at the tile's outputs. Built of SLVT and measured
against the tile's mean rather than a partition tree alone, both local trees end within a few
ps of the mean at both corners. SLVT cells are barred from the top's logic and repair
(``DONT_USE_CELLS``) and freed only while the local trees are built and balanced.

Placement estimates misprice the H-tree, so the route stage takes out every branch and local
delay buffer and balances the local trees again on global routes.

Tap balance
-----------

The branches to the west and east taps are long and the middle branch is short, so the taps do
not arrive together on their own. A delay buffer goes in ahead of the tap that is earliest over
both corners, sized for the least spread, until the spread is within 20 ps at both corners.

Placement estimates price the M6 and M7 trunk at about twice its routed delay (195.4 ps against
104.4 ps after global routing at the slow corner in run 10), and taps balanced on them come out
up to 43 ps apart once routed.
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

``make flat-timing`` links the top's and the partitions' routed netlists into one design and
times it at SS and FF in func and shift. Since release 1.2 it reads the parasitics before the
constraints, and again after them, as the sign-off command's own timing sessions do. The order
matters because the constraints place every port budget at the mean clock arrival of the
registers (``at_mean_arrival``), which must be measured on the extracted wires. Up to release 1.1
the script read the constraints first, and so took its reference register on unannotated wires:
a register of the central partition, about 50 ps ahead of the top's local tree, against which
the message inputs ``tx{o}_msg`` read +0.02 ps of hold at FF. The run 14 build, timed again with
the parasitics first, reads otherwise:

.. list-table:: Flat hold and the message inputs, func mode (shift gives the same figures)
   :header-rows: 1

   * - Figure (ps)
     - Run 14, constraints first
     - Run 14, parasitics first
     - Run 16 (release 1.2)
     - Run 17 (release 1.3)
   * - worst hold at FF
     - +0.02 (``tx0_msg[1]``)
     - +2.8 (``u_station2.data_out[166]`` to ``tx2_data[166]``)
     - +5.1 (a scan path between two stations)
     - +9.6 (a scan path between two stations)
   * - worst hold at SS
     - +0.7 (``tx3_msg[58]``)
     - +21.4 (``tx3_msg[58]``)
     - +15.0 (a scan input of the core reset synchronizer)
     - +36.4 (``tx0_msg[41]``)
   * - message inputs, hold at FF / SS
     - +0.02 / +0.7
     - +22.9 / +21.4
     - +28.1 / +51.3
     - +13.2 / +36.4
   * - message inputs, setup at SS
     - not reported
     - +104.3
     - +60.3
     - +130.2
   * - worst setup at SS
     - +15.9
     - +15.9
     - +15.9
     - +14.9

Release 1.2 met the flat hold margin with two sets of delay cells at the top, 260 on the message
inputs and 1,056 in front of the tile's outputs, named as hold buffers (8.9% of the top's cell
area), and with a minimum input delay of -45 ps on the port partition's receive link inputs,
25 ps below the other boundary budgets. All three made up for clock arrivals. The port trees,
whose registers make most of the tile's mean arrival, had grown by 24 ps with their clock gates,
while the central partition's registers stayed 51 ps ahead of them at SS and 45 ps at FF, and the
local trees, built of LVT to the mean of the two partitions' trees, came 25 ps early at FF. The
output stations then launched early against the mean, and the receive data registers, late in
the port's tree, captured late against it.

From release 1.3 the arrivals are balanced instead (see "Partition insertion" and "Local
trees"), the delay cells are gone and the receive link inputs take the -20 ps of the other
budgets. The top's scan chain also runs through one clock gate's flops after another, so that
its links cross between branches only five times. The route stage keeps a repair margin of 2 ps
and the ECO repairs hold to 8 ps on the extracted wires.

Run 22 keeps +11.2 ps of flat hold at FF, between the registers of one station
(``u_station2.data_out[229]`` to the scan input of ``u_station2.data_out[119]``), and +36.2 ps
at SS in both modes, with no delay cell on the tile's inputs or outputs, and +11.3 ps on the
message inputs at FF. Flat setup at SS is +25.8 ps, inside the central partition's allocator,
from its captured request VC into its promised-credit count. The paths between partitions keep
+351.0 ps of setup at SS and +91.5 ps of hold at FF. The skew across both levels is 46.2 ps at
SS and 32.6 ps at FF, and the tap spread 10.5 ps and 10.3 ps.

``make top-clock-check`` fails when the handed-off database's report misses a budget (spread
or skew at either corner, insertion at the slow corner) or lacks a verdict.

Figures
-------

The table gives run 17 (the build of release 1.3), extracted after the ECO, with run 16
(release 1.2) beside it. The partitions' trees are measured on their own routed databases of the
same run. Both partitions' abstracts are clipped to their outlines when they are written,
because the obstructions reach 23 nm beyond the north and south edges, over the pins there, and
left 3,161 routing violations at the top when unclipped (run pre-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner, run 17 (ps)
     - Fast corner, run 17 (ps)
     - Slow corner, run 16 (ps)
     - Fast corner, run 16 (ps)
   * - ``qm_port`` tree (mean, range)
     - 262.8 (250.5 to 273.3)
     - 163.9 (152.2 to 174.3)
     - 273.9 (260.0 to 286.5)
     - 181.3 (169.4 to 195.3)
   * - ``qm_central`` tree (mean, range)
     - 273.0 (264.4 to 281.4)
     - 175.0 (168.4 to 180.6)
     - 231.7 (225.1 to 240.6)
     - 147.1 (142.0 to 153.5)
   * - Trunk
     - 102.6
     - 73.8
     - 102.3
     - 73.6
   * - H-tree
     - 110.8
     - 72.0
     - 110.7
     - 71.9
   * - Tap spread
     - 18.0
     - 16.6
     - 18.1
     - 16.6
   * - Tile's mean arrival (partitions' registers)
     - 467.2
     - 303.6
     - 465.9
     - 310.4
   * - ``qm_central`` registers against that mean
     - +1.2
     - +0.6
     - -39.4
     - -34.4
   * - Local trees' registers against that mean (north, south)
     - -6.2, -7.1
     - -5.2, -6.6
     - +11.0, +3.0
     - -14.0, -30.3
   * - Insertion
     - 478.5
     - 314.8
     - 491.1
     - 335.6
   * - Skew across both levels
     - 29.2
     - 24.6
     - 71.2
     - 64.6

The run 16 means are computed here from its tap report in the same way. Every budget is met at
both corners, and every register group lies within 8 ps of the tile's mean at both. The port's
tree takes one root buffer (``BUFx4_ASAP7_75t_R``) as in release 1.2. With the spare
clusters in, its placement estimate came to 238 ps, over the pad threshold, and a trial build
without the buffer routed it at 227 ps, so the port's target was raised to 265 ps, which always
pads once. The central partition's root takes five ``BUFx2_ASAP7_75t_SL``.

The clock tree stage's estimate prices the trunk at about twice its routed delay, so taps and
local trees balanced on it are balanced again on the routed wires, the taps first. In a trial
build that balanced the local trees first, the route stage then took out the south tap's delay
buffer, and the south tree ended 25 ps early once extracted.

The handed-off H-tree has 14 buffers on 8 nets, every net on M6 and M7 apart from pin access.
