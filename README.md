# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout, drawn by make readme-picture](doc/images/qm_tile.png)

**Status: not signed off.** No level gives SIGNOFF PASS. Timing at every
corner and mode, routing, DRC, LVS, placement, the power grid, static IR drop,
equivalence, the RTL check and the constraint checks pass at both partitions,
and all of these but LVS pass at the top, whose DRC had not finished when
this README was written. The open items are listed below and, row by row, in `signoff/pending`. The RTL was frozen at
commit 5047970 ("Deepen the standard queues' descriptor FIFOs"); later RTL
changes need a reason from a report, a review or a failing test. The figures
come from the sign-off runs of run 06 (`runs/06-final-hierarchy.rst`) on the
layout built from commit eb6883d, with the sign-off setups of the commit that carries this README.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met at every level: port +38.3 ps, central +26.4 ps, top +142.8 ps (the top timed with the partitions' views) | sign-off `slack` |
| hold at FF (and SS, TT) | met at every level at FF: port +13.2 ps, central +9.5 ps, top +2.3 ps | sign-off `slack` |
| flat timing across both levels | setup met (+26.1 ps SS); hold misses by 14.1 ps at FF on the `tx*_data` outputs; paths between partitions hold +56.5 ps at FF | `make flat-timing` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints | sign-off `sdc` (top) |
| utilization 52% per partition | port 52.0%, central 51.9% of the outline by the synthesized netlist | floorplan check, flow log |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 6.6%, central 5.0%, top 0.0% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 504 ps (SS) | tap report |
| skew 100 ps across both levels | **169 ps (SS), 112 ps (FF): missed** | tap report |
| tap-to-tap spread 25 ps | 17.0 ps (SS) | tap report |
| hold buffers within 10% of cell area | port 1.8%, central 3.9%, top 7.8% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.34%, central 0.25%, top 1.82% | sign-off `ir`, activity of the random-traffic run |
| line rate under permutation traffic (goal 99.9%) | 100.00% | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (goal 95%) | 95.50%; **79.12% with some cold flows on the victim's output: missed** | bench `FIGURE victim_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `FIGURE latency_cycles` |
| cells, about 116,000 placed (estimates 21,000 / 20,000 / 12,000) | synthesized 29,241 per port, 33,001 central, 5,014 top; placed 33,898 per port, 42,419 central and 10,914 top (189,000 in all): above the estimate | synthesis, sign-off `placement` |

## Closed and open

Closed at both partitions: `lock`, `design`, `size`, `structure`, `equiv`,
`rtl`, `crossings`, `placement`, `grid`, `macros` (the port's; the central
partition has none), `routing`, `parasitics`,
`corners`, `electrical`, `slack`, `clocks`, `sdc`, `constrained`,
`exceptions`, `power`, `ir`, `drc`, `lvs`. Closed at the top: `lock`,
`design`, `size`, `structure`, `equiv`, `rtl`, `crossings`, `placement`,
`grid`, `macros`, `routing`, `parasitics`, `corners`, `electrical`, `slack`,
`clocks`, `sdc`, `constrained`, `exceptions`, `power`, `ir`. `structure`,
`crossings` (top), `power` and `ir` were closed by `--only` runs after the
configuration fixes of run 06. Of the project's own checks, the
Murphi models (`make model`), the four-state reset check, the scan shift
through both partitions' chains, the floorplan and scan check and CI's
equivalence proof of the placed port netlist pass, and the targets check
passes but for the two misses in the table.

Open, with their rows in `signoff/pending`:

- The workload run fails its same-output victim phase (79%). Coverage,
  mutants and gate-level simulation need every run to pass, so they are not
  judged, and power is taken from the random-traffic run meanwhile.
- Gate-level simulation fires the central partition's concurrent assertions
  at the first clock edge of a random start, before reset has acted.
- The top's LVS finds 1,740 n-wells without a tap above the central
  partition (first at x = 196.6 um, y = 236 um). Not diagnosed.
- Skew across both levels is 169 ps against 100 ps: the port's own tree
  spreads its registers over 148 to 316 ps below its clock pin.
- Flat timing misses hold by 14.1 ps at FF on the tile outputs, which the
  top's own sign-off does not show.
- The rows of `runs/signoff.csv` were written by partial runs (`--only` with
  `--record`) of run 06, not by one whole run.
- Review cases without a fix in this revision: lost downstream messages
  (DR-16, DR-18), an upstream reset alone (DR-17), a backlog beyond sixteen
  short packets (DR-19) and an interrupted register access (DR-20).
- Sizes are above the estimates (see the table), and the SRAM timing rests on
  the kit's typical-only macro views, so figures on macro paths are estimates.
- The locked planned sizes (42,000, 40,000 and 24,000 cells) are twice the
  requirements' estimates, so the `size` check allows more than the estimates
  do.

## Building

The tools are named in one place, `tools/` (see `tools/README.rst`): synthesis,
the router, the simulator and the equivalence checker, with their versions.
The sign-off command `signoff` is installed on the machine and is the
project's sign-off. The ORFS flow lies in `$FLOW_HOME` and the kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: the sign-off command's function checks, the port partition through global placement with its floorplan and scan check, equivalence, and the early checks of every level |
| `make views` | every level from RTL to GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | `make views`, then the sign-off command at every level and the project's own checks |
| `make model` | the two Murphi models (needs the rumur package), outside CI |

`build/` is where every run writes. A stage is redone when the content of its
inputs changes.

## Documents

- `doc/spec.rst`: the specification, with `doc/floorplan.rst`,
  `doc/clocking.rst` and `doc/budgets.rst`.
- `doc/interface.rst`: pins, flits, messages, registers and resets.
- `doc/design_review.rst`, `doc/model.rst`, `doc/verification.rst`,
  `doc/integration.rst`.
- `runs/`: the run table and the records of runs that decided something.
