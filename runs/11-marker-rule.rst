Run 11: the marker rule that counts requests
============================================

Run 10 left one bench run failing at every level, ``stall_isolated`` (design
review DR-22): a credit pause leaves 128 one-flit packets toward one egress
port, the port's own detection moves the later half into an isolation queue,
and the output then runs at 95.52% of one flit per cycle. The isolation queue
could request only once its marker had been read, and then waited one request
loop. This run is a fourth design, on the RTL only. It was not laid out or
signed off.

Change
------

A marker now counts the marked queue's packets whose head was selected up to
the allocation cycle and that are not yet requested. It goes down with each
request of that queue, and the isolation queue may request in the cycle after
the last marked request. Order holds because a queue's packets are requested
in queue order, one output's grants are taken by its oldest outstanding
request, and a port reads its packets in grant order. A marked packet for
another output is not part of the flow, since a key's first hop is the egress
port. Two further changes were needed before the figure moved: a new
isolation queue takes a way outside the walker group of its VC's standard
queue, so that its walker is free, and the waiting flag clears in the cycle
of the last marked request. The cases (several markers, another output, an
open packet, Xoff, release, core reset, link down, downstream reset, the
early change of port) are worked through in the specification's "Ordering".

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 44c2be0 (run 10)
     - 526eea2
   * - ``stall_isolated``
     - 95.52%
     - 100.00%
   * - ``output_contention``
     - 99.90%
     - 99.95%
   * - victims on the hot output, lowest of eight seeds
     - 99.68%
     - 100.00%
   * - bench runs passing
     - 11 of 12
     - 12 of 12
   * - port area, synthesized (um2)
     - 10,962.8
     - 10,968.0

The pipeline Murphi model passes with the new rule (497,752 states), and its
broken copies still fail. The model has one output, so the other-output case
rests on the argument above. The way choice and the same-cycle clear came
after the model run.

The sign-off command's function checks at this commit, with the layout of run
09 (the function checks read only the sources):

.. list-table::
   :header-rows: 1

   * - Check
     - ``qm_port``
     - ``qm_central``
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - coverage, lines / branches
     - 99.86% / 99.10%
     - 100% / 100%
   * - mutants, all modules (26 of 30 needed)
     - 22 of 30
     - 26 of 30
   * - mutants, control logic (14 of 20 needed)
     - 18 of 20
     - 18 of 20

The port's draw moved with the walker and marker changes. Its survivors are
new: the walker's hand-back (``yield_walk``), held descriptor pushes, an
isolation group's missing flag, the isolation round-robin pointer, two
constants in write ports, and bit 21 of a statistics counter. The first four
need tests. The function checks ran with the pending rows of 44c2be0, which
the checks then asked to remove for bench and coverage.


Not run
-------

Layout, equivalence, gate-level simulation and the rest of the sign-off at
this commit. The walker-way choice gives 100% only while a way outside the
standard queue's walker group is free; a set without one brings back a gap of
about five cycles, and no run covers that case.
