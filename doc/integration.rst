Integration notes
=================

Doeskin-QM is delivered as one hardened tile, ``qm_tile``, a square of
397.44 um with four ``qm_port`` partitions, one ``qm_central`` partition and
24 SRAM macros inside. The chip places sixteen of them in the switch. These
notes give what the chip must provide at the tile's boundary. Pins, messages
and registers are specified in the interface note, and the outline in the
floorplan note.

Pins
----

Pins are placed by edge from the tile's pin script, at least two tracks
apart and 2 um clear of the corners. The receive links face their own port
partitions on the side edges (M4), the tile outputs face the column network
on the north edge (M5), and the register port, resets, scan and both clocks
are on the south edge (M5). The exact places are in the LEF. The spans below
are those of the tile's LEF from run 10 (commit 44c2be0), counted from the
tile's southwest corner.

Every budget is the longest delay that the chip may take outside the tile,
counted from the mean clock arrival at the tile's registers. The tile meets
it at the slow corner with 30 ps of setup and 10 ps of hold uncertainty and
5% derates. Inputs are timed with a ``BUFx4`` driver and
outputs with a 4 fF load. The minimum delay is zero on every pin, so the chip
must not deliver a signal earlier than the clock edge that launched it.
Every pin is driven by, or captured into, a register close to it.

.. list-table:: West edge, M4
   :header-rows: 1

   * - Pins
     - Direction
     - Count
     - Span (um, run 10)
     - Budget
   * - ``rx0_*``, beside port 0
     - in, out
     - 264, 70
     - y 153.3 to 191.7
     - input 400 ps, output 450 ps
   * - ``rx1_*``, beside port 1
     - in, out
     - 264, 70
     - y 205.6 to 244.0
     - input 400 ps, output 450 ps

.. list-table:: East edge, M4
   :header-rows: 1

   * - Pins
     - Direction
     - Count
     - Span (um, run 10)
     - Budget
   * - ``rx2_*``, beside port 2
     - in, out
     - 264, 70
     - y 153.3 to 191.7
     - input 400 ps, output 450 ps
   * - ``rx3_*``, beside port 3
     - in, out
     - 264, 70
     - y 205.6 to 244.0
     - input 400 ps, output 450 ps

.. list-table:: North edge, M5
   :header-rows: 1

   * - Pins
     - Direction
     - Count
     - Span (um, run 10)
     - Budget
   * - ``tx0_*``
     - out, in
     - 264, 70
     - x 153.8 to 247.2
     - output 560 ps, input 560 ps
   * - ``tx1_*``
     - out, in
     - 264, 70
     - x 152.6 to 248.2
     - output 560 ps, input 560 ps
   * - ``tx2_*``
     - out, in
     - 264, 70
     - x 150.0 to 251.0
     - output 560 ps, input 560 ps
   * - ``tx3_*``
     - out, in
     - 264, 70
     - x 139.0 to 267.2
     - output 560 ps, input 560 ps

.. list-table:: South edge, M5
   :header-rows: 1

   * - Pins
     - Direction
     - Count
     - Span (um, run 10)
     - Budget
   * - ``clk_core``
     - in
     - 1
     - x 2.0, fixed
     - see "Clocks"
   * - ``clk_reg``
     - in
     - 1
     - x 162.3
     - asynchronous to ``clk_core``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 50
     - x 161.7 to 169.6
     - 40% of the ``clk_reg`` period (1,600 ps)
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 33
     - x 161.9 to 165.3
     - 40% of the ``clk_reg`` period (1,600 ps)
   * - ``rst_core_n``, ``rst_reg_n``
     - in
     - 2
     - x 170.6 and 161.6
     - asynchronous, at most one period of their own clock to the
       synchronizer
   * - ``scan_en``
     - in
     - 1
     - x 181.6
     - 20% of the ``clk_core`` period (204.6 ps in functional mode)
   * - ``scan_in[11:0]``
     - in
     - 12
     - x 10.9 to 386.5
     - 20% of the ``clk_core`` period
   * - ``scan_out[11:0]``
     - out
     - 12
     - x 144.4 to 253.0
     - 20% of the ``clk_core`` period

``scan_in[11]`` and ``scan_out[11]`` are timed against ``clk_reg``, because
chain 11 holds the register clock's flops. In shift mode both clocks run at
100 MHz. The link and output budgets then keep their values, while the
register budget grows to 4 ns and the scan budget to 2 ns with the period.

Clocks
------

``clk_core`` must enter at the pin in the southwest corner (x 2.0 um on the
south edge), where the chip's clock spine drops. The tile's own trunk and
H-tree take it to every partition and to the local trees of the top's
registers. The pin budgets count from the mean arrival at the tile's
registers, which the constraints take at an output station register (the
second row of the table below). The chip's registers at
the other end of each link and output path must be clocked at that arrival,
or the chip must take the difference out of its own side of the budget. The
spine should deliver ``clk_core`` to all sixteen tiles with the same arrival.

.. list-table:: Clock from the corner pin to the registers
   :header-rows: 1

   * - Figure
     - Budget
     - SS (run 17)
     - FF (run 17)
   * - insertion to the latest register
     - 595 ps at SS
     - 478.5 ps
     - 314.8 ps
   * - mean arrival at the top's registers north of the centre, which hold
       the output stations
     - within 51 ps of the tile's mean arrival
     - 461.0 ps (the tile's mean 467.2 ps)
     - 298.4 ps (the tile's mean 303.6 ps)
   * - skew across both levels
     - 100 ps
     - 29.2 ps
     - 24.6 ps
   * - tap-to-tap spread
     - 25 ps
     - 18.0 ps
     - 16.6 ps

The figures are those of the tap report of run 17, the build of release 1.3,
extracted after the ECO. From release 1.3 the central partition and the top's
local trees are built to the port partitions' arrival, so every register group
of the tile lies within 8 ps of the mean at both corners.
The segments of the insertion budget and how the tree is built are in the
clocking note. ``clk_reg`` (250 MHz) is asynchronous to ``clk_core`` and
clocks only the register port's own side. It can be shared by the tiles'
register ports, and its arrival is free.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous at the pins and each passes
a two-flop synchronizer of its own clock. Every flop of the tile has a
synchronous reset, because the kit has no scan flop with an asynchronous
reset, so the clock of a domain must run while its reset is asserted. Each
domain can be reset alone, also in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While asserted
     - After release
   * - ``rst_core_n``
     - four ``clk_core`` cycles, so that the neighbours see the link down
     - The partitions see the reset three cycles after the pin falls. Every
       flit held in the tile is discarded, every isolation queue is freed and
       every register of targets 0 to 5 returns to its reset value.
       ``rx{p}_ready``, ``rx{p}_credit``, ``rx{p}_msg_valid``,
       ``tx{o}_valid``, ``tx{o}_link_up`` and ``tx{o}_msg_ready`` are low,
       so the upstreams take their links as down and the downstreams get no
       flit. A register request waits.
     - Each link returns 112 credits per VC once ``rx{p}_link_up`` is high,
       the outputs start at zero credits and wait for the downstreams'
       returns, and a waiting register request is carried out. Thresholds
       and controls must be written again.
   * - ``rst_reg_n``
     - longer than one ``clk_reg`` period (4 ns), so that a rising edge
       samples it. The testbench applies 4.5 ns and more.
     - The outstanding register request is abandoned at the ``clk_reg``
       edge that the interface note gives under "Resets". An access that
       the core domain has already taken is finished there, so a write may
       take effect. Traffic and the core domain's registers are not
       affected.
     - ``reg_req`` is ignored for three ``clk_reg`` cycles, then requests are
       served normally.

Links between tiles
-------------------

Each link carries the state of both ends, so that either switch can be reset
alone. Connect them as follows:

.. list-table::
   :header-rows: 1

   * - Upstream output
     - Downstream receive link
   * - ``tx{o}_valid``, ``tx{o}_vc``, ``tx{o}_head``, ``tx{o}_tail``,
       ``tx{o}_error``, ``tx{o}_data``
     - ``rx{p}_valid``, ``rx{p}_vc``, ``rx{p}_head``, ``rx{p}_tail``,
       ``rx{p}_error``, ``rx{p}_data``
   * - ``tx{o}_link_up``
     - ``rx{p}_link_up``
   * - ``tx{o}_ready``
     - ``rx{p}_ready``
   * - ``tx{o}_credit``
     - ``rx{p}_credit``
   * - ``tx{o}_msg_valid``, ``tx{o}_msg``, ``tx{o}_msg_ready``
     - ``rx{p}_msg_valid``, ``rx{p}_msg``, ``rx{p}_msg_ready``

A link to a device that is not a tile must follow the same rules: packets
start only with credits for all their flits, ``rx{p}_link_up`` falls while the
sender is in reset, and both message directions hold a message until it is
taken. A packet cut short by a reset leaves the tile with ``tx{o}_error`` high
on its tail, and the end point must drop it.

Supply
------

The tile carries VDD and VSS on an M8 and M9 mesh. Both layers have six VDD
and VSS pairs per bump pitch, one every 8.33 um (straps 2.0 um wide, 2.0 um
apart), and a pair lies under every bump column and row. The mesh runs to the
die's edge, and the LEF's supply pins are the strap ends there. M7 to M5
straps take the supply down to the top's rows and to the partitions' M5 supply
pins.

The tile expects the chip's bumps on a 50 um grid for each rail, VDD and VSS
offset by half a pitch in both directions, with 16 um pads. Counted from the
tile's southwest corner the VDD bumps stand at 25 + 50i um and the VSS bumps
at 50 + 50j um in both directions. On the 397.44 um tile that is 64 VDD and
56 VSS bumps, 7 of the VSS bumps straddling the tile's edge and shared with
the next tile. Sign-off takes the footprint of each bump on the M9 straps of
its rail as an ideal source, so a tile placed off this grid must have its IR
drop checked again.

The static IR drop limit of 2.5% per rail is counted from the bumps and is
shared out inside the tile, 0.5% inside each partition and 2.0% in the top,
since the drops of the two levels add. The drop in the package and the chip's
bump connections is the chip's own and is not part of it.

.. list-table:: Power and static IR drop at the workload run
   :header-rows: 1

   * - Level
     - Run
     - Power
     - IR drop
     - Limit
   * - ``qm_port``, each
     - 17
     - 51.4 mW
     - 0.33%
     - 0.5%
   * - ``qm_central``
     - 17
     - 17.7 mW
     - 0.23%
     - 0.5%
   * - ``qm_tile``, the partitions included
     - 17
     - 229.3 mW
     - 1.40% (VDD) and 1.62% (VSS)
     - 2.0%

The top's check counts each partition with the power of its own run and
feeds that current into the partition's M5 supply pins. The drops add, so a
register of a port sees at most 1.95% below the bumps (1.62% in the top and
0.33% in the port), inside the 2.5% of the whole.

Scan
----

The tile has twelve scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` high only in shift mode, where both clocks run at 100 MHz. Each
partition's flops are cut into two chains of equal length, stitched by
location, and the top's flops form one chain per clock. The kit's scan flop
drives its inverted output only, so each flop of a chain inverts the shifted
value. The SRAM contents are not on the chains. The partitions' lengths of
run 17 are those that the scan shift check traced through their routed
netlists from ``scan_in`` to ``scan_out``, and those of the top are from the
stitch step's log. Every flop of each partition is on a chain. The port's
chains are shorter than in run 10 because the marker rule removed 128 of its
flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flops each (run 10)
     - Flops each (run 17)
   * - 0 to 7
     - ``u_port0`` to ``u_port3``, two each in port order
     - ``clk_core``
     - 3,325
     - 3,261
   * - 8, 9
     - ``u_central``
     - ``clk_core``
     - 4,000
     - 4,000
   * - 10
     - top
     - ``clk_core``
     - 1,625
     - 1,625
   * - 11
     - top
     - ``clk_reg``
     - 89
     - 89

Estimates
---------

The kit's SRAM macros (``fakeram_256x128`` and ``fakeram7_256x32``) come with
a typical view and an abstract only. The following rest on them and are
estimates:

- SRAM timing. Every corner uses the typical Liberty view with a cell delay
  derate of 10% (0.90 early, 1.10 late) on the macros, so every timing figure
  on a path through a macro is an estimate at the slow and fast corners.
- SRAM power. The macros' power comes from their typical view (41.2 mW of
  the port's 51.4 mW in run 17), so the power and IR drop figures above are
  estimates.
- SRAM layout. The kit ships no layout for the macros, so the tile's GDS
  holds empty cells of those names, and DRC and LVS see nothing inside
  them. The chip must put its own SRAM layout in their place and check it
  with the tile.

The top is also timed with the partitions' Liberty views. The flat timing
across both levels (below) shows that those views hold.

Results
-------

The figures are those of run 17, the build of release 1.3 (commit bd74bbc,
layout of 8ffa29d), judged by the sign-off command in a whole run that
recorded its figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS, 0.63 V, 100 C, 5% OCV
     - port +40.3 ps, central +20.6 ps, top +84.2 ps
   * - hold at FF
     - port +10.7 ps, central +10.1 ps, top +8.5 ps
   * - flat timing across both levels, func and shift
     - setup +14.9 ps (SS), hold +9.6 ps (FF) and +36.4 ps (SS)
   * - DRC
     - 0 violations at every level, on the windows that the sign-off
       command draws (320 of 1,600 windows at the top, 45 of 224 at the port
       and 36 of 117 at the central partition), and on a second draw at both
       partitions
   * - LVS
     - passes at every level
   * - static IR drop
     - see "Supply"
   * - clock
     - see "Clocks"

In run 22 qm_port passes 24 checks, qm_central 23 and qm_tile 23, and
each fails the bench and the checks that follow it (see "Sign-off state"). The figures on SRAM paths and the power and IR drop rest
on the typical-only macro views above and are estimates.

Hand-off views
--------------

``make views`` builds every level through its ECO and abstracts, and then
writes the hand-off views into ``build/views``, one folder a level. Each view
has a make target of its own, and each stage is redone when the content of its
inputs changes. The collecting targets (``views-files``, ``views-sdc``,
``views-htree``, ``flat-timing``, ``budgets`` and ``views-check``) read the
levels' results in place, so they can be pointed at another build with
``TOP_DIR``, ``ABSTRACT_DIR`` and ``TOP_VIEWS_DIR`` and still write into
``build/views`` alone.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Built by, collected by
   * - GDS of the tile, flat
     - ``qm_tile/qm_tile.gds``
     - ``top-eco``, ``views-files``
   * - GDS of each partition
     - ``qm_port/qm_port.gds``, ``qm_central/qm_central.gds``
     - ``qm_port-final``, ``qm_central-final``, ``views-files``
   * - LEF
     - ``LEVEL/LEVEL.lef``
     - ``qm_port-abstract``, ``qm_central-abstract``, ``top-abstract``,
       ``views-files``
   * - Liberty, one file per corner
     - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``qm_port-abstract``, ``qm_central-abstract``, ``top-abstract``,
       ``views-files``
   * - Verilog netlist
     - ``LEVEL/LEVEL.v``
     - ``qm_port-final``, ``qm_central-final``, ``top-eco``, ``views-files``
   * - SPEF, one file per corner
     - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``qm_port-final``, ``qm_central-final``, ``top-eco``, ``views-files``
   * - SDC, one file per mode
     - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - ``views-sdc``
   * - Partition budgets
     - ``qm_port/qm_port_budget.sdc``, ``qm_central/qm_central_budget.sdc``,
       ``budgets.txt``
     - ``budgets``
   * - H-tree of ``clk_core``
     - ``qm_tile/qm_tile_htree.txt``, ``qm_tile/qm_tile_htree_rebuild.txt``
     - ``top-cts``, ``views-htree``
   * - Tap report
     - ``qm_tile/qm_tile_tap_report.txt``
     - ``top-eco``, ``views-htree``
   * - Flat timing, SS and FF, func and shift
     - ``timing/flat_timing_*.txt`` and ``timing/*.rpt``
     - ``flat-timing``
   * - Spare cells with master and place
     - ``LEVEL/LEVEL_spares.csv``
     - ``qm_port-final``, ``qm_central-final``, ``top-eco``, ``views-spares``

``LEVEL`` is ``qm_tile``, ``qm_port`` or ``qm_central``. ``make views-check``
runs last and fails on any missing or inconsistent view.

Notes on the views:

- The tile's GDS holds the four ``qm_port`` and the one ``qm_central`` layouts
  and every standard cell, streamed with the platform's layer map. The SRAM
  macros are empty cells (see "Estimates").
- Each Liberty file is written in a session with that corner's libraries
  alone, from constraints without a driving cell. With several corners loaded
  the fast view would take the slow clock-to-output, and a driving cell would
  be counted into every arc. The check compares clock-to-output across the
  three files of each level.
- The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction.
- The SDC files are the constraints as sign-off reads them in each mode,
  written out by the timer on the routed netlist. The budgets' mean clock
  arrival therefore appears as a reference register pin, and the files need
  no other script.
- The budget files give, for every partition pin, the input or output delay
  that the rest of the tile takes in the flat timing, worst over the
  partition's instances and both corners. The comparison with the partitions'
  own constraints is in the partition budgets note.
- The H-tree file lists every trunk, H-tree and tap buffer from the corner pin
  and each net's routed length by layer. It fails when the pin is not in the
  southwest corner or a net runs below M6 for more than pin access. The
  clock tree stage's own script then builds the tree again on the placed
  database, and every buffer must come out of the same cell and within 2 um
  of the handed-off one.

Late changes
------------

From release 1.3 every level carries spare clusters for a fix in metal alone,
listed per level in ``LEVEL_spares.csv`` with cluster, cell, master and place
(the specification, "Spare cells"). The top's ``IDENTITY`` register returns a
metal revision in its low byte, 0x00 in this release. Each of its eight bits is
driven by a ``TIELOx1`` cell with a ``TIEHIx1`` beside it, so that a later
revision moves the bit's connection from one tie to the other in the metal and
via layers alone (the specification, "Register port").
``make top-metal-revision METAL_REVISION=VALUE`` makes such a change on a copy
of the handed-off database and checks the value it reads.

The top's local clock trees are built of SLVT buffers, so the tile's GDS merge
takes the kit's SLVT cell layout beside the RVT and LVT ones.

Sign-off state
--------------

Release 1.6 (the design files of commit 74e293b, run 22) is not signed off.
Its timing, DRC, LVS, equivalence, power and IR drop pass at every level,
and the sign-off's bench, coverage, mutants and gate-level checks fail on
three tests of rules that the design still misses, as the README lists.
Release 1.5 (commit bff718c, run 21) is the last that is signed off at every
level. Each receive link is credited 112 slots per VC, 448 of the
port's 512, and an upstream must take its allotment from the credits that
the port returns after reset. What the README lists under "Closed and open"
for the hand-off holds here too: DRC judged on samples of windows, and the
estimates that rest on the typical-only SRAM views.
