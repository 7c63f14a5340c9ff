Run 02: central outline
=======================

The central partition has about 3,100 signal pins: 1,324 toward the tile
outputs on its north edge and about 430 per port on its west and east edges.
A square outline at 52% utilization left too little edge, and global routing
overflowed by 1,132 at the pin rows of the west and east edges.

Fix: the outline is 1.5 times taller than wide (79.5 x 118.8 um), which gives
the port pins longer edges at the same area. The overflow fell to about 8, and
detailed routing cleared it with no violation.
