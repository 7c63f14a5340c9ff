# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 16, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 16's top, drawn from its build folder with `make
readme-picture README_PICTURE_BUILD=DIR`, with the supply mesh, fill and
signal routing left out: the four port partitions with their SRAM rows
along the outer edges, the central partition between them, the channels, and
the stations' cells above the central partition.

**Status: signed off at every level.** Release 1.2 is commit 0699def. Its
build is run 16 (`runs/16-release.rst`): `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, which laid out every level,
wrote the hand-off views, judged each level with the sign-off command and ran
the project's own checks. Verdicts: qm_port SIGNOFF PASS (28 checks
passed), qm_central SIGNOFF PASS (27 passed), qm_tile SIGNOFF PASS
(29 passed), and every project check passed. The run recorded its figures
in `runs/signoff.csv` instead of comparing them, since the area recovery moved
them (see "Release 1.2"). Figures come from run 16 unless a row names another
run.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +43.6 ps, central +24.7 ps, top +46.6 ps (the partitions by their views) | sign-off `slack`, run 16 |
| hold at FF (and SS, TT) | met: port +13.1 ps, central +8.0 ps, top +2.9 ps | sign-off `slack`, run 16 |
| flat timing across both levels | func and shift: setup +15.9 ps (SS), hold +5.1 ps (FF) and +15.0 ps (SS); the message inputs +28.1 ps (FF) and +51.3 ps (SS); between partitions +301.3 ps setup (SS), +56.5 ps hold (FF) | flat timing of `make views`, run 16 |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction; every partition budget holds against flat timing | sign-off `sdc`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan | met: port 51.8% (53.3% in release 1.1), central 51.2%, in the released outlines; routed 57.2% and 63.7% | `scripts/check_floorplan.py` and sign-off `placement`, run 16 |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 13.3%, central 3.0%, top 0.0% | `scripts/check_targets.py`, run 16 |
| core clock insertion 595 ps from the corner pin | 491.1 ps (SS) | tap report, run 16 |
| skew 100 ps across both levels | 71.2 ps (SS), 64.6 ps (FF) | tap report, run 16 |
| tap-to-tap spread 25 ps | 18.1 ps (SS), 16.6 ps (FF) | tap report, run 16 |
| hold buffers within 10% of cell area | port 2.0%, central 3.2%, top 8.9% (the tile's 1,316 input and output delay cells among them) | `scripts/check_targets.py`, run 16 |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.34% (51.5 mW), central 0.25% (17.8 mW), top 1.40% (VDD) and 1.63% (VSS) with the partitions' power (229.5 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs and on the victim's output, at each of eight seeds | bench `victim_rate_pct`, `victim_same_output_rate_pct` |
| all four ports toward one output (99.9%) | 99.95% (lowest of lengths 1, 2, 5, 16 and mixed) | bench `output_contention_rate_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits | bench `stall_backlog_rate_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,751 per port, 38,434 central; placed 37,027 per port, 48,192 central and 11,132 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.86% / 99.10%, central 100% / 100%, tile 99.91% / 99.42% | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | port 26 of 30 and 20 of 20, central 26 of 30 and 18 of 20, tile 27 of 30 and 17 of 20 | sign-off `mutants` |

## Closed and open

Closed, by run 16 at 0699def: every check of the sign-off command at all
three levels (qm_port 28 passed, qm_central 27, qm_tile 29,
the rest not applicable), with no row in `signoff/pending`. Among them: setup
and hold at SS, TT and FF in func and shift, DRC and LVS, static IR drop, the
bench with every throughput figure, coverage, mutants, gate-level simulation,
equivalence, and the top's check of its partitions' verdicts (`levels`). The
project's own checks ran on the same build and passed: the four-state reset
check, the scan shift through both partitions' chains (2 x 3,261 and 2 x
4,000 flops), the targets check (17 of 17), the n-well check of the tile's
GDS (5,412 wells, each with a tap) and the floorplan check of both
partitions at 52%. CI (`bash .ci/run`) passed at 0699def in a fresh clone
with an empty HOME (5 of 5 steps, 31 min). Both Murphi models pass (`make
model` at 2402991, `doc/model.rst`; the RTL has not changed since).

Closed since release 1.1: the port's utilization at the floorplan, 51.8%
against 53.3%, in the same outline, with the RTL and the bench unchanged
(`runs/15-area-recovery.rst`); and the flat hold margin, now +5.1 ps at FF
and +15.0 ps at SS, with the message inputs at +28.1 ps and +51.3 ps. Release
1.1's +0.02 ps came partly from the flat timing script, which picked its
reference register before reading the parasitics; timed as sign-off does,
that build reads +2.8 ps at FF, on a station output.

Nothing is open against the sign-off command. What the hand-off should know:

- The port's setup margin at SS fell from +51.0 ps to +43.6 ps. Its worst
  path now runs from the receive link input `rx_link_up` to
  `u_receive.vc_q[1]`, through the hold cells that the receive inputs' new
  minimum delay of -45 ps asks for, and the port's mean clock arrival, which
  the input budgets count from, lies 26 ps later than in release 1.1 (its
  tree holds the clock gates and one root buffer more).
- The top's hold buffers are 8.9% of its cell area against the 10% limit,
  since the 1,316 delay cells on the tile's message inputs and outputs count
  as hold buffers. The top's own hold margin at FF is +2.9 ps (+3.9 ps in
  release 1.1).
- The port's SLVT share rose from 7.8% to 13.3% of its cells (limit 25%).
- DRC judges a sample of windows that the sign-off command draws: 320 of 1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the central partition.
  The other windows were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (207,432 placed cells over all levels, against about
  116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- Four mutants survive at each partition and three at the top, the same
  as in release 1.1, since the RTL and the bench have not changed;
  `doc/verification.rst` gives each with its reasoning (the port's survivor
  31 is shown equivalent from the draw's netlist).
- Release 1.2 was judged in a run that recorded its figures (`--record`),
  not in one under `--release`, which would have compared them with release
  1.1's; see "Release 1.2".

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports; in short:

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

## Release 1.2

Release 1.2 is commit 0699def, built and judged by run 16, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout (started 21:31 UTC on
2026-12-21, 2 h 33 min): qm_port SIGNOFF PASS, qm_central SIGNOFF PASS,
qm_tile SIGNOFF PASS. It recovers the port partition's area to 51.8% of its
outline at the floorplan (53.3% in release 1.1), with the RTL and the bench
unchanged, by clock gates that synthesis puts on the port's register groups,
and gives the tile's message inputs and outputs delay cells for their flat
hold. `runs/15-area-recovery.rst` records the trial builds that chose these
changes, and `runs/16-release.rst` the release run with a before-and-after
table per level. The commits after 0699def change documents and the recorded
figures only. The hand-off views below come from the same build.

The run used `--record` and not `--release`: the area recovery moved the
figures that `runs/signoff.csv` holds by more than the `record` check's 2%
(the port's power by 7%, and the tile's with it), and that check compares
with the file in every run that does not record. The tile's power counts its
partitions only in a whole run of every level (a run of the top's layout
checks alone recorded 5.7 mW), so recording it took a whole run. The figures
of run 16 are now in that file. By the sign-off command's help, `--release`
adds only that nothing may be open; no row stands in `signoff/pending`, and
no fault or extra bench is configured. A run under `--release` at 0699def,
which would compare with the recorded figures, has not been made.

Release 1.1 (commit 9e54f76, run 14) is superseded and stays buildable from
its commit. Release 1.0 (commit 44c2be0, run 10) was not signed off.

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
| `make model` | the two Murphi models (needs the rumur package), outside CI |
| `make central-equiv` | the routed central partition against the RTL in one proof, outside CI; `CENTRAL_EQUIV_NETLIST` and `CENTRAL_EQUIV_SYNTH_DIR` point it at another build |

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
