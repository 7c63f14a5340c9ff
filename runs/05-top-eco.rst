Run 05: top timing and the ECO stage
====================================

On corrected copies of the run-03 views, the top reached detailed routing
with no violation. The flow's final report showed a hold miss of 7.7 ps (TNS
-718 ps), and one round of the scripted ECO stage (hold repair per sign-off
mode with a 5 ps margin, then incremental routing) cleared it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow final
     - After ECO (sign-off)
   * - setup WNS SS / TT / FF
     - +129 ps
     - +148.7 / +245.6 / +292.2 ps
   * - hold WNS SS / TT / FF
     - -7.7 ps
     - +28.1 / +13.4 / +2.9 ps
   * - hold buffers
     - 839
     - 1,000 (5.0% of the top's cell area)
   * - tap spread SS / FF
     - --
     - 16.5 / 15.6 ps
   * - insertion SS
     - --
     - 482 ps

The router's hold repair had padded endpoints that already met the margin
(over 1,000 buffers in one round against 62 without), which the ECO's repair
option now stops.

Sign-off's electrical check failed on 12 pins at SS: ``u_portN/xq_flit_data[205]``
and their buffers. The port's timing model gives that output a 346 ps
transition at its smallest load, above the 320 ps limit of the cells it
drives. Fix: the partitions' constraints hold their outputs to 150 ps, so the
partition's own repair sizes those drivers.

Skew across both levels was 114 ps at SS, above the 100 ps budget. It comes
from the port's own spread of 112 ps between its registers, which the top
cannot change. Flat timing showed a hold miss of 16.4 ps at the ``tx*_data``
outputs at FF that the top's own sign-off does not show. Neither was resolved
in this run.
