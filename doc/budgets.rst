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
     - -20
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
delays). The figures come from the run 07 layout.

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
     - 446.9
     - 13.1
     - -20
     - 12.9
     - 32.9
   * - ``qm_port``
     - ``rx_*`` out
     - 70
     - 512
     - 482.0
     - 30.0
     - -20
     - 25.9
     - 45.9
   * - ``qm_port``
     - ``xq_*`` in
     - 60
     - 614
     - 330.4
     - 283.6
     - -20
     - 49.7
     - 69.7
   * - ``qm_port``
     - ``xq_*`` out
     - 331
     - 614
     - 297.0
     - 317.0
     - -20
     - 88.1
     - 108.1
   * - ``qm_port``
     - ``cfg_*`` in
     - 26
     - 614
     - 456.3
     - 157.7
     - -20
     - 54.6
     - 74.6
   * - ``qm_port``
     - ``cfg_*`` out
     - 33
     - 614
     - 236.1
     - 377.9
     - -20
     - 19.2
     - 39.2
   * - ``qm_port``
     - ``rst_core_n``
     - 1
     - 614
     - 401.6
     - 212.4
     - -20
     - 91.2
     - 111.2
   * - ``qm_port``
     - ``scan_*`` in, out
     - 2, 2
     - 614
     - 487.1, 406.0
     - 126.9, 208.0
     - -20
     - 34.5, 51.9
     - 54.5, 71.9
   * - ``qm_central``
     - ``xq*_*`` in
     - 1324
     - 614
     - 355.4
     - 258.6
     - -20
     - 69.3
     - 89.3
   * - ``qm_central``
     - ``xq*_*`` out
     - 240
     - 614
     - 265.4
     - 348.6
     - -20
     - 77.4
     - 97.4
   * - ``qm_central``
     - ``tx*_*`` in
     - 180
     - 614
     - 333.4
     - 280.6
     - -20
     - 43.8
     - 63.8
   * - ``qm_central``
     - ``tx*_*`` out
     - 1056
     - 614
     - 268.3
     - 345.7
     - -20
     - 21.8
     - 41.8
   * - ``qm_central``
     - ``cfg_*`` in
     - 20
     - 614
     - 297.4
     - 316.6
     - -20
     - 43.9
     - 63.9
   * - ``qm_central``
     - ``cfg_*`` out
     - 33
     - 614
     - 52.6
     - 561.4
     - -20
     - 26.9
     - 46.9
   * - ``qm_central``
     - ``rst_core_n``
     - 1
     - 614
     - 206.3
     - 407.7
     - -20
     - 63.7
     - 83.7
   * - ``qm_central``
     - ``scan_*`` in, out
     - 2, 2
     - 614
     - 283.7, 289.5
     - 330.3, 324.5
     - -20
     - 38.9, 45.7
     - 58.9, 65.7

Every budget holds. The receive link inputs are the closest, with 13.1 ps to
spare: the top's wire and buffers from the tile pins, together with the offset
between the top's registers (which the tile pins' 400 ps count from) and the
port's reference register, take 46.9 ps of the 60 ps that we set aside. The
shares between partitions are far from their 614 ps, since the partition pins
face each other across 11.8 um channels.

Counted from the mean arrival itself rather than from the reference register's
late arrival, the receive link inputs would read 478.5 ps, over budget. The
reference register's early and late arrivals lie 32 ps either side of the mean
at SS under the 5% derates, so the count must follow the way the budgets are
applied.

Pins with no timed path in the flat run get no budget and are listed at the
end of each file. They are bits that the receiving side does not read (16
``cfg_wdata`` bits and 33 of the 64 ``xq_msg`` bits of the port, 22
``cfg_wdata`` bits and 25 bits of each ``tx*_msg`` input of the central
partition, and the central partition's ``xq*_msg`` outputs that feed the
port's unread bits), and ``scan_en``, which case analysis holds in func mode.
