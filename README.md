# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout, drawn by make readme-picture](doc/images/qm_tile.png)

**Status: not signed off.** Release 1.0 is commit 44c2be0. Its `make signoff`
run from a clean checkout (run 10, `runs/10-release.rst`) gives SIGNOFF OPEN at
both partitions, where every check that judges the layout passes and what
stays open is one failing bench run (`stall_isolated`, 95.52% of line rate)
with the coverage, mutant and gate-level checks that wait for it. The top
gives SIGNOFF FAIL: its static IR drop (`ir`) misses in the first run that
counts the partitions' power at the top, and it is otherwise open behind the
same bench run (`bench`, `coverage`, `mutants`, `gatesim`) and the partitions'
verdicts (`levels`); its DRC and LVS pass, the `wells` item included. Since the release, commit 526eea2 changes the marker rule
so that every bench run passes (run 11, `runs/11-marker-rule.rst`); that RTL
is not yet laid out or signed off. The open items are listed below and, row
by row, in `signoff/pending`. Figures come from run 10 at 44c2be0 unless a row
names another run.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +40.1 ps, central +24.7 ps, top +75.9 ps (the partitions by their views) | sign-off `slack`, run 10 |
| hold at FF (and SS, TT) | met: port +12.9 ps, central +8.0 ps, top +3.1 ps | sign-off `slack`, run 10 |
| flat timing across both levels | func and shift: setup +15.9 ps (SS), hold +3.2 ps (FF); between partitions +318.5 ps setup (SS), +78.1 ps hold (FF) | flat timing of `make views`, run 10 |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction; every partition budget holds against flat timing | sign-off `sdc`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan | central 51.2%; port 52.6% by the synthesized netlist, its outline held at the die-area limit since the walkers came after RTL freeze | floorplan check, flow log |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 6.5%, central 3.0%, top 0.0% | `scripts/check_targets.py`, run 10 |
| core clock insertion 595 ps from the corner pin | 450.6 ps (SS) | tap report, run 10 |
| skew 100 ps across both levels | 84.9 ps (SS), 70.9 ps (FF) | tap report, run 10 |
| tap-to-tap spread 25 ps | 15.9 ps (SS), 14.6 ps (FF) | tap report, run 10 |
| hold buffers within 10% of cell area | port 1.3%, central 3.2%, top 5.9% | `scripts/check_targets.py`, run 10 |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.33% (55.4 mW), central 0.25% (17.7 mW); **top 5.72% (VDD) and 6.20% (VSS): missed**, with the partitions' power counted at the top for the first time (245 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs and at least 99.68% on the victim's output, at each of eight seeds | bench `victim_rate_pct`, `victim_same_output_rate_pct` |
| all four ports toward one output (99.9%) | 99.90% (lowest of lengths 1, 2, 5, 16 and mixed) | bench `output_contention_rate_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits | bench `stall_backlog_rate_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | **95.52%: missed** at 44c2be0; 100.00% at 526eea2 (run 11) | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 34,863 per port, 38,434 central; placed 39,743 per port, 48,192 central and 10,604 at the top (217,768 in all) | sign-off `size`, `placement` |

## Closed and open

Closed at both partitions in run 10: `lock`, `design`, `size`, `equiv`, `rtl`,
`structure`, `crossings`, `placement`, `macros` (the port's; the central
partition has none), `grid`, `routing`, `power`, `ir`, `drc`, `lvs`,
`corners`, `parasitics`, `slack`, `clocks`, `electrical`, `sdc`,
`constrained`, `exceptions` and `goals`. Closed at the top in run 10: `lock`, `design`, `size`, `equiv`, `rtl`, `structure`, `crossings`, `placement`, `macros`, `grid`, `routing`, `power`, `drc`, `lvs`, `corners`, `parasitics`, `slack`, `clocks`, `electrical`, `sdc`, `constrained`, `exceptions`, `goals`. Of the project's own
checks, `make signoff` ran the four-state reset check, the scan shift through
both partitions' chains, the targets check (17 of 17) and the n-well check of
the tile's GDS (5,412 wells, each with a tap) in run 10, and all passed; CI's
floorplan and scan check, equivalence proof of the placed port netlist and
early checks of every level pass at 44c2be0. Both Murphi models pass (`make model`,
`doc/model.rst`). CI (`bash .ci/run`) passed in a fresh clone with an empty
HOME at 44c2be0 (5 of 5 steps).

Open, with their rows in `signoff/pending` (which holds the rows for the next
run, at the current commit):

- The top's static IR drop (`ir`) was 5.72% (VDD) and 6.20% (VSS) in run 10,
  against 2.0%. Run 10 was the first to count each partition with its own
  run's power (245 mW in all, against the top's own 5.6 mW before), and the
  check feeds each partition's current into its M5 pins along one row. Most
  of the drop lies in the top's M7 and M6 straps. Commit bfc00a0 densifies M6,
  M7 and the M8-M9 mesh, which gave 1.69% and 1.82% in the check's own
  analysis on a regridded copy of run 10's database; that grid is not yet
  built, routed or checked for DRC.
- `stall_isolated` fails at the release (DR-22, 95.52%): an isolation queue
  requested only once its marker had been read. Three designs of the
  descriptor path were built (run 09) and the third kept; a fourth, the marker
  rule of run 11, gives 100.00% at 526eea2 in simulation and has not been
  laid out. At the release, coverage, mutants and gate-level simulation wait
  behind this run at every level. Gate-level simulation in run 10 passed
  every other run on both netlists of both partitions from three random
  starts and from all ones.
- Mutants. With every run passing at 526eea2 (function checks alone, run
  11), the port's draw caught 22 of 30 over all modules, 26 needed, and 18 of
  20 in control logic; the central partition's caught 26 of 30 and 18 of 20, both bars met. The tile's draw at f62b6f5 (older RTL,
  the failing run left out of a local copy of the lists) met both bars, 27 of
  30 and 14 of 20. The survivors and the tests that answer them are in
  `doc/verification.rst`. Coverage at 526eea2 passes: the port reaches
  99.86% of lines and 99.10% of branches, and the central partition 100% of both.
- The top's `levels` item needs passing partition runs.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked planned sizes (42,000, 40,000 and 24,000 cells) are twice the
  requirements' estimates, so the `size` check allows more than the estimates
  do.

Closed this round: the top's LVS item `wells`, which counted as taps only the
tap master that the top places (run 08), now passes, since the partitions
place the same master; the three idle cycles at each change of port on an
output and the slow drain of a deep backlog are gone (run 09), and with them
the workload's same-output misses at three of eight seeds.

## Release 1.0

Release 1.0 is commit 44c2be0. It rests on run 10, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout: it was started at fef9580,
stopped before any sign-off result when CI showed a missing exception reason
in the top's constraints, and resumed at 44c2be0, which rebuilt the top and
reused the partitions' stages, whose inputs had not changed. Verdicts:
qm_port SIGNOFF OPEN, qm_central SIGNOFF OPEN, qm_tile SIGNOFF FAIL (fails on `ir`). 1.0
is **not signed off**: the open items above stand with their figures and
causes. The release bars (`signoff run --release`) were not run at any
level: each run takes as long as the sign-off itself, and every open item
fails them. The hand-off views below come from the same build.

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
