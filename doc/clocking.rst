Clocking of the tile
====================

The core clock ``clk_core`` (977 MHz, 1023 ps) enters the tile at the pin in the southwest
corner. A buffered trunk carries it along the south margin and up the middle column to the root
of an H-tree just south of the central partition. The H-tree ends in taps: one beside the clock
pin of each partition, and one for each local tree that clocks the top's own registers. Every
clock buffer above the partitions stands in a top-level row.

The register clock ``clk_reg`` (250 MHz) is asynchronous to the core clock and gets an ordinary
tree from the tree builder. It clocks only the register port's own side, south of the central
partition.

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
     - three buffers over about 312 um on M6 and M7
   * - H-tree
     - 120
     - root, one branch buffer per branch, one buffer per tap
   * - Partition tree or top local tree
     - 250 ± 25
     - partitions' own trees; local trees brought up to the same insertion
   * - Spare
     - 25
     - routing and extraction after the tree is built
   * - Total
     - 595
     -

The trunk length follows from the floorplan. With the estimated outlines (ports 100 x 170 um,
central partition 130 x 90 um, 11.8 um channels and a 10.8 um margin) the tile is 375.84 um
square. The root sits one channel below the central partition, at about (188, 131) um, so the
trunk runs about 186 um east and 126 um north. We place a buffer every 160 um, which gives
three stages of about 65 ps each at the slow corner with the low-threshold 16x buffer.

H-tree and taps
---------------

The root drives three branches, each a single buffer on the root's row:

- The west branch stands in the channel between the west ports and the central partition, and
  drives the taps of ``u_port0`` and ``u_port1``. The two port clock pins face each other across
  the horizontal channel, about 12 um apart, at the ports' corners nearest the tile centre.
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

The branches to the west and east taps are about 128 um long and the middle branch is short, so
the taps do not arrive together on their own. The script measures every tap at the slow corner
and puts a delay buffer ahead of the earliest one while the spread exceeds 20 ps. The budget for
the tap-to-tap spread is 25 ps.

Trunk and H-tree nets are routed on M6 and M7 only, and may cross the partitions there. The
taps' nets to the partition clock pins are held to the same layers.

Local trees
-----------

The top's own registers must not be clocked ahead of the partitions' flops. Hung straight from
the H-tree they would arrive about 250 ps early, and every path from the top into a partition
would need about 180 ps of hold delay. Each local tap therefore feeds a tree that is built to
the partitions' insertion:

- Below each local tap, the ungated registers get a branch buffer of their own, and each clock
  gate (one per output station) forms a separate branch.
- The tree builder builds every branch.
- Early branches get delay buffers at their input until all branches are within 10 ps of each
  other, because the tree builder does not balance gated against free branches.
- Delay buffers right after the tap then bring the mean insertion of the whole local tree to
  250 ps, within 10 ps below it. The last of them is resized to the drive that lands nearest.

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

Build and report
----------------

The tree is built by the clock tree stage of the top flow, from the placed database and by
query alone, so it rebuilds from a clean checkout. The stage writes a tap report with the
arrival at the root, at every tap and at the top's registers, at the slow and fast corners, and
the figures for trunk, H-tree, insertion, skew and tap spread. The stage fails when insertion,
skew or tap spread misses its budget at the slow corner.

The partitions' tree insertion is taken as 250 ps at the slow corner and 150 ps at the fast
corner in that report. These are the partitions' targets, not measured values, until the
partitions' own tree reports replace them.
