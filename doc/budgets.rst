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
