Run 08: the top's n-well item
=============================

No level was rebuilt. This run looks again at the top's LVS item ``wells`` of
run 07, which the sign-off run reported as::

    qm_tile     OPEN  lvs          6 of 7 items passed, 3246 s
                        fail wells: 1668 n-wells reach no tap (fill every row): 198.648,251.91 um,
                        198.648,249.75 um, 198.648,247.05 um, 198.648,246.51 um, 198.648,244.89 um and 1663 more
    qm_central  PASS  lvs          wells: 0 n-wells reach no tap (fill every row)
    qm_port     PASS  lvs          wells: 0 n-wells reach no tap (fill every row)

The five wells that the item prints all lie in the central partition, which
suggested that the tile held a different central GDS from the one that passes
at the partition. We read the tile's GDS (``6_eco.gds``, the same digest that
the sign-off run read) and the central partition's ``6_final.gds`` with the
KLayout module, and compared them.

The central partition in the tile
---------------------------------

The central partition enters the tile unchanged:

.. list-table::
   :header-rows: 1

   * - Compared
     - Found
   * - cell names
     - all 237 cells of the partition's GDS are in the tile under the same
       names, and no cell was renamed by the merge
   * - library cells
     - each of the partition's kit cells matches the kit's GDS, in the tile's
       copy and the partition's own
   * - content
     - 628,025 instances in both, the same count for every master, and no
       difference on any layer after flattening
   * - tap cells
     - 1,627 ``TAPCELL_ASAP7_75t_L``, the flow's tap for LVT as the first
       threshold
   * - placement
     - R0 at (156.960, 136.080) um, 83.376 x 125.280 um
   * - over the partition
     - no top-level instance, and no top-level shape on a device or well layer
   * - at x = 198.648 um
     - only top-level M3, M5, M6 and M8 wires and the die outline

The central partition's rows are filled from edge to edge, so each of its n-wells
is one strip of two half rows across its whole width (156.960 to 240.336 um),
and the item prints the centre of that strip. The line at x = 198.648 um is
the partition's centre and nothing is drawn there.

What the item counts
--------------------

The item counts as taps only the cells of a tap master that the top places
itself. The top places ``TAPCELL_ASAP7_75t_R`` (12,268 instances) and no
``TAPCELL_ASAP7_75t_L``. Both partitions place ``TAPCELL_ASAP7_75t_L`` (1,627 in
the central partition, 3,706 in each port). The two masters are the same
drawing on every layer but the LVT marker (layer 98) that the L cell carries.
Of the tile's wells the item then keeps those that hold a cell of a master
that the top also places (56 of the central partition's masters, 59 of the
port's). Its own note says that the partitions are not checked inside.

Counted in the same way on the tile's GDS:

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
     - n-wells
     - no top tap
     - reported
     - reported, without a tap cell
   * - ``u_central``
     - R0
     - 232
     - 232
     - 232
     - 0
   * - each ``qm_port``
     - R0, MX, MY, R180
     - 751
     - 751
     - 359
     - 0
   * - tile
     -
     - 5,340
     - 3,236
     - 1,668
     - 0

The port partitions are reported as well. The item lists only its first five
wells, and these happen to be the central partition's. Every reported well
holds partition tap cells. Each of the central partition's 464 rows holds 3 to
5 of them (one at each end and one every 24.9 um), and the topmost central well
(y = 260.955 to 261.225 um) holds 9. The wells are tied, and the item is wrong
about them.

Own check
---------

``scripts/check_wells.py`` takes every cell named ``TAPCELL*`` as a tap. It does
not pass any well that the item rightly fails. Given the top's tap master
alone, it fails the same 3,236 wells that the item finds untied before it
keeps the 1,668::

    $ check_wells.py 6_eco.gds
    5340 n-wells, 28719 tap cells, 0 n-wells without a tap
    wells: PASS
    $ check_wells.py --tap-prefix TAPCELL_ASAP7_75t_R 6_eco.gds
    5340 n-wells, 12268 tap cells, 3236 n-wells without a tap
      (156.96,235.035;240.336,235.305)
    wells: FAIL

Outcome
-------

- The cause is the sign-off item's choice of tap masters, not the merge, the
  tile's rows or the central partition's rows or fill. The flow is unchanged.
- The row ``qm_tile:lvs:wells`` stays as the tool's, now with the item's words
  and this evidence. ``scripts/check_wells.py`` stands in.
- The row would close if the partitions placed ``TAPCELL_ASAP7_75t_R``
  (``TAP_CELL_NAME`` in the partitions' settings). That changes both
  partitions' layouts only to suit the item and needs a full rebuild, so it
  was not done.

Not run: the sign-off command itself (the counts above were taken with the
KLayout module on the same GDS and match the item's 1,668 exactly), DRC, and
any build. The port partition's GDS was compared through its wells and tap
cells only, not layer by layer.
