Integration notes
=================

These notes are for the chip team that places sixteen Doeskin-QM tiles in the
switch. Pins, messages and registers are specified in the interface note.

Views
-----

``make views`` writes the hand-off views of every level into ``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - flat tile, and each partition
     - stream-in at the chip
   * - LEF
     - tile, ``qm_port``, ``qm_central``
     - chip floorplan and routing
   * - Liberty (SS, TT, FF)
     - tile, ``qm_port``, ``qm_central``
     - chip timing, one view per corner, each written in its own session
   * - Verilog netlist
     - each level
     - chip netlist and equivalence
   * - SPEF (max and min RC)
     - each level
     - flat timing across the levels
   * - SDC
     - each level and mode
     - budgets and exceptions, in ps and fF

The SRAM figures rest on the kit's typical-only macro views, so every timing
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
