Run 04: top on the first partition views
========================================

The top was placed, clocked and routed on the partition views of run 03.
Detailed routing left 3,161 violations and a second pass made no progress:

- 831 M3 shorts against ``u_central``, one at each M3 pin of its north and
  south edges,
- the rest on M6, V6 and M7 over the central partition, where the router tried
  to reach the M5 pins from above.

The partitions' LEF views carried M1 to M5 obstructions from
``-bloat_occupied_layers`` that reached 23 nm past the outline on the north
and south edges (``RECT 0 -0.023 79.488 118.823``), so every edge pin lay
under an obstruction. With copies of the views whose obstructions were cut
back to the outline, detailed routing finished with no violation.

Fix: the abstract script clips every obstruction to the outline after writing
the LEF.
