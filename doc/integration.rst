Integration notes
=================

These notes are for the chip team that places sixteen Doeskin-QM tiles in the
switch. Pins, messages and registers are specified in the interface note.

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

``LEVEL`` is ``qm_tile``, ``qm_port`` or ``qm_central``. ``make views-check``
runs last and fails on any missing or inconsistent view.

Notes on the views:

- The tile's GDS holds the four ``qm_port`` and the one ``qm_central`` layouts
  and every standard cell, streamed with the platform's layer map. The kit
  ships no layout for the 24 SRAM macros (``fakeram_256x128`` and
  ``fakeram7_256x32``), so they are empty cells of those names, to be replaced
  by the chip's own SRAM layout.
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
- The SRAM figures rest on the kit's typical-only macro views, so every timing
  figure that crosses a macro is an estimate at the slow and fast corners.

Clocks and resets
-----------------

``clk_core`` must enter at the pin in the southwest corner, where the tile's
spine drops. The tile's own trunk and H-tree take it to every partition, and
the insertion from that pin to the registers is up to 595 ps at the slow
corner. The chip's spine should deliver ``clk_core`` to all sixteen tiles with
the same arrival, because the tile's port budgets count from the mean clock
arrival at its port registers. ``clk_reg`` is asynchronous to ``clk_core`` and
can be shared by the tiles' register ports.

``rst_core_n`` and ``rst_reg_n`` are synchronized inside the tile, so they can
be driven asynchronously. ``rst_core_n`` must stay low for at least four core
cycles. A core reset takes three core cycles to reach the partitions, and the
receive links and tile outputs show it as link down.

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

Timing at the tile boundary
---------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget at the tile (SS)
   * - ``rx*`` inputs
     - input delay 400 ps
   * - ``rx*`` outputs (ready, credit, messages)
     - output delay 450 ps
   * - ``tx*`` inputs and outputs
     - input and output delay 560 ps
   * - ``reg_*``
     - 40% of the 4 ns register clock period, both ways

Every tile pin is driven by or captured into a flop close to it. The minimum
input delay is zero, so the chip must not deliver a signal earlier than the
clock edge that launched it.

Power
-----

The tile carries VDD and VSS on an M8 and M9 mesh. It expects bumps of each
rail on a 50 um grid, with VDD and VSS offset by half a pitch in both
directions. The static IR drop limit of 2.5% per rail is shared as 0.5% inside
each partition and 2.0% in the top. The SRAMs are taken at 5 mW (256x128) and
2 mW (256x32) each.

Scan
----

The tile has twelve scan chains from ``scan_in`` to ``scan_out``, two per
partition and one per clock domain of the top, stitched by location.
``scan_en`` is high only in shift mode, where both clocks run at 100 MHz. The
SRAM contents are not on the chains.
