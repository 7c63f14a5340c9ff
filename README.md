# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout, drawn by make readme-picture](doc/images/qm_tile.png)

**Status: not signed off.** No level gives SIGNOFF PASS. Every check that
judges the layout passes at both partitions and at the top, DRC at the top
included, and the top's LVS passes but for its n-well item, which is held open
as the tool's (see below).
What keeps every level open is one failing bench run, `stall_backlog` (line
rate after a stall, review case DR-19): coverage, mutants and gate-level
simulation are judged only when every run passes. The open items are listed
below and, row by row, in `signoff/pending`. The figures come from run 07
(`runs/07-link-state.rst`): the layout built at commit 773a3ac and the sign-off
runs at commit 5a02813, unless a row names another run.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met at every level: port +29.4 ps, central +23.5 ps, top +45.0 ps (the top timed with the partitions' views) | sign-off `slack` |
| hold at FF (and SS, TT) | met at every level: port +7.4 ps, central +6.9 ps, top +2.3 ps at FF | sign-off `slack` |
| flat timing across both levels | func: setup +14.7 ps (SS), hold +0.7 ps (FF); paths between partitions +346.6 ps setup, +90.5 ps hold. shift: setup +5523.5 ps (SS), hold +0.7 ps (FF) | `make flat-timing` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc` (top) |
| utilization 52% per partition | held by the outline, sized from the synthesized netlist | floorplan check, flow log |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 2.6%, central 5.5%, top 0.0% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 456.2 ps (SS) | tap report |
| skew 100 ps across both levels | 95.3 ps (SS), 52.2 ps (FF) | tap report |
| tap-to-tap spread 25 ps | 15.7 ps (SS) | tap report |
| hold buffers within 10% of cell area | port 1.3%, central 4.2%, top 3.0% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.38% (54.5 mW), central 0.25% (18.3 mW), top 0.85% | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (goal 99.9%) | 100.00% | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (goal 95%) | 102.03%, and 100.39% with some cold flows on the victim's output, at the bench's seed; **at seeds 3 and 5 the same-output figure is 93.13% and 92.89%** | bench `FIGURE victim_rate_pct`, runs by hand |
| one flit per cycle after a stall (the review's case DR-19) | **79.4%: missed** | bench `FIGURE stall_backlog_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `FIGURE latency_cycles` |
| cells, about 116,000 placed (estimates 21,000 / 20,000 / 12,000) | synthesized 30,474 per port, 37,862 central, 5,055 top; placed 34,707 per port and 48,596 central and 9,855 top (197,279 in all): above the estimate | synthesis, sign-off `placement` |

## Closed and open

Closed at both partitions and at the top: `lock`, `design`, `size`, `structure`, `equiv`, `rtl`, `crossings`,
`placement`, `grid`, `macros` (the port's and the top's; the central
partition has none), `routing`, `parasitics`, `corners`, `electrical`,
`slack`, `clocks`, `sdc`, `constrained`, `exceptions`, `power`, `ir`, `drc`,
and at both partitions `lvs`. Of the project's own
checks, the four-state reset check, the scan shift through every chain of both
partitions and the top, the floorplan and scan check, CI's equivalence proof
of the placed port netlist, the targets check (17 of 17) and the n-well check
of the tile's GDS pass. The Murphi models (`make model`) were not rerun after
the message channel got flow control, which they already took as lossless.

Open, with their rows in `signoff/pending`:

- `stall_backlog` fails (DR-19): after a credit pause leaves 64 one-flit
  packets queued, the output runs at 79.4% of one flit per cycle. Beyond its
  sixteen-entry descriptor FIFO a standard queue's requests follow its reads,
  and a look-ahead that refills at one packet per cycle needs a third access to
  the single-port link macros. Coverage, mutants and gate-level simulation
  need every run to pass, so they are open at every level behind it. Over the
  other runs the coverage check alone gave the port 99.8% of lines and 98.9% of
  branches and the central partition 100% of both (commit c79d5db).
- The top's LVS item `wells` reports 1,668 n-wells as reaching no tap: every
  n-well of the central partition and 359 of each port's 751. It counts as taps
  only the tap master that the top places (`TAPCELL_ASAP7_75t_R`), while the
  partitions use the kit's LVT tap cell (`TAPCELL_ASAP7_75t_L`), which is drawn
  the same but for its threshold marker. Every one of the 1,668 wells holds
  partition tap cells, and the central partition's GDS enters the tile
  unchanged. This row is the tool's (`tool:` in `signoff/pending`), and run 08
  gives the evidence. `scripts/check_wells.py` stands in: it finds a tap cell in
  each of the tile's 5,340 merged n-wells, and fails the 3,236 partition wells
  when only the top's tap master counts.
- The top's `levels` item finds no passing run of either partition, since both
  partitions are open (above).
- The workload's same-output figure misses 95% at two of eight seeds (93.13%
  and 92.89%), run by hand on commit 4556ad6. The bench's own seed passes.
- Sizes are above the estimates (see the table), and the SRAM timing rests on
  the kit's typical-only macro views, so figures on macro paths are estimates.
- The locked planned sizes (42,000, 40,000 and 24,000 cells) are twice the
  requirements' estimates, so the `size` check allows more than the estimates
  do.

The second review's cases are in `doc/design_review.rst`: DR-12 (packets of
two VCs in one isolation queue), DR-16 and DR-18 (lost messages), DR-17 (a
reset of a neighbor alone) and DR-20 (an interrupted register access) are
fixed and have directed runs, and DR-19 is the open stall case above.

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
| `make signoff` | `make views`, then the sign-off command at every level and the project's own checks |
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
