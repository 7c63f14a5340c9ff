# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 29, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 29's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 29 with its spare clusters](doc/images/qm_port_spares.png)

**Status: signed off at every level at 2f1811a (run 29): SIGNOFF PASS at qm_port, qm_central and qm_tile, from one `make signoff` in a clean clone. Three rules at the pins are still missed and listed under "Closed and open".** Run 29 rebuilt every level from the RTL of 2f1811a with an empty build folder (`make signoff SIGNOFF_FLAGS=--record`, from 15:14 to 17:50 UTC on 2026-12-26) and judged all three levels there, with the project's pending list empty. The own checks passed except `make open-misses`, which runs the tests of the missed rules and fails while they do, so `make signoff` as a whole exits with an error. The figures below come from run 29 (`runs/29-short-runs.rst`) unless a row names another run, and `runs/signoff.csv` holds them. Commits after 2f1811a change documents, records, a trial patch and the order of the own checks in the Makefile, and no RTL, bench or constraint.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +57.1 ps, central +23.2 ps, top +75.5 ps (the top with the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +12.0 ps, central +10.1 ps, top +5.3 ps | sign-off `slack` |
| flat timing across both levels | setup +15.0 ps (SS), hold +8.1 ps (FF) and +36.2 ps (SS) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.76%, central 51.84% | `scripts/check_floorplan.py` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 14.4%, central 7.6%, top 1.8% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 480.1 ps (SS) | tap report |
| skew 100 ps across both levels | 53.5 ps | tap report |
| tap-to-tap spread 25 ps | 18.4 ps | tap report |
| hold buffers within 10% of cell area | port 1.5%, central 3.2%, top 0.7% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.38%, central 0.31%, top 1.64% | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `line_rate_pct` |
| one flit per cycle per port and per output: every flow keeps its offered rate while no link or output is loaded above one flit per cycle | **missed** beside an output at full load: a flow toward an output that only its own port feeds keeps 83.33% (`single_feed_rate`, seeds 1 to 12, `make open-misses`) | bench `single_feed_rate_worst_flow_pct`; verification notes, "Open misses" |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs, 95.64% lowest on the victim's output (95.27% lowest alone at seeds 1 to 24); 100.00% beside a hot spot whose cold flows share outputs with it; 97.93% with cold flows that draw their egress port per packet (`hot_spot_drawn`), none of 180 further draws below 95% (95.94% lowest, own check); 98.83% with one cold flow spread over three outputs (`hot_spot_spread`), none of 180 further draws below 95% (97.09% lowest); 98.57% with eight cold flows that share their outputs (`hot_spot_cold_mixed`, draw 573), but **missed in three further draws** (84.01%, 64.70% and 88.40%, `make open-misses`) | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct`, `hot_spot_drawn_worst_pct`, `hot_spot_spread_worst_pct`, `hot_spot_cold_mixed_worst_pct`; `make hot-spot-draws`; verification notes, "Open misses" |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% in `output_contention` (every length), `contention_holder`, `single_handover`, `granted_elsewhere` and `partial_load_contention` (three or four sources at 0.85 to 0.95 load, 25 rounds), 99.97% and 99.90% in `single_offer`, 99.96% at full load (`full_load_contention`, and 99.93% or more alone at seeds 1 to 24); **missed** in `contention_taken_offer` (98.69% lowest at seeds 1 to 8, up to 18 idle cycles in a round, `make open-misses`) and alone at some seeds by one or two idle cycles in a round: `partial_load_contention` at 4 of 24 seeds (99.66% lowest), `granted_elsewhere` at 15 (99.76%), `single_offer` at 7 (99.77%) | bench `output_contention_rate_pct`, `contention_holder_busy_pct`, `single_handover_busy_pct`, `single_offer_busy_pct`, `granted_elsewhere_busy_pct`, `full_load_contention_busy_pct`, `partial_load_contention_busy_pct`; verification notes, "Open misses" |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) and in runs across the banks | 100.00% with 56, 64 and 112 VC0 flits, with a backlog partly in the bank that takes every write (`stall_write_bank`), with a run in each bank (`stall_two_runs`), with three to five runs in the banks in turn (`stall_three_runs`) and with four to six runs of one to four words (`stall_short_runs`, also alone at seeds 1 to 8) | bench `stall_one_bank_rate_pct`, `stall_write_bank_rate_pct`, `stall_two_runs_rate_pct`, `stall_three_runs_rate_pct`, `stall_short_runs_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,785 per port, 37,418 central and 5,092 top; placed 37,325 per port, 48,713 central and 10,312 at the top (208,325 in all) | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.62% of lines and 99.02% of branches, central 99.76% and 99.55%, tile 99.69% and 99.24% | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | met: port 26 of 30 and 18 of 20, central 29 of 30 and 17 of 20, tile 27 of 30 and 15 of 20. Survivors in the verification notes, "Mutants" | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 29 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.72% of its standard cells), farthest row 22.4 um; central 24, 39.2 um2 (0.56%), 16.0 um; top 28, 45.7 um2 (3.50% of its standard cells), farthest logic cell 17.2 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 0.7% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +8.1 ps (FF), +36.2 ps (SS) |
| flat setup at SS at least +10 ps | +15.0 ps |

## Closed and open

Closed at 2f1811a:

- **Sign-off at one commit**: run 29 built every level from the RTL of
  2f1811a in a clean clone and judged all three there, with the project's
  pending list empty. qm_port, qm_central and qm_tile each gave **SIGNOFF
  PASS**. The port's draw catches 26 of 30 mutants over all modules:
  the fetch-room survivor of run 28 (`room_freed` never set) is caught now,
  by `workload`'s cold flows on the victim's output (93.40% with it in),
  and it also fails `stall_short_runs` under the project's simulator.
- **A stalled backlog in four to six short runs across the banks** drains
  at one flit per cycle (f2b3f57). A scan at a sub-list tail whose
  successor descriptor was already pushed passes the tail instead of
  waiting for the reads, a change of bank that the scan has passed no
  longer makes the other bank due, and a read that surely frees a pool
  entry counts as room at the first read of a backlog.
  `stall_short_runs` (four to six runs of one to four words, 24 rounds)
  failed at seeds 1 to 8 before (50.00% lowest) and passes now, in the
  list and alone. The five-run residual of the earlier README is closed
  with it. The port synthesizes to 10,611.7 um2 (10,579.6 before).
- **Cold flows beside a hot spot in `make hot-spot-draws`**: none of the
  180 draws is below 95% now (95.94% lowest; 2 before), and
  `hot_spot_cold_mixed` at mixed seed 573 (89.48% before) keeps 98.57% in
  the bench list.
- CI (`bash .ci/run` in a fresh clone at 7429f38 with an empty HOME)
  passed all five steps, from 17:55 to 18:28 UTC.

Open:

- **A flow toward an output that only its own port feeds**, beside an
  output at full load, keeps 83.33% of its offered rate
  (`single_feed_rate`, every seed from 1 to 12). The claims of a contended
  output leave that port a room of a few flits, so the one-source output
  gets one packet per round of the loaded output's turns. The test's
  16-flit round also fails on the allocator of c724cdc (88.00%), where the
  loaded output idles behind its holder's packets for another output. A
  trial with exact rooms (`trials/allocator-room.patch`) passes both rounds
  at seeds 1 to 12, but it puts the central partition 92 um2 over its outline
  and leaves the contention rule open.
- **Cold flows beside a hot spot in three drawn cases**:
  `hot_spot_cold_mixed` at mixed seeds 96, 226 and 422 keeps 84.01%, 64.70%
  and 88.40%. These also fail on the RTL of c724cdc. Traces show the cold
  packets waiting behind packets for another output in the same standard
  queue, the head-of-line blocking that the design keeps because a list
  per output does not fit the port.
- **The contention rule**: `contention_taken_offer` fails at seeds 1 to 8
  (98.69% lowest, up to 18 idle cycles in a round of 5,000), and alone at
  seeds 1 to 24 `partial_load_contention` fails at 4 seeds (99.66%),
  `granted_elsewhere` at 15 (99.76%) and `single_offer` at 7 (99.77%).
  Four causes were traced (verification notes, "Open misses"), among them
  the second chance picking an output that another port took in the same
  cycle and an exempt output taking a port that a contended one claimed.
- These tests stay in the testbench and run in `make open-misses`, an own
  check of `make signoff`, which fails while they do. `make signoff` as a
  whole therefore exits with an error although every level's sign-off
  passes.
- **Head-of-line blocking between outputs in one standard queue** is not
  mended (above).
- The release timer holds while the link carries any flit, so an isolation
  queue under a link near full load is kept until the link has idle cycles.
- **The bank balance over long windows** (release 1.4's probe, 2 of 192
  long rounds below 99.9%, the verification notes, "Bank headroom"), not
  repeated on this RTL.
- `contention_holder`'s second round counts no cycle, so its 99.9% bar is
  never applied there.
- The cold flows on the victim's output keep 95.64% in the seed 4 run of
  the list and 95.27% lowest in `workload` alone at seeds 1 to 24, close
  to the 95% bar (100.00% and 95.96% on cff027d).
- Mutant survivors: port 4 (a counter's bit 21), 18 (a fetch-order
  compare), 20 and 30 (reset values that, read from the RTL, nothing uses
  before they are written again), 92 and 105 (the free-map search); central
  14, 98, 104 and 109; top 14, 28, 29, 91, 93, 103, 104 and 105
  (verification notes, "Mutants").
- DRC judges a sample of windows at every level. No second draw was made.
- No run under the sign-off command's `--release` bars was made. The
  command refuses `--release` beside `--record`, so a release run needs a
  whole run of its own after a recorded one.
- The skew across both levels is 53.5 ps (32.5 ps before the central
  partition's clock gates of a0a47da); the root padding was not set again.
- The bench list under the sign-off's simulator takes about 220 s of runs,
  over the 40 s guideline, which makes gate-level runs and mutants slow.

What the hand-off should know:

- In run 29 setup at SS holds +57.1 ps at the port and +23.2 ps at the
  central partition; flat timing gives +15.0 ps at SS, on the central
  partition's promised-credit count (`promised[126]` to `promised[134]`),
  and flat hold +8.1 ps at FF.
- The port is at 51.76% and the central partition at 51.84% of its outline
  at the floorplan with their 24 spare clusters each. Both
  outlines are the ones sized at RTL freeze, and their die area limits
  leave no room for a larger step. The central partition's synthesized
  area moves by tens of um2 with any change of the allocator, and its clock
  gating level was chosen on the final RTL (`tools/README.rst`).
- The top's spares are about 3.5% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters; run 29 placed 28.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists: a change of either netlist needs that padding
  checked again in the tap report. With the central partition's 72
  clock gates, the skew across both levels is 53.5 ps and the tap spread
  18.4 ps (32.5 and 11.0 ps in run 27, before the gates); the padding was
  not set again.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates, with `ISO_QUEUES` at 8, its smallest allowed value.
- `XOFF_LEVEL` resets to 80 (96 up to release 1.8). The receive allotment
  is 112 credits per VC. An upstream that counts on 128 credits per VC, as
  release 1.3's interface note gave, takes only the credits that the port
  returns, so it keeps to the new allotment, but its buffers see 64 fewer
  slots of the port.

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports; the notes of runs 21 to 23 were not
gone through one by one. In short:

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

## Releases

The design of 2f1811a is signed off at every level by run 29 and is the
design that the hand-off views below describe. It carries no release
number: run 29 was recorded (`SIGNOFF_FLAGS=--record`), not run under the
sign-off command's `--release` bars, and three rules at the pins are open
("Closed and open"). `runs/signoff.csv` holds run 29's figures of all three
levels. Release 1.8 (commit 425ca96, run 26, RTL of 0d9d312) is the last
numbered release signed off. Run 28 (3bf33cc) signed off the central
partition only. No ECO or metal-change patch is kept: every level is built
from its RTL by `make`, and the hand-off views are those that `make views`
builds at the commit checked out. `trials/` holds design changes that were
measured and not taken as they stand, each patch with the commit that it
applies to (see its README).

Release 1.6 (commit 88ccc2a, run 22) was not signed off. Release 1.5
(commit 2e5c848, run 21) was signed off at every level. Releases 1.7, 1.5, 1.4
(commit f85a751, run 20), 1.3 (commit bd74bbc, run 17), 1.2 (commit
0699def, run 16) and 1.1 (commit 9e54f76, run 14) stay buildable from their
commits. Release 1.0 (commit 44c2be0, run 10) was not signed off.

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
| `make open-misses` | the bench runs of the rules that the design still misses (`tb/open_misses.txt`), also part of `make signoff`'s own checks; it fails while any of them fails |
| `make hot-spot-draws` | 180 further draws of the hot-spot rule, also part of the own checks |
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
