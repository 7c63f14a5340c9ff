# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 17, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 17's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 17 with its spare clusters](doc/images/qm_port_spares.png)

**Status: release 1.3 is built and signed off at every level in a run that
recorded its figures; the run under `--release` that judges the release is
still to be made.** Release 1.3 is commit bd74bbc. Its build is run 17
(`runs/17-base-layers.rst`): `make signoff SIGNOFF_FLAGS=--record` on the
layout of 8ffa29d, which judged each level with the sign-off command and ran
the project's own checks. Verdicts: qm_port SIGNOFF PASS (28 checks passed),
qm_central SIGNOFF PASS (27 passed), qm_tile SIGNOFF PASS (29 passed), and every project
check passed. Its figures are in `runs/signoff.csv`. Figures come from run 17
unless a row names another run.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +40.3 ps, central +20.6 ps, top +84.2 ps (the partitions by their views) | sign-off `slack`, run 17 |
| hold at FF (and SS, TT) | met: port +10.7 ps, central +10.1 ps, top +8.5 ps | sign-off `slack`, run 17 |
| flat timing across both levels | func and shift: setup +14.9 ps (SS), hold +9.6 ps (FF) and +36.4 ps (SS); the message inputs +13.2 ps (FF) and +36.4 ps (SS); between partitions +357.7 ps setup (SS), +95.6 ps hold (FF) | flat timing of `make views`, run 17 |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction; every partition budget holds against flat timing, the receive link inputs with +33.0 ps to their -20 ps minimum | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.95%, central 51.78%, in the released outlines; routed 57.2% and 64.0% | `scripts/check_floorplan.py` and sign-off `placement`, run 17 |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 12.3%, central 4.8%, top 1.7% | `scripts/check_targets.py`, run 17 |
| core clock insertion 595 ps from the corner pin | 478.5 ps (SS) | tap report, run 17 |
| skew 100 ps across both levels | 29.2 ps (SS), 24.6 ps (FF) | tap report, run 17 |
| tap-to-tap spread 25 ps | 18.0 ps (SS), 16.6 ps (FF) | tap report, run 17 |
| hold buffers within 10% of cell area | port 1.8%, central 3.3%, top 0.8% | `scripts/check_targets.py`, run 17 |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.33% (51.4 mW), central 0.23% (17.7 mW), top 1.40% (VDD) and 1.62% (VSS) with the partitions' power (229.3 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs and on the victim's output, at each of eight seeds | bench `victim_rate_pct`, `victim_same_output_rate_pct` |
| all four ports toward one output (a flit in 99.9% of the cycles with credits, Interface, "Latency and throughput") | 99.95% (lowest of lengths 1, 2, 5, 16 and mixed) | bench `output_contention_rate_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits | bench `stall_backlog_rate_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,757 per port, 38,434 central, 5,100 top; placed 37,138 per port, 48,445 central and 10,233 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.86% / 99.10%, central 100% / 100%, tile 99.91% / 99.42% | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | port 26 of 30 and 20 of 20, central 26 of 30 and 18 of 20, tile 27 of 30 and 17 of 20 | sign-off `mutants` |

Release 1.3 adds no function. Its goals, beside those of the specification:

| Goal of release 1.3 | Result, run 17 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.88% of the synthesized cells), farthest row 22.5 um; central 35, 57.2 um2 (1.04%), 13.8 um; top 24, 39.2 um2 (3.0% of its standard cells), farthest logic cell 16.4 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 0.8% (8.9% in release 1.2) |
| the receive link inputs back to -20 ps | -20 ps (-45 ps in release 1.2) |
| flat hold at least +5 ps at every corner, func and shift | +9.6 ps (FF), +36.4 ps (SS) |
| flat setup at SS at least +10 ps | +14.9 ps (run 16: +15.9 ps; the 1.0 ps are lost inside the central partition's allocator) |

## Closed and open

Closed, by run 17 on the layout of 8ffa29d: every check of the sign-off
command at all three levels (qm_port 28 passed, qm_central 27, qm_tile
29, the rest not applicable), with no row in `signoff/pending`.
Among them: setup and hold at SS, TT and FF in func and shift, DRC and LVS,
static IR drop, the bench with every throughput figure, coverage, mutants,
gate-level simulation, equivalence, and the top's check of its partitions'
verdicts (`levels`), all with the spare cells and the revision ties in the
layout. The project's own checks ran on the same build and passed: the
four-state reset check, the scan shift through both partitions' chains (2 x
3,261 and 2 x 4,000 flops), the targets check (17 of 17), the n-well check of
the tile's GDS, the floorplan check of both partitions at 52% with the spare
cells, the spare check of every level and the metal revision check. A second
draw of DRC windows (`--seed 2`) on the same build passed at the port (45
windows, 16 of them also in run 17's draw) and the central partition (36
windows, 10 shared); the top's second draw was stopped at landing, after the deck had run on 180
of its 320 windows at two threads, so it gave no verdict (see "Open"). CI
(`bash .ci/run`) passed at c645dc0, the release commit with its documents,
in a fresh clone with an empty HOME (5 of 5 steps, 25 min). Both Murphi models pass (`make model` at 2402991,
`doc/model.rst`; the RTL has changed since only by the revision module).

Closed since release 1.2: spare clusters at every level, counted in the
partitions' 52%, with a check and a hand-off list; the metal revision; and
the top's hold at its cause. The central partition's and the top's clock
trees now meet the port trees' arrival at both corners (every register group
within 8 ps of the tile's mean), so the tile's 1,316 delay cells and the
receive inputs' -45 ps are gone, the top's hold buffers fell from 8.9% to
0.8% of its cell area, and the skew across both levels from 71.2 ps to
29.2 ps (`doc/clocking.rst`).

Open:

- The top's second draw of DRC windows (`signoff run signoff/qm_tile.toml
  --only decks --seed 2`) was stopped at landing with no verdict: at two
  threads beside run 17 it had run 180 of 320 windows in 2 h 25 min. It is
  to be run again on more threads.
- Release 1.3 is not yet judged by `make signoff SIGNOFF_FLAGS=--release`
  from a clean checkout at its commit. That run compares every figure with
  run 17's and takes about two and a half hours.

What the hand-off should know:

- Setup at SS fell at both partitions: the port from +43.6 ps to +40.3 ps,
  on a path into an SRAM (`u_store.buffer_count[3][1][2]` to
  `u_store.g_bank[1].u_link.u_macro`, an estimate on the typical-only
  macro view), and the central partition from +24.7 ps to +20.6 ps, inside
  its allocator (`u_allocator.promised[110]` to `u_allocator.promised[118]`).
  Both layouts changed with the spare clusters and the central partition's
  padded root. The port's receive path, its worst in release 1.2, no longer
  carries the -45 ps hold cells.
- The port is 10.3 um2 under 52% at the floorplan with its spares, so any
  growth of its netlist breaks the target.
- The top's spares are 3.0% of its standard-cell area, above the 1% of the
  partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters, the count of a trial build; run 17
  placed 24, and the count follows the top's placement.
- The local trees end 5 to 7 ps early of the tile's mean once extracted,
  since they are balanced on global routes.
- DRC judges samples of windows that the sign-off command draws: 320 of
  1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the
  central partition in each draw, two draws at the partitions and one at
  the top so far. The other windows
  were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (208,000 placed cells over all levels, against about
  116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- Four mutants survive at each partition and three at the top;
  `doc/verification.rst` gives each with its reasoning.

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports, and run 17's notes are the same; in
short:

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

## Release 1.3

Release 1.3 is commit bd74bbc, whose layout is that of 8ffa29d, built and
judged by run 17, `make signoff SIGNOFF_FLAGS=--record` (started 04:20:57 UTC on 2026-12-22, 2 h 42 min):
qm_port SIGNOFF PASS, qm_central SIGNOFF PASS, qm_tile SIGNOFF PASS (29 passed). It
prepares the base layers for late changes with the function and the bench
unchanged: spare clusters at every level (the specification, "Spare cells"),
`IDENTITY`'s low byte as a metal revision (the specification, "Register
port"), and the tile's clock balanced at its arrivals in place of the hold
fixes of release 1.2 (`doc/clocking.rst`). `runs/17-base-layers.rst` records
the trial builds and the run, with a before-and-after table per level. The
commits after 8ffa29d change documents and the recorded figures only, and
bd74bbc carries run 17's figures in `runs/signoff.csv`. The
hand-off views below come from the same build, and the spare lists are among
them.

Release 1.2 (commit 0699def, run 16) is the previous release and stays
buildable from its commit; release 1.1 (commit 9e54f76, run 14) too.
Release 1.0 (commit 44c2be0, run 10) was not signed off.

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
