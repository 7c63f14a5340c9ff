Partition budgets
=================

Both hardened partitions, ``qm_port`` and ``qm_central``, run on ``core_clk`` at
977 MHz (1023 ps). Every boundary port is registered at both ends, so a path
across a boundary is one flop, the sender's wire to its pin, the top's wire,
and the receiver's wire to its flop. We split the cycle between the three and
write each share as a port delay against the mean clock arrival of the
partition's registers, which is how sign-off counts port budgets.

All figures are for the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps
of setup uncertainty and 10 ps of hold uncertainty.

Setup
-----

We give each partition 40% of the cycle for its own logic between a register
and a pin, and leave 20% for the top's wire and buffers between two
partitions. Seen from one partition, the outside then takes 60% of the cycle
(the other partition's 40% plus the top's 20%), so the maximum input and
output delays are 0.6 x 1023 = 614 ps.

The receive link and its credits and messages come from the tile pins, whose
own budgets are 400 ps in and 450 ps out. The port's link pins lie on the
tile's edge, so we add about 60 ps for the top's buffers and wire.

Hold
----

The part of the clock tree that two partitions do not share is the H-tree
branch (120 ps) and the partition tree (250 ps). Under 5% OCV one side is
early and the other late by 0.05 x 370 ps each, 37 ps in all, and the
taps may differ by a further 25 ps. That is about 62 ps, of which the hold
uncertainty on both sides covers 20 ps. We split the remaining 42 ps evenly:

- every input has a minimum delay of -20 ps, so the receiver pads its own
  input paths for data that changes 20 ps before its mean clock edge;
- every output has a minimum delay of -20 ps, so the sender keeps its pin
  steady for 20 ps after its mean clock edge.

Each partition then fixes its own boundary hold, and the top only has to keep
its taps within 25 ps of each other.

Release 1.2 gave the port's receive link inputs a minimum delay of -45 ps, because
the port's trees had grown with their clock gates and the receive data registers
captured late against the tile's mean arrival. Release 1.3 balances the central
partition and the top's local trees to the port trees instead (Clocking of the
tile, "Flat hold margin"), and these inputs are back at -20 ps.

Port partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max delay (ps)
     - Min delay (ps)
     - Share left inside
   * - ``rx_valid``, ``rx_vc``, ``rx_head``, ``rx_tail``, ``rx_data``
     - in
     - 460
     - -20 (-45 in release 1.2)
     - 55%
   * - ``rx_ready``, ``rx_credit``, ``rx_msg_valid``, ``rx_msg``
     - out
     - 512
     - -20
     - 50%
   * - ``xq_*`` from the central partition
     - in
     - 614
     - -20
     - 40%
   * - ``xq_*`` to the central partition
     - out
     - 614
     - -20
     - 40%
   * - ``cfg_*``, ``rst_core_n``, ``scan_en``, ``scan_in``
     - in
     - 614
     - -20
     - 40%
   * - ``cfg_ack``, ``cfg_rdata``, ``scan_out``
     - out
     - 614
     - -20
     - 40%

Central partition
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Max delay (ps)
     - Min delay (ps)
     - Share left inside
   * - ``xq0_*`` .. ``xq3_*`` from the ports
     - in
     - 614
     - -20
     - 40%
   * - ``xq0_*`` .. ``xq3_*`` to the ports
     - out
     - 614
     - -20
     - 40%
   * - ``tx0_*`` .. ``tx3_*`` to the output stations
     - out
     - 614
     - -20
     - 40%
   * - ``tx0_*`` .. ``tx3_*`` credits and messages
     - in
     - 614
     - -20
     - 40%
   * - ``cfg_*``, ``rst_core_n``, ``scan_en``, ``scan_in``
     - in
     - 614
     - -20
     - 40%
   * - ``cfg_ack``, ``cfg_rdata``, ``scan_out``
     - out
     - 614
     - -20
     - 40%

The tile outputs' credits and messages are taken to come through a station of
the top, like the outputs, because a route from the north pins to the centre
does not fit in the tile's own 560 ps budget. Without that station their input
delay would have to be about 660 ps.

Boundary conditions
-------------------

- Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF, which
  stands for about 50 um of top-level wire and one input buffer.
- Views of a partition (LEF and one Liberty file per corner) are written from
  the same constraints without the driving cell, because the timing model
  would count the driver into every arc.
- In shift mode the clock runs at 10 ns and the same port delays apply.
- The partition tree is built to 250 ps of insertion from ``clk_core``, with
  the SRAM clock pins about 50 ps ahead of the port's registers.

Budgets against flat timing
---------------------------

``make budgets`` derives each partition's budgets from the tile's own
constraints and the flat timing, and writes them as
``qm_port_budget.sdc`` and ``qm_central_budget.sdc``. The flat func-mode runs
at SS and FF give, for every pin of every partition instance, the latest and
earliest arrival on its loads inside (inputs) or the required times at its
driver inside (outputs). Each figure counts from the clock arrival at the
instance's register nearest its mean, late for setup and early for hold, as a
``-reference_pin`` budget does, and the clock uncertainty is taken out because
the partition's own constraints add it again. The budget of a pin is the worst
over the partition's instances and both corners. Clock reconvergence credit is
left out.

The tile pins' own budgets enter through the top's constraints, so the receive
link figures contain the 400 ps and 450 ps at the tile pins as well as the
top's wire and buffers.

The table compares the worst figure of each group with the partition's
constraints. A margin is positive when the budget covers the flat timing
(maximum delays) or asks for no more hold than the flat timing gives (minimum
delays). The figures come from the layout of run 10 (commit 44c2be0).

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Pins
     - Max budget (ps)
     - Max flat (ps)
     - Margin (ps)
     - Min budget (ps)
     - Min flat (ps)
     - Margin (ps)
   * - ``qm_port``
     - ``rx_*`` in
     - 264
     - 460
     - 412.9
     - 47.1
     - -20
     - -10.2
     - 9.8
   * - ``qm_port``
     - ``rx_*`` out
     - 70
     - 512
     - 506.7
     - 5.3
     - -20
     - 54.0
     - 74.0
   * - ``qm_port``
     - ``xq_*`` in
     - 60
     - 614
     - 291.0
     - 323.0
     - -20
     - 40.9
     - 60.9
   * - ``qm_port``
     - ``xq_*`` out
     - 336
     - 614
     - 341.5
     - 272.5
     - -20
     - 97.2
     - 117.2
   * - ``qm_port``
     - ``cfg_*`` in
     - 26
     - 614
     - 498.8
     - 115.2
     - -20
     - 24.7
     - 44.7
   * - ``qm_port``
     - ``cfg_*`` out
     - 33
     - 614
     - 271.7
     - 342.3
     - -20
     - 54.1
     - 74.1
   * - ``qm_port``
     - ``rst_core_n``
     - 1
     - 614
     - 374.4
     - 239.6
     - -20
     - 76.9
     - 96.9
   * - ``qm_port``
     - ``scan_*`` in, out
     - 2, 2
     - 614
     - 397.1, 450.1
     - 216.9, 163.9
     - -20
     - 13.6, 79.4
     - 33.6, 99.4
   * - ``qm_central``
     - ``xq*_*`` in
     - 1344
     - 614
     - 338.3
     - 275.7
     - -20
     - 74.6
     - 94.6
   * - ``qm_central``
     - ``xq*_*`` out
     - 240
     - 614
     - 226.1
     - 387.9
     - -20
     - 62.1
     - 82.1
   * - ``qm_central``
     - ``tx*_*`` in
     - 180
     - 614
     - 322.2
     - 291.8
     - -20
     - 53.3
     - 73.3
   * - ``qm_central``
     - ``tx*_*`` out
     - 1056
     - 614
     - 307.5
     - 306.5
     - -20
     - 34.4
     - 54.4
   * - ``qm_central``
     - ``cfg_*`` in
     - 20
     - 614
     - 283.7
     - 330.3
     - -20
     - 35.5
     - 55.5
   * - ``qm_central``
     - ``cfg_*`` out
     - 33
     - 614
     - 44.2
     - 569.8
     - -20
     - 33.8
     - 53.8
   * - ``qm_central``
     - ``rst_core_n``
     - 1
     - 614
     - 204.5
     - 409.5
     - -20
     - 67.0
     - 87.0
   * - ``qm_central``
     - ``scan_*`` in, out
     - 2, 2
     - 614
     - 274.6, 274.9
     - 339.4, 339.1
     - -20
     - 29.8, 75.0
     - 49.8, 95.0

Every budget holds. The receive link outputs are the closest, with 5.3 ps to
spare on their maximum delay, and the receive link inputs are the closest on
hold, where the earliest arrival of -10.2 ps leaves 9.8 ps to the -20 ps
minimum. On the receive link inputs the top's wire and buffers from the tile
pins, together with the offset between the top's registers (which the tile
pins' 400 ps count from) and the port's reference register, take 12.9 ps of
the 60 ps that we set aside. The shares between partitions are far from
their 614 ps, since the partition pins face each other across 11.8 um
channels.

Counted from the mean arrival itself rather than from the reference register's
late arrival, the receive link inputs would read 444.1 ps (``u_port3``,
``rx_data[240]``). The reference register's early and late arrivals lie 31 ps
either side of the mean at SS under the 5% derates, so the count must follow
the way the budgets are applied.

Pins with no timed path in the flat run of run 10 get no budget and are listed at the
end of each file. They are bits that the receiving side does not read (16
``cfg_wdata`` bits and 33 of the 64 ``xq_msg`` bits of the port, 22
``cfg_wdata`` bits and 25 bits of each ``tx*_msg`` input of the central
partition, and the central partition's ``xq*_msg`` outputs that feed the
port's unread bits), and ``scan_en``, which case analysis holds in func mode.
