Run 03: partitions on the per-VC RTL
====================================

Both partitions were taken to a routed and extracted database on the RTL of
commit cb427e4, and sign-off was run with ``--only timing,layout``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qm_port``
     - ``qm_central``
   * - synthesized cells
     - 27,330
     - 33,001
   * - outline (um)
     - 157.68 x 123.12
     - 79.49 x 118.80
   * - final cells, utilization
     - 32,814, 56.8%
     - 42,069, 65.2%
   * - setup WNS (SS)
     - +59.8 ps
     - +27.7 ps
   * - hold WNS (FF)
     - +6.8 ps
     - +7.0 ps
   * - clock insertion, skew
     - 256 ps, 39 ps
     - 237 ps, 15.5 ps
   * - hold buffers
     - 1.9% of cell area
     - 4.1% of cell area
   * - SLVT share
     - 12.1%
     - 3.3%

Lines from sign-off (``qm_port``)::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: die_area_um2=19414 cell_area_um2=4557.6 setup_slack_ns=0.067244 hold_slack_ns=0.007216

At 8 ps of hold margin the port missed hold at sign-off by 2 ps on
``rx_data[2]``, so the flow's hold margin is 15 ps. Power and IR drop could not
run, because the bench did not build against the tile RTL of the time.
Detailed routing started with an overflow of 207 on the port, against the
rule of starting it with none, and cleared it with no violation. The port's
logic band above the 84 um macros was only about 39 um tall, which the outline
change of run 06 addresses.
