# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 21, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 21's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 21 with its spare clusters](doc/images/qm_port_spares.png)

**Status: release 1.5 is signed off at every level.** Run 21, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone (layout at 0962f47, sign-off at
bff718c, with the same RTL), gave qm_port, qm_central and qm_tile SIGNOFF
PASS, and every project check passed on the same build.
Under the sign-off command's `--release` bars, in a run of its own on run
21's build at 2e5c848 with the full bench, qm_port gave SIGNOFF PASS (29
passed); the central partition's and the tile's release verdicts had not
come when this was written (see "Closed and open").
The release keeps the cold flows beside a 4:1 hot spot at their rate when
they draw their egress port per packet: the port's own detection no longer
takes the last free way of a set, which it had filled with cold egress
ports while the central partition's notification of the root was dropped
(63.62% to 90.00% before, in a probe). It also mends a detection turn that
one VC lost to another. Probes beyond the bench's own cases show where the
design still falls short, and "Closed and open" lists them. Figures come
from run 21 (`runs/21-reserved-way.rst`) unless a row names another run;
the run's figures are in `runs/signoff.csv`.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +41.5 ps, central +27.2 ps, top +62.6 ps (the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +11.0 ps, central +11.4 ps, top +5.4 ps | sign-off `slack` |
| flat timing across both levels | func and shift: setup +18.3 ps (SS), hold +8.5 ps (FF) and +34.4 ps (SS); the message inputs' hold +12.7 ps (FF) and +41.0 ps (SS); between partitions +314.4 ps setup (SS), +89.6 ps hold (FF) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.88%, central 51.99%, in the outlines sized at RTL freeze; routed 57.3% and 64.3% | `scripts/check_floorplan.py` and sign-off `placement` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 8.2%, central 3.4%, top 1.7% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 474.5 ps (SS) | tap report |
| skew 100 ps across both levels | 32.8 ps (SS), 25.8 ps (FF) | tap report |
| tap-to-tap spread 25 ps | 12.2 ps (SS), 11.2 ps (FF) | tap report |
| hold buffers within 10% of cell area | port 1.6%, central 3.0%, top 0.8% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.33% (51.4 mW), central 0.30% (18.0 mW), top 1.62% with the partitions' power (229.6 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs at each of eight seeds, 99.73% lowest on the victim's output; 100.00% beside a hot spot whose cold flows share outputs with it, also when they draw their egress port per packet (seed 1); **missed** at one seed of 16 in that case (93.71% at seed 8, see "Closed and open") | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct` |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 99.95% with all four ports toward one output (lowest of lengths 1, 2, 5, 16 and mixed), and 100.00% where the holder also serves another output; **missed** with one-flit packets from all four ports in `single_handover` (92.90% in run 21's bench, printed and not judged, see "Closed and open") | bench `output_contention_rate_pct`, `contention_holder_busy_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% with the backlog wholly in one bank; **missed** when its later part lies in the bank that takes every write (92.75% to 57.73% in a probe, see "Closed and open") | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,407 per port, 36,975 central, 5,093 top; placed 36,840 per port, 46,495 central and 10,275 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | met: port 99.57% of lines and 98.67% of branches, central 99.32% and 98.98%, tile 99.53% and 98.87% | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | met: port 26 of 30 (86.7%) and 18 of 20, central 29 of 30 and 16 of 20, tile 27 of 30 and 17 of 20 (run 21) | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 21 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.71% of its standard cells), farthest row 22.4 um; central 35, 57.2 um2 (0.83%), 13.7 um; top 23, 37.6 um2 (2.92% of its standard cells), farthest logic cell 16.7 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 0.8% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +8.5 ps (FF), +34.4 ps (SS) |
| flat setup at SS at least +10 ps | +18.3 ps |

## Closed and open

Closed at the pins since release 1.3, each with a test that failed on
release 1.3's RTL and passes now (`runs/18-pin-defects.rst`,
`runs/19-bank-headroom.rst`):

- an output whose holder also serves another output no longer idles while
  other ports hold packets for it (`contention_holder`, every flow at
  100.00%);
- cold flows beside a 4:1 hot spot that shares their outputs keep their rate
  (`hot_spot_cold`, 100.00% lowest, 49.33% before);
- a downstream reset ends the isolation records of that downstream and their
  Xoff (`downstream_reset_records`);
- a register read that meets a core reset returns the right word
  (`reg_read_core_reset`, 480 reads);
- an isolation message for a new number of a held key moves the record
  (`iso_renumber`);
- a release no longer withdraws an Xon whose Xoff has left
  (`xoff_xon_release`);
- a second head longer than the credits is dropped (`long_head_repeat`);
- a nearly full port drains at one flit per cycle after a stall
  (`full_port_drain`, 100.00% at the output and the link, 90.05% on release
  1.3), with 112 credits per VC.

Closed in release 1.5, each with a test that fails on a copy of the RTL
without its change (`runs/21-reserved-way.rst`):

- cold flows that draw their egress port per packet beside a 4:1 hot spot
  keep their rate (a fourth round of `hot_spot_cold`, 100.00% at the
  bench's seed, 49.90% to 79.62% before at seven seeds of eight), because
  the port's own detection leaves the last free way of a set to the
  central partition's notifications and the downstream messages
  (`detect_reserve`);
- the port's own detection gives every VC its turn (`detect_turns`);
- the race in the port's walkers (a descriptor pushed twice when a walker
  left its queue in the cycle of a scan step), mended in release 1.4, is
  now reached at the pins (`walker_race`);
- a core reset in mid-traffic leaves every port's queues empty for
  detection (`reset_counts`).

Tests written to catch surviving mutants of the central
partition (`output_shares`, `single_handover`, `sparse_holder` in four
rounds, `lapsed_turn`, `ended_turn` and `credit_steps`) each fail on a copy
of the RTL with their mutant's change.

Run 21 was `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an
empty build folder: layout at 0962f47 (12:33 to 12:42 UTC on 2026-12-23),
sign-off at bff718c, whose RTL and layout inputs are the same (12:44 to
about 15:13 UTC, on a machine shared with testbench runs). Verdicts:
qm_port SIGNOFF PASS (28 passed), qm_central SIGNOFF PASS (27 passed),
qm_tile SIGNOFF PASS (29 passed). The project's own checks passed on the
same build: the four-state reset check, the scan shift through both
partitions' chains, the targets check (17 of 17), the n-well check, the
floorplan check at 52% with the spare cells, the spare check of every level
and the metal revision check. Run 21's bench did not yet hold
`walker_race`, `detect_turns` and `reset_counts`.

A run of `make signoff SIGNOFF_FLAGS=--release` on run 21's build at
2e5c848, whose bench holds those three tests, started at 15:42 UTC. qm_port
gave SIGNOFF PASS (29 passed) at about 17:14 UTC. By 17:22 UTC the central
partition had passed every check but `mutants`, which was still running,
including `bench` (15 items), `coverage`, `gatesim` and `drc`, and the
tile's release run had not started. No verdict is claimed for those two.

Open:

- **An output under contention with one-flit packets** from all four ports
  (1.2 flits per cycle toward output 2, beside longer packets toward the
  other outputs) sends in 92.90% of the cycles in which a packet waits for
  it (run 21's bench), against the 99.9% of Interface,
  "Latency and throughput". `single_handover` prints this figure and judges
  only the packets' order and wholeness. Under heavier loads than the
  bench's (0.98 flits per cycle toward one output, a scratch copy of the
  bench at run 18's RTL) an output idled in 1.5% to 8% of such cycles, when
  the other outputs took the ports that it needed in the cycle before. A
  mend needs a lookahead in the allocator, and the central partition has
  about 1 um2 left at 52%.
- **A backlog partly in the bank that takes every write** (Interface,
  "Latency and throughput", and DR-23): with the probe
  `+test=stall_one_bank +one_bank_flits=64`, the output drains at 92.75%,
  and at 57.73% with 112 two-flit packets. The link macro of the write bank
  has no free cycle for the walker, so the descriptors of the packets in
  that bank come one request loop late (the verification notes, "Open
  miss: a backlog partly in the write bank"). The test's default backlog,
  which lies wholly in one bank, passes. No run of the bench list holds
  the failing case.
- **The bank balance over long windows**: in 20,000-cycle probes of
  `full_port_drain` at every length (`+drain_all_lengths
  +drain_window=20000`, seeds 11 to 22) the output fell below 99.9% in 2 of
  192 rounds (99.74% and 99.78%, 3-flit packets), after the banks' free
  slots drifted 82 apart (the verification notes, "Bank headroom"). The
  bench's 2,000-cycle windows do not reach it.
- **Cold flows drawn per packet at some seeds**: the fourth round of
  `hot_spot_cold`, run alone, kept 93.71% at seed 8 of 16 (98.17% or more
  at the others). A port behind a busy output still detects cold egress
  ports, and each new queue waits for that output's older packets (the
  verification notes, "Open miss: cold flows drawn per packet"). The
  bench runs the round at seed 1, which passes.
- Mutant survivors: the port's six and three of the tile's in run 21, and
  the central partition's one over all modules, are reasoned in the
  verification notes. The port's survivor 32 shows a gap: no test measures
  the share between two isolation queues of one port toward one output.
  The central partition's four in control logic and the tile's 4, 93 and
  100 are not reasoned.
- DRC judges sampled windows only. A second draw (`--seed 2`) passed at the
  top on run 19's build, and at the port and the central partition on run
  21's layout.
- CI (`bash .ci/run`) passed all five steps in a fresh clone at 2e5c848
  with an empty HOME, in 33 minutes on a machine shared with a sign-off
  run. A first attempt at 604eef5 lost its function step, which was
  stopped by hand together with another run, and passed the other four.

What the hand-off should know:

- The worst setup paths at SS: at the port from
  `u_store.buffer_count` into `u_request.missing` (+41.5 ps, inside the
  port), at the central partition from `xq3_flit_data[99]` into its
  crossbar's input register (+27.2 ps). Flat timing across both levels
  keeps +18.3 ps, from the register port's held address into the
  configuration bus's partition select.
- The central partition is about 1 um2 under 52% at the floorplan with its
  spares, and the port about 17 um2, so any growth of the central netlist
  breaks the target. Its outline is fixed at the one sized at RTL freeze,
  since its die area limit leaves no room for a wider one.
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters, the count of a trial build; run 21
  placed 23, and the count follows the top's placement.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists: a change of either netlist needs that padding
  checked again in the tap report.
- DRC judges samples of windows that the sign-off command draws: 320 of
  1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the
  central partition in each draw, one draw at each level of run 21's
  layout, and a second draw (`--seed 2`) at each level. The other windows
  were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (204,130 placed cells over all levels, against about
  116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- Four mutants survive at the port, one at the central partition and
  three at the top in the draws over all modules of run 21. The
  verification notes reason the port's, the central partition's and two of
  the top's.
- The receive allotment is 112 credits per VC. An upstream that counts on
  128 credits per VC, as release 1.3's interface note gave, takes only the
  credits that the port returns, so it keeps to the new allotment, but its
  buffers see 64 fewer slots of the port.

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports; run 21's notes were not gone through
one by one. In short:

| Left out or estimated by the sign-off | Covered by a project check |
|---|---|
| scan mode in equivalence (`scan_en` held at 0, `scan_out` not compared) | in part: scan shift through both partitions' chains; the top's own two chains are not shifted |
| 10 of the central partition's 25,461 compare points (`u_registers.root_half`), left to random runs | `make central-equiv`, outside `make signoff`: run 16's routed netlist proved equal to the RTL at its pins from reset |
| the top timed with the partitions' Liberty views, not flat | flat timing at SS and FF, func and shift |
| DRC on sampled windows, and markers in rules that stock blocks break not judged | in part: the n-well check over the whole tile GDS, for its one rule |
| antenna rules, which the kit lacks | none |
| LVS traced without device extraction, and the partitions only to their pins at the top | the partitions' own LVS for their insides; none for devices |
| SRAM timing, power and layout (typical-only views, empty cells) | none, estimates |
| one set of RC rules for the slow and the fast corner | none |
| power from activity without cell delays (no glitch power), static IR drop with ideal supplies | none |
| crossings in shift mode, and synchronizers checked for structure only | none |
| unread inputs listed in the configuration (49 at the port, 122 at the central partition) | none beyond the listed reasons |
| spacing of the clock nets' non-default rule, and fanout | none |
| the reset pins, timed by `set_max_delay` alone | the four-state reset check, functionally only |

## Release 1.5

Release 1.5 is commit 2e5c848, the first that carries run 21's figures in
`runs/signoff.csv`; the commits after it change documents only. Its RTL,
constraints and layout scripts are those of bff718c and 0962f47, which run
21 built and judged with `make signoff SIGNOFF_FLAGS=--record` (every level
SIGNOFF PASS). Its bench adds `walker_race`, `detect_turns` and
`reset_counts` to run 21's. Under the release bars (above) qm_port gave SIGNOFF PASS, and the other
two levels had no verdict by the time of writing. The release keeps the last
free way of each isolation set for notifications and downstream messages,
mends the detection turn, and carries the tests named above.
`runs/21-reserved-way.rst` records the cause, the fix and run 21. The
hand-off views below are those that `make views` builds at this commit, run
21's, with the spare lists among them.

Release 1.4 (commit f85a751, run 20) is the previous release and stays
buildable from its commit, as do release 1.3 (commit bd74bbc, run 17),
release 1.2 (commit 0699def, run 16) and release 1.1 (commit 9e54f76, run
14). Release 1.0 (commit 44c2be0, run 10) was not signed off.

## Building

The tools are named in one place, `tools/` (see `tools/README.rst`): synthesis,
the router, the simulator and the equivalence checker, with their versions.
The sign-off command `signoff` is installed on the machine and is the
project's sign-off. The ORFS flow lies in `$FLOW_HOME` and the kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: the sign-off command's function checks, the port partition through global placement with its floorplan and scan check, equivalence, and the early checks of every level |
| `make views` | every level from RTL to GDS, and the hand-off views in `build/views` (see below) |
| `make signoff` | `make views`, then the sign-off command at every level and the project's own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make top-metal-revision METAL_REVISION=0x08` | a copy of the handed-off tile in `build/qm_tile/metal_revision_0x08` with the `IDENTITY` metal revision set by the metal layers alone (see "Register port" in the specification) |
| `make spares-check` | the spare check of every level on the built layouts, also part of `make signoff`'s own checks |
| `make spares-picture` | the port partition with its spare clusters marked, `doc/images/qm_port_spares.png` |
| `make model` | the two Murphi models (needs the rumur package), outside CI |
| `make central-equiv` | the routed central partition against the RTL in one proof, outside CI; `CENTRAL_EQUIV_NETLIST` and `CENTRAL_EQUIV_SYNTH_DIR` point it at another build |

`build/` is where every run writes. A stage is redone when the content of its
inputs changes.

## Hand-off views

`make views` writes the views that chip integration takes into `build/views`:
the flat GDS of the tile and each partition's GDS, LEF and SS, TT and FF
Liberty of every level, the netlists, SPEF per corner, SDC per mode, the
partitions' budgets derived from flat timing, the H-tree with its tap report,
the flat timing reports at SS and FF in func and shift, and each level's spare
cells with master and place (`LEVEL/LEVEL_spares.csv`). Each view has its
own make target, listed with its file in
[Integration notes, Hand-off views](doc/integration.rst#hand-off-views).

## Documents

- `doc/spec.rst`: the specification, with `doc/floorplan.rst`,
  `doc/clocking.rst` and `doc/budgets.rst`.
- `doc/interface.rst`: pins, flits, messages, registers and resets.
- `doc/design_review.rst`, `doc/model.rst`, `doc/verification.rst`,
  `doc/integration.rst`.
- `runs/`: the run table and the records of runs that decided something.
