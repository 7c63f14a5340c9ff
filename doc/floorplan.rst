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
  The outline takes the row's width, and its height follows from 52%
  utilization of the synthesized cells and macros, so the logic band above
  the 84 um macros is about 65 um tall.
- Link pins (``rx_``) are on the west edge, crossbar pins (``xq_``) on the
  east edge near the northeast corner, and the clock pin at the northeast
  corner, nearest the tile centre. Pins use M4 on the side edges and M5 on
  the top and bottom edges.

Central partition
-----------------

The central partition has about 3,100 signal pins: about 430 per port on the
west and east edges and 1,324 toward the tile outputs on the north edge. Its
pins were planned by edge and layer before the outline was fixed. The outline
is 1.5 times taller than wide (79.5 x 118.8 um) at 52% utilization, which
gives the port pins long enough edges. A square outline overflowed by 1,132
at the side pin rows (run 02).

Tile
----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (um)
     - From
   * - port outline
     - 133.92 x 149.04
     - macro row and 52% utilization
   * - central outline
     - 79.49 x 118.80
     - pin edges and 52% utilization
   * - channels between partitions
     - 11.8
     - at most 12 um (the specification's limit)
   * - edge margin for the pin buffers
     - 10.8
     - five rows
   * - tile width
     - 392.5
     - 2 x 10.8 + 2 x 133.92 + 79.49 + 2 x 11.8
   * - tile height before squaring
     - 331.5
     - 2 x 10.8 + 2 x 149.04 + 11.8

The side is rounded up to a whole number of rows and sites. The west and east
columns are set by the port width, so about 60 um of the square's height is
left above and below the ports, where the top's stations, pin buffers and
local clock trees stand.

Partitions route on M1 to M5 and carry their supply pins on M5. The top
routes up to M7 and may route over the partitions on M6 and M7. M8 and M9
carry the power mesh.
