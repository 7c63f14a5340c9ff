# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout, drawn by make readme-picture](doc/images/qm_tile.png)

**Status: signed off at every level.** Release 1.1 is commit 9e54f76. Its
build is run 14 (`runs/14-release.rst`): `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout, which laid out every level,
wrote the hand-off views, judged each level with the sign-off command under
the release bars and ran the project's own checks. Verdicts: qm_port SIGNOFF
PASS (29 checks passed), qm_central SIGNOFF PASS (28 passed), qm_tile SIGNOFF
PASS (30 passed), and every project check passed. Figures come from run 14
unless a row names another run; its layout is that of runs 12 and 13.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +51.0 ps, central +24.7 ps, top +38.8 ps (the partitions by their views) | sign-off `slack`, run 14 |
| hold at FF (and SS, TT) | met: port +9.5 ps, central +8.0 ps, top +3.9 ps | sign-off `slack`, run 14 |
| flat timing across both levels | func and shift: setup +15.9 ps (SS), hold +0.02 ps (FF); between partitions +299.3 ps setup (SS), +66.1 ps hold (FF) | flat timing of `make views`, run 14 |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction; every partition budget holds against flat timing | sign-off `sdc`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan | central 51.2%; port **53.3%, 1.3 points above**: sized at 52% from its first synthesis, its outline then held at the die-area limit when the link walkers came after RTL freeze; routed 58.1% and 63.7% | floorplan log and sign-off `placement`, run 14 |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 7.8%, central 3.0%, top 0.0% | `scripts/check_targets.py`, run 14 |
| core clock insertion 595 ps from the corner pin | 481.2 ps (SS) | tap report, run 14 |
| skew 100 ps across both levels | 61.2 ps (SS), 53.0 ps (FF) | tap report, run 14 |
| tap-to-tap spread 25 ps | 18.3 ps (SS), 16.8 ps (FF) | tap report, run 14 |
| hold buffers within 10% of cell area | port 1.2%, central 3.2%, top 4.3% | `scripts/check_targets.py`, run 14 |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.33% (55.3 mW), central 0.25% (17.8 mW), top 1.51% (VDD) and 1.75% (VSS) with the partitions' power (244.3 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs and on the victim's output, at each of eight seeds | bench `victim_rate_pct`, `victim_same_output_rate_pct` |
| all four ports toward one output (99.9%) | 99.95% (lowest of lengths 1, 2, 5, 16 and mixed) | bench `output_contention_rate_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits | bench `stall_backlog_rate_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 35,375 per port, 38,434 central; placed 40,273 per port, 48,192 central and 9,718 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.86% / 99.10%, central 100% / 100%, tile 99.91% / 99.42% | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | port 26 of 30 and 20 of 20, central 26 of 30 and 18 of 20, tile 27 of 30 and 17 of 20 | sign-off `mutants` |

## Closed and open

Closed, by run 14 at 9e54f76: every check of the sign-off command under the
release bars at all three levels (qm_port 29 passed, qm_central 28, qm_tile
30, the rest not applicable), with no row in `signoff/pending`. Among them:
setup and hold at SS, TT and FF in func and shift, DRC and LVS, static IR
drop, the bench with every throughput figure, coverage, mutants, gate-level
simulation, equivalence, and the top's check of its partitions' verdicts
(`levels`). The project's own checks ran on the same build and passed: the
four-state reset check, the scan shift through both partitions' chains
(2 x 3,261 and 2 x 4,000 flops), the targets check (17 of 17) and the n-well
check of the tile's GDS (5,412 wells, each with a tap). Both Murphi models
pass (`make model` at 2402991, `doc/model.rst`). CI (`bash
.ci/run`) passed in a fresh clone with an empty HOME at 1c118d3 and again at
2402991, the README and notes of this release (5 of 5 steps each).

Closed since release 1.0: the top's static IR drop (5.72% and 6.20% in run
10; 1.51% and 1.75% with the denser grid of bfc00a0 and bump sources on both
straps under each pad); `stall_isolated` (95.52% at release 1.0, 100.00% with
the marker rule); the port's clock tree, which had lost 46 ps to an SRAM hung
on its root (run 12); the tile's mutant draw, with `way_records` and
`peer_ways`; and the port's, with `walker_yield`.

Nothing is open against the sign-off command. What the hand-off should know:

- The flat hold margin at FF is +0.02 ps, on the top's message inputs
  (`tx0_msg` into `tx0_msg_q`), whose input delay counts from a central
  register that sits 50 ps ahead of the top's local tree. It meets the
  target and leaves nothing; the top's own sign-off keeps +3.9 ps there
  (`doc/clocking.rst`, "Flat hold margin").
- DRC judges a sample of windows that the sign-off command draws: 320 of
  1,600 at the top, 45 of 224 at the port and 36 of 117 at the central
  partition. The other windows were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (219,002 placed cells over all levels, against about 116,000),
  with `ISO_QUEUES` at 8, its smallest allowed value.
- Four mutants survive at each partition and three at the top;
  `doc/verification.rst` gives each with its reasoning (the port's survivor
  31 is shown equivalent from the draw's netlist).

## Release 1.1

Release 1.1 is commit 9e54f76, built and judged by run 14, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout (started 12:01 UTC, on
2026-12-21, 2 h 47 min): qm_port SIGNOFF PASS, qm_central SIGNOFF PASS,
qm_tile SIGNOFF PASS. The commits after it change documents only. The hand-off views below come
from the same build.

Run 13, the first attempt at 1.1, was stopped by a shutdown of the machine
before the top was judged (`runs/13-release.rst`). Release 1.0 (commit
44c2be0, run 10) is superseded. It was not signed off: both partitions were
open behind `stall_isolated`, and the top failed its IR drop.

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
| `make model` | the two Murphi models (needs the rumur package), outside CI |

`build/` is where every run writes. A stage is redone when the content of its
inputs changes.

## Hand-off views

`make views` writes the views that chip integration takes into `build/views`:
the flat GDS of the tile and each partition's GDS, LEF and SS, TT and FF
Liberty of every level, the netlists, SPEF per corner, SDC per mode, the
partitions' budgets derived from flat timing, the H-tree with its tap report,
and the flat timing reports at SS and FF in func and shift. Each view has its
own make target, listed with its file in
[Integration notes, Hand-off views](doc/integration.rst#hand-off-views).

## Documents

- `doc/spec.rst`: the specification, with `doc/floorplan.rst`,
  `doc/clocking.rst` and `doc/budgets.rst`.
- `doc/interface.rst`: pins, flits, messages, registers and resets.
- `doc/design_review.rst`, `doc/model.rst`, `doc/verification.rst`,
  `doc/integration.rst`.
- `runs/`: the run table and the records of runs that decided something.
