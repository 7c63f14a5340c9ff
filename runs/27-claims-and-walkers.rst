Run 27: output claims, the walker scout and a reserve in each bank
===================================================================

Release 1.8 missed three rules of the interface note at its pins: an output
under contention at full load idled while its waiting ports read packets
for other outputs, a stall backlog laid out as a run in one bank and then a
run in the other drained below one flit per cycle, and cold flows beside a
4:1 hot spot kept less than 95% in some draws. The bench list holds a test
for each case (``full_load_contention``, ``stall_two_runs`` and
``hot_spot_spread``, with ``make hot-spot-draws`` for 180 draws of
``hot_spot_drawn``), and each failed on the RTL of 4816052.

Changes
-------

* Allocator (central partition): an output whose holder has at most 20
  flits left and a packet unread claims the first waiting port in its order,
  and the next one in a cycle in which it may change port. Other outputs
  grant a claimed port only packets of at most 12, 8, 4 or 2 flits, as the
  claiming holder's flits allow, unless they are about to change port
  themselves.
* Link walkers (port): one scout per port scans past a backlogged standard
  queue's full pool. Each bank keeps at most five words of a pool, a bank
  with fewer than three unscanned words is due, a bank at its cap still
  fetches when the read surely takes one of its words, and the deferral
  buffer has three entries.
* Port: ``XOFF_LEVEL`` resets to 80, so 32 of a VC's 112 credits lie above
  it. Descriptor FIFO entries leave out the VC, which the queue gives, and
  each bank's word count in a pool takes three bits.

Synthesis put the port at 10,581.9 um2 (10,603.2 before) and the central
partition at 5,508.1 um2 (5,475.5 before).

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at 47d7222 with an
empty build folder, from 23:02:40 UTC on 2026-12-24. The views were built
by 23:11. Both partitions passed:

.. code-block:: text

   SIGNOFF PASS qm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

At the top, ``gatesim`` failed in every run of the list:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1795 s
           fail synth/test=workload: fails from seed1, seed3: %Error: qm_port_request.sv:501: Assertion
           failed in qm_tile_tb.dut.u_u_port2.u_request.g_fifo[5]: queue 5: descriptor of vc 1 pushed
           into a queue of vc 0

The port's check that a pushed descriptor keeps its queue's VC, new in this
RTL, ran from the first clock edge. The tile's gate-level runs simulate the
ports from their RTL, from random starts, and at 1 ns no reset had acted.
The port's own gate-level runs use its netlist, which holds no assertion,
so they passed. The central partition's runs also simulate the ports from
their RTL and passed; we did not read why its random starts pushed no
descriptor before reset. The check was moved beside the other invariants
of the request block, which start after seven cycles of reset (c724cdc).
A first version of that move, not committed, put the reset counter in a block
of its own under the synthesis guard, which the sign-off's ``design`` check
refused as code that one tool reads and another does not; c724cdc keeps it
with the assertions. With isolation queues given their VC plus one, the
check still fires (``isolation`` at seed 3, 61 errors).

The top's run was stopped and run again at c724cdc on run 27's layout,
``signoff run signoff/qm_tile.toml --record -j 12`` from 02:01:58 UTC. The
synthesized logic of c724cdc is that of 47d7222, since the two differ only
inside the synthesis guard:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 87 s
   PASS  bench        16 of 16 items passed, 1102 s
   PASS  gatesim      24 of 24 items passed, 2207 s
   PASS  ir           2 of 2 items passed, 2284 s
   PASS  mutants      2 of 2 items passed, 4361 s
   PASS  drc          3 of 3 items passed, 4960 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail qm_port: build/signoff/qm_port/report.json says PASS, but changed since: rtl/qm_port_request.sv
           fail qm_central: build/signoff/qm_central/report.json says PASS, but changed since: rtl/qm_port_request.sv
   SIGNOFF FAIL qm_tile (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of ``make signoff`` ran at 47d7222 on the same layout and
passed: the four-state reset check, scan shift through both partitions'
chains, the spare check of every level, ``make hot-spot-draws`` (0 of 180
draws below 95%, 96.59% lowest), the targets (17 of 17), the n-well check,
the metal revision and the floorplan utilization (port 51.61%, central
51.67%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (RTL of 0d9d312)
     - Run 27
   * - port setup / hold (SS / FF)
     - +51.1 / +9.5 ps
     - +53.9 / +12.4 ps
   * - central setup / hold
     - +19.0 / +9.0 ps
     - +25.1 / +8.1 ps
   * - top setup / hold
     - +69.2 / +7.7 ps
     - +80.4 ps / +8.1 ps
   * - flat setup (SS) / hold (FF, SS)
     - +14.9 / +10.3, +34.4 ps
     - +14.8 / +7.7, +34.5 ps
   * - clock insertion / skew / tap spread (SS)
     - 473.1 / 43.0 / 11.5 ps
     - 477.7 / 32.5 / 11.0 ps
   * - utilization at the floorplan, port / central
     - 51.72% / 51.37%
     - 51.61% / 51.67%
   * - port mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - central mutants, all / control
     - 28 of 30 / 15 of 20
     - 28 of 30 / 16 of 20
   * - tile mutants, all / control
     - 26 of 30 / 14 of 20
     - 27 of 30 / 14 of 20
   * - power (tile) / IR drop (port, central, top)
     - 230.8 mW / 0.33%, 0.23%, 1.64%
     - 232.3 mW / 0.33%, 0.33%, 1.64%
   * - ``full_load_contention`` busy / worst flow (seed 5 run)
     - 28.57% / 78.21% (4816052)
     - 99.93% / 98.72%
   * - ``stall_two_runs``
     - 81.82% (4816052)
     - 100.00%
   * - ``hot_spot_drawn``, 180 draws below 95%
     - 8 (83.13% lowest)
     - 0 (96.59% lowest)

The port's worst setup path at SS runs inside the isolation table
(``u_table.buffer[0][26]`` to ``u_table.peer_ahead[2][1][6]``, +53.9 ps),
and the central partition's within the allocator's promised-credit count
(``u_allocator.promised[126]`` to ``promised[143]``, +25.1 ps). The claims
did not reach the worst paths. The bench list under the sign-off's
simulator took 344 s in all at the port, against 270 s in run 26.

Not done or still open
----------------------

* ``full_load_contention`` alone at seeds 1, 3 and 7 misses 99.9% (99.79%
  lowest, verification notes, "Open miss: an output at full load"). The
  list's seed passes.
* The top's ``levels`` check failed: it takes the partitions' verdicts only
  for the RTL that they judged, and ``rtl/qm_port_request.sv`` changed after
  them. Every other check of the top passed. A ``make signoff`` of one
  commit, c724cdc or later, is the next run; it was not started, because it
  would not end within this session.
* A second DRC draw, a run under ``--release`` and CI on this machine.
