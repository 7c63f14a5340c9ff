Run 19 and 20: bank headroom
============================

The drain of a nearly full port after a stall was the one defect at the pins
that run 18 left open (``full_port_drain``: 91.90% at 1 flit, 97.10% at 5
flits, against 99.9%). With the link and the output both at one flit per
cycle every access of the two single-port banks is used, so each write goes
to the bank that is not read, and only the slots of the credit loop stayed
free when all 512 slots were credited. We now credit 112 slots per VC, 448 in
all (3f73d3a), which leaves at least 64 slots for the drift between the
banks (specification, "Memory"). The testbench and its reference model were
brought to the allotment (ea69986), and two probe options were added to look
past the bench's own cases (532a2e8).

Allotment
---------

Before the change, 96, 104 and 112 credits per VC were measured on a
scratch copy of the RTL and the model, with the drain test waiting for 42
flits short of the whole allotment:

.. list-table::
   :header-rows: 1

   * - Credits per VC
     - What was run
     - ``full_port_drain``
     - victims on the same output
     - ``hot_spot_cold``
   * - 128 (run 18)
     - the bench list
     - 91.90% at 1 flit
     - 99.82% lowest
     - 99.90%
   * - 112
     - the bench list, and the drain test at seeds 1 to 3
     - 100.00%
     - 99.73% lowest
     - 100.00%
   * - 104
     - ``workload``, ``hot_spot_cold``, the drain test at seeds 1 to 3
     - 100.00%
     - 96.83%
     - 99.67%
   * - 96
     - the bench list, and the drain test at seeds 1 to 3
     - 100.00%
     - 61.33% to 68.61%
     - 10.86%

At 96 the allotment equals the default ``XOFF_LEVEL``, so a hot isolation
queue takes all of its VC's credits before its Xoff leaves, and the cold
flows of that VC stop. 112 leaves 16 credits above that level and keeps the
isolation figures, so it was taken.

The testbench and its model take the allotment from their own constant.
Tests that filled 128 flits of a VC or all 512 slots now fill the allotment
or all 448 credited slots and check the same registers at those values.
``isolation`` writes ``INPUT_THRESHOLD`` so that its new queue still gets
60 flits of VC0's share. ``stall_one_bank`` loads half of VC1's allotment
(56 flits) into VC0, so that every VC0 flit still arrives during the VC1
read and lands in one bank. With 64 flits behind a 112-flit VC1 read the
last flits arrive after the read, and the drain falls to 92.75%. That case
is an open miss of its own (below).

Beyond the bench
----------------

Two probe options look past the bench's windows (532a2e8). In 20,000-cycle
windows at every length (``+test=full_port_drain +drain_all_lengths
+drain_window=20000``, seeds 11 to 22, 192 rounds) the output stayed at
100.00% in 189 rounds, fell to 99.91% in one and under 99.9% in two (99.74%
and 99.78%, 3-flit packets, seeds 15 and 16). A trace of seed 15 on a copy
of the RTL with a print added showed bank skips from about 12,000 cycles
into the window, with the banks' free slots 82 apart. The balance has no
restoring force, so the headroom covers the bench's windows and most long
ones, not every length of such load. The link fell to 99.65% to 99.83% in
five more rounds, in each traced one while the upstream held a flow on an
Xoff of the port's own isolation queue.

``+test=stall_one_bank +one_bank_flits=N`` gave:

.. list-table::
   :header-rows: 1

   * - VC0 backlog (flits)
     - 1
     - 2
     - 4
     - 16
   * - 56 (default)
     - 100.00
     - 100.00
     - 100.00
     - 100.00
   * - 64
     - 92.75
     - 92.75
     - 92.75
     - 100.00
   * - 112
     - 94.12
     - 57.73
     - 64.37
     - 97.39

While the output reads the part of the backlog in bank 0, every write of
the link goes to bank 1 and writes a link word there, so bank 1's link
macro is busy in every cycle. A trace shows VC0's walker asking for a fetch
in bank 1 from the first read of the backlog to the last flit in bank 0,
and never served; the descriptors of the packets in bank 1 then come with
the reads of the flits before them, a request loop too late, and the read
list runs dry for five cycles. The case was the same with 128 credits per
VC. The single-port link macros leave no access for the walker in those
cycles, so it is left open.

Mutants
-------

Run 19 caught 25 of 30 of the central partition's mutants, under the 85% bar,
with 9, 17, 20, 26 and 30 alive. Tests were added for four of them, each
seen to fail on a copy of the RTL with the mutant's change:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test (commit)
     - Failing line on the mutant
   * - 9: output 3's turn never closes
     - ``lapsed_turn`` (35d7ad8)
     - packet 18 of port 0 left in cycle 513, after the late packet 17 of
       the holder
   * - 17: output 1's turn kept open when it should end
     - ``ended_turn`` (96d6b50)
     - the holder's one-flit packet left in cycle 300, ahead of the waiting
       port's head in cycle 303
   * - 20: output 1's VC0 credit flag low after every grant
     - ``credit_steps`` (8a5df6a)
     - output 1 at 68.00% of one flit per cycle with 72 downstream slots
   * - 30: port 2's recent-grant sum stuck for output 1
     - ``sparse_holder``, four rounds (f0c5dfa)
     - output 1 idle in 300 cycles in which a whole packet waited for it
       with credit

Survivor 26 (bit 26 of a counter's read data) shows only after 2^26 events,
far beyond any run of the bench.

Layout
------

Only the port's RTL changed in function (the value to which its four credit
return counts are set at reset and when the link reopens), so the port was
laid out again, and the central partition came out with the same cell count,
area and slack as in run 18. Synthesis, layout and the views of all three
levels took about 7 minutes from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (d8360ce)
     - Run 20 (1875f37)
   * - port setup / hold (ps)
     - +41.4 / +8.6
     - +45.7 / +12.9
   * - port cell area (um2), utilization at the floorplan
     - 5,494.6, 51.88%
     - 5,504.0, 51.92%
   * - central setup / hold (ps)
     - +27.2 / +11.4
     - +27.2 / +11.4
   * - top setup / hold (ps)
     - +59.1 / +7.1
     - +51.7 / +6.4
   * - flat setup SS / hold FF (ps)
     - +18.3 / +11.2
     - +18.3 / +8.4
   * - skew SS / FF, insertion SS (ps)
     - 28.7 / 25.3, 465.7
     - 30.8 / 24.5, 471.5
   * - port trees at SS (ps)
     - 248.5
     - 254.7

The flat hold at FF is now set by the register port's input ``reg_addr[5]``
(+8.4 ps), above the goal of +5 ps.

Runs 19 and 20
--------------

Run 19 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
5190ca4, from 05:13 to 06:52 UTC on 2026-12-23: qm_port SIGNOFF PASS (28
passed), qm_central SIGNOFF FAIL on ``mutants`` alone (25 of 30, 83.3%,
against 85%), and qm_tile SIGNOFF FAIL on ``levels`` alone, since it reads
the central partition's verdict. Every project check passed. Its figures were
not committed.

The tests of the surviving mutants followed (1875f37). A first run 20 with
``SIGNOFF_FLAGS="--record --release"`` built the layout and ran the project's
checks, but the sign-off command refuses the two flags together (``CI and
releases compare figures with the record; write it in a run of your own``),
so run 20 was started again from an empty build folder with
``SIGNOFF_FLAGS=--record``, from 07:03:45 to 08:37:38 UTC (1 h 34 min, on a machine shared with other runs). The layouts of runs 19 and 20 are
the same (equal DEFs at every level).

Run 20's verdicts, from the sign-off command's output:

.. code-block:: text

   SIGNOFF PASS qm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_central: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and from its reports:

.. code-block:: text

   qm_port    mutants all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
   qm_central mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   qm_tile    mutants all 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
   qm_tile    coverage lines 99.525 % (at least 90), 2304 of 2315 covered

The project's own checks passed on the same build (``targets: 17 met, 0
failed``, ``wells: PASS``, the floorplan check at 51.92% and 51.99%, the
spare, scan shift, four-state and metal revision checks). CI passed its five
steps in a fresh clone at 1875f37 with an empty HOME. A second draw of the
top's DRC windows (``signoff run signoff/qm_tile.toml --only drc --seed 2``,
on run 19's build) passed, and ``make central-equiv`` proved the routed
central partition equal to the RTL.

What was not checked: the ``--release`` bars (a run of their own, not
made), a second DRC draw at the partitions, the port's and the top's mutant
survivors one by one, and the probes' cases in the bench list, which holds
none of them. The figures of the allotment table and of the traces come
from scratch copies of the RTL or the testbench that were not committed.
