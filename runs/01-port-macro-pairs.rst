Run 01: port macro pairs
========================

The first port floorplan paired the two halves of each flit bank (bits
255:128 beside bits 127:0), so each pin channel held the pins of one bank.
Global routing failed with an overflow of 13,344 on the M2 to M5 edges of the
logic band above the macros.

Our reading of the cause: the write data of a flit reaches the same half of
both banks (bits 255:128 go to the high macro of bank 0 and of bank 1), so
with bank-wise pairs every data bit had to cross from one channel to another
to reach its second macro. The congestion map of this run was not kept.

Fix: the macro script now pairs the two macros that share write data, found by
query on the nets they share, so each bit fans out inside one channel.

.. list-table::
   :header-rows: 1

   * - Pairing
     - Global-route overflow
   * - by bank (bits 255:128 with 127:0)
     - 13,344
   * - by shared write data
     - 43
