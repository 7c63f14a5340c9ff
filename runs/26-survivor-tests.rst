Run 26: tests for the mutant survivors, and second DRC draws
=============================================================

Run 25 signed off every level at 4d2605d but left survivors of the mutant
draws without an answer (port 21, central 8, 26, 98 and 109). Run 26 is
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, from 16:09:30 UTC on 2026-12-24, on the bench of 425ca96. The RTL,
constraints and flow are those of run 25 (RTL of 0d9d312), and the layout
that ``make views`` rebuilt gives the same figures as run 25's (flat hold
+10.3 ps at FF, 29 spare clusters at the top).

Changes to the bench
--------------------

* ``single_offer`` runs first in the seed 4 run. In its old place, last in
  runs that had already exercised output 2, a copy of the RTL with output
  2's ready flag taken from a wrong port or copy passed it.
* ``paused_handover`` (contention run). The holder's reads pause, so output
  2 must change port on the holder's tail report alone, and the next port's
  head must leave at most four cycles after the last tail. A copy with bit 9
  of output 2's count of unread tails inverted at each increment waited 155
  cycles.
* ``spaced_grants`` (contention run). A one-flit grant three cycles after a
  four-flit grant of the same port, with another port waiting. A copy with
  port 2's ``port_low`` set after each grant of output 0 or 1 changes port a
  cycle early and loses a packet at output 0.

Each new check failed under the simulator and under the sign-off's bench
check on the hand-made copy and passes on the RTL (verification notes,
"Mutants").

Results
-------

.. code-block:: text

   SIGNOFF PASS qm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets: 17 met, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - port mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - central mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 28 of 30 / 15 of 20
   * - tile mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 26 of 30 / 14 of 20
   * - bench list under the sign-off's simulator
     - 315 s in all
     - 270 s (port), 309 s (central)

Central survivors 8 and 26 are caught now. Survivors 98 and 109 of the draw
survived the new tests, although the hand-made copies written from their
descriptions fail them, so those copies are not the draw's mutants. The
sign-off names 98 as ``holder[2]`` stuck at 1 where ``port_ready[holder[o]]``
is selected, and 109 as bit 9 of the incremented count inverted. The port's
survivors are those of run 25. Port 21 is the walker's take condition stuck
at 1, which an earlier note had read as a reset value. It is not answered.

Timing, power, IR drop, coverage and area are those of run 25 at every
level (the same layout): setup and hold +51.1 / +9.5 ps at the port, +19.0
/ +9.0 ps at the central partition and +69.2 / +7.7 ps at the top, flat
setup +14.9 ps (SS) and hold +10.3 ps (FF), skew 43.0 ps, 230.8 mW and 1.64%
of IR drop at the tile. Every own check of ``make signoff`` passed, and the
run ended at 19:25:04 with exit 0.

Second DRC draws
----------------

On the same layouts, ``signoff run signoff/LEVEL.toml --only drc --seed 2``
judged another draw of windows:

.. code-block:: text

   qm_port     PASS  drc  3 of 3 items passed, 700 s   (45 of 224 windows)
   qm_central  PASS  drc  3 of 3 items passed, 659 s   (36 of 117 windows)

The top's second draw was stopped after an hour, while the partitions'
sign-off ran beside it and the machine was loaded past its cores. It gave no
verdict.

Not done
--------

* A run under the sign-off command's ``--release`` bars. The command
  refuses ``--release`` beside ``--record``, and a release run compares its
  figures with the record, so it needs a full run of its own after this one.
* The top's second DRC draw, above.
* The 180 further draws of ``hot_spot_drawn`` on this RTL (8 below 95%, as
  in run 25). The trial kept in ``trials/`` leaves 3.
