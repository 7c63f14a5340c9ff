# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 28, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 28's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 28 with its spare clusters](doc/images/qm_port_spares.png)

**Status: not signed off: qm_central passes at 3bf33cc, qm_port fails in `mutants` (25 of 30, against 85%), and the top's whole sign-off was not run.** Run 28 rebuilt every level from the RTL of
3bf33cc in a clean clone with an empty build folder (`make signoff
SIGNOFF_FLAGS=--record`, from 03:23 UTC on 2026-12-26): it gave **SIGNOFF PASS** at qm_central (27 items passed) and **SIGNOFF FAIL** at qm_port, whose mutant draw caught 25 of 30 mutants over all modules (18 of 20 in control logic) and passed every other check. The top's sign-off was stopped after 13 minutes, because its `levels` check can only fail on the port's verdict; its quick groups alone passed `slack` and `clocks` and failed `levels`. Flat timing, the own checks and the floorplan passed, except `make hot-spot-draws`, where 2 of 180 draws fell below 95% (94.31% lowest). The
figures below come from run 28 (`runs/28-reach-claims.rst`) unless a row
names another run, and `runs/signoff.csv` holds them. Commits after 3bf33cc
change the partitions' bench lists (0753f58), documents and records, and
no RTL. What stays open is listed under "Closed
and open", first among it the contention rule, which the design still
misses by one or two idle cycles in some rounds run outside the bench list.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +61.7 ps, central +23.2 ps, top +74.5 ps (the partitions by their views; the top from its quick groups after the stop) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +14.0 ps, central +10.1 ps, top +6.9 ps | sign-off `slack` |
| flat timing across both levels | setup +15.0 ps (SS), hold +9.9 ps (FF) and +36.2 ps (SS) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.60%, central 51.84% | `scripts/check_floorplan.py` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 15.3%, central 7.6%, top 1.6% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 483.4 ps (SS) | tap report |
| skew 100 ps across both levels | 56.3 ps | tap report |
| tap-to-tap spread 25 ps | 18.4 ps | tap report |
| hold buffers within 10% of cell area | port 1.8%, central 3.2%, top 1.1% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.36%, central 0.31%; the top not run on this layout (1.64% in run 27) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs, 97.13% lowest on the victim's output (95.96% lowest alone at seeds 1 to 24); 100.00% beside a hot spot whose cold flows share outputs with it; 98.19% with cold flows that draw their egress port per packet (`hot_spot_drawn`), but **2 of 180 further draws below 95%** (94.31% lowest, own check); 99.09% with one cold flow spread over three outputs (`hot_spot_spread`), none of 180 further draws below 95% (96.59% lowest, cff027d, verification notes) | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct`, `hot_spot_drawn_worst_pct`, `hot_spot_spread_worst_pct`; `make hot-spot-draws` |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% in `output_contention` (every length), `contention_holder`, `single_handover`, `granted_elsewhere` and `partial_load_contention` (three or four sources at 0.85 to 0.95 load, 25 rounds), 99.97% and 99.90% in `single_offer`, 99.91% at full load (`full_load_contention`, and 99.93% or more alone at seeds 1 to 24); **missed** alone at some seeds by one or two idle cycles in a round: `partial_load_contention` at 4 of 24 seeds (99.66% lowest), `granted_elsewhere` at 15 (99.76%), `single_offer` at 6 (99.77%) | bench `output_contention_rate_pct`, `contention_holder_busy_pct`, `single_handover_busy_pct`, `single_offer_busy_pct`, `granted_elsewhere_busy_pct`, `full_load_contention_busy_pct`, `partial_load_contention_busy_pct`; verification notes, "Open misses: an output under contention" |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) and in runs across the banks | 100.00% with 56, 64 and 112 VC0 flits, with a backlog partly in the bank that takes every write (`stall_write_bank`), with a run in each bank (`stall_two_runs`) and with three to five runs in the banks in turn (`stall_three_runs`, also alone at seeds 1 to 24) | bench `stall_one_bank_rate_pct`, `stall_write_bank_rate_pct`, `stall_two_runs_rate_pct`, `stall_three_runs_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,206 per port, 37,418 central and 5,092 top; placed 37,086 per port, 48,713 central and 10,301 at the top (207,358 in all) | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.62% of lines and 99.02% of branches, central 99.76% and 99.55%; 99.69% of lines and 99.24% of branches at the tile (CI at 3bf33cc) | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | **missed at the port: 25 of 30** and 18 of 20; central 27 of 30 and 17 of 20, tile 27 of 30 and 14 of 20 (CI at 3bf33cc). Survivors in the verification notes, "Mutants" | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 28 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.72% of its standard cells), farthest row 22.5 um; central 24, 39.2 um2 (0.56%), 16.0 um; top 25, 40.8 um2 (3.13% of its standard cells), farthest logic cell 19.1 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 1.1% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +9.9 ps (FF), +36.2 ps (SS) |
| flat setup at SS at least +10 ps | +15.0 ps |

## Closed and open

Closed at 3bf33cc, each case with a test in the bench list that fails on
the RTL of c724cdc and passes now:

- **An output under contention below full load** no longer idles in the
  traced case, where its holder port took a packet for a one-source output
  while its other waiting port had just been granted one too. An output
  whose holder is about to drain claims every waiting port, the holder
  included, and each claimed port may take from other outputs only a
  packet that it reads before the output can need it (the holder's flits
  and the packets of the ready ports ranked ahead of it, less 8 flits). A
  holder takes its output first while the output's other waiting ports
  cannot take a grant. `partial_load_contention` (traced case and 24 draws
  at 0.85 to 0.95 load) failed at seeds 1 to 8 and in the list before
  (94.16% lowest) and passes in the list now; `full_load_contention` passes
  alone at seeds 1 to 24 (12 of them failed before, 99.70% lowest), so the
  full-load miss of the earlier README is closed. Further draws stay open,
  below.
- **A stalled backlog in three runs or more across the banks** drains at one
  flit per cycle: the walkers' fetch-order balance counts only unscanned
  changes of bank, and the held-word scan no longer waits a cycle at a stale
  head register after a read from the pool (`stall_three_runs`, three to
  five runs: 96.00% to 96.97% before at every seed, 100.00% alone at seeds 1
  to 24 now).
- The central partition gates its register groups of 24 bits or more in
  synthesis, which pays for the claims: 5,525.6 um2, 51.84% of its outline
  with spares. The port synthesizes at 10,579.6 um2.
- CI (`bash .ci/run` in a fresh clone at 3bf33cc with an empty HOME)
  passed all five steps, from 04:07 to 04:55 UTC.

Open:

- **Sign-off at one commit**: run 28 built every level from 3bf33cc and
  judged both partitions there, so the top no longer meets verdicts of
  another commit, but its `levels` check fails on the port's verdict and
  its whole sign-off was not run. The next whole run is the next step.
- **The contention rule in further draws**, by one or two idle cycles in a
  round of 5,000: alone at seeds 1 to 24, `partial_load_contention` fails at
  4 seeds (99.66% lowest), `granted_elsewhere` at 15 (99.76%) and
  `single_offer` at 6 (99.77%), all of which pass in the bench list. The
  last two are new with the claims: an output with packets in two ports is
  not held back by claims, and it can take the port that a contended output
  needs next. Holding such outputs back starved the victims' cold flows of
  `workload` (85.86%), and a middle way failed the list (verification
  notes, "Open misses: an output under contention").
- **Five runs of one to four words** in a stalled backlog still drop one
  cycle in about one round in 600 of a scratch probe (96.43% lowest). The
  mend that closed it made `full_port_drain` fail at seed 8, so it is not
  in the design (verification notes, "Weaknesses").
- **Head-of-line blocking between outputs in one standard queue**, one of
  the three traced causes of the hot-spot misses, is not mended: a queue is
  read in list order. No measured draw fails with it.
- **The port's mutant draw** (run 28) caught 25 of 30 over all modules,
  below 85%, so the port and with it the tile are not signed off.
  Survivors: 4, 15, 18, 20, 30, 92 and 105. 15 and 18 lie in the queue
  store's fetch rules, and no stall traffic searched so far changes a flit
  at the pins with them; 20 and 30 are reset writes. Central survivors: 6,
  10 (the holder's new priority), 14, 96, 98 and 104; tile (CI at 3bf33cc):
  14, 28, 29, 91, 93, 103, 104, 105 and 107 (verification notes,
  "Mutants"). The partitions' bench lists had not taken `reset_drops`,
  `stall_three_runs` and `partial_load_contention`; 0753f58 adds them, but
  the port's draw with them (`signoff run signoff/qm_port.toml --only
  lock,design,mutants` at 0753f58) still caught 25 of 30 with the same
  survivors, so one of them needs a test before the next whole run.
- **Cold flows beside a hot spot in further draws**: `make hot-spot-draws`
  finds 2 of 180 draws of `hot_spot_drawn` below 95% (94.31% at seed 5,
  94.85% at seed 11). Either RTL change alone passes both draws; they were
  not traced.
- The release timer holds while the link carries any flit, so an isolation
  queue under a link near full load is kept until the link has idle cycles.
- **The bank balance over long windows** (release 1.4's probe, 2 of 192
  long rounds below 99.9%, the verification notes, "Bank headroom"), not
  repeated on this RTL.
- `contention_holder`'s second round counts no cycle, so its 99.9% bar is
  never applied there.
- DRC judges a sample of windows at every level. No second draw was made
  on this layout.
- No run under the sign-off command's `--release` bars was made. The
  command refuses `--release` beside `--record`, so a release run needs a
  whole run of its own after a recorded one.
- The bench list under the sign-off's simulator takes several minutes, over
  the 40 s guideline, which makes gate-level runs and mutants slow.

What the hand-off should know:

- In run 28 setup at SS holds +61.7 ps at the port and +23.2 ps at the
  central partition; flat timing gives +15.0 ps at SS, on the central
  partition's promised-credit count (`promised[126]` to `promised[134]`),
  and flat hold +9.9 ps at FF.
- The port is at 51.60% and the central partition at 51.84% of its outline at the floorplan with their 24 spare clusters each. Both
  outlines are the ones sized at RTL freeze, and their die area limits
  leave no room for a larger step. The central partition's synthesized
  area moves by tens of um2 with any change of the allocator, and its clock
  gating level was chosen on the final RTL (`tools/README.rst`).
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters; run 28 placed 25.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists: a change of either netlist needs that padding
  checked again in the tap report. With the central partition's 72 new
  clock gates, the skew across both levels rose from 32.5 ps (run 27) to
  56.3 ps and the tap spread from 11.0 to 18.4 ps; the padding was not
  set again.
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

Release 1.8 is the design of commit 425ca96, signed off at every level by
run 26 (RTL of 0d9d312), and it stays the last release signed off. The
design of 3bf33cc (run 28) is not a release: the port fails `mutants` and
the top's whole sign-off was not run, as "Status" says.
`runs/signoff.csv` holds the partitions' figures of run 28 and the top's
of run 27 (c724cdc), because the top's recorded run was stopped. Run 28
was recorded (`SIGNOFF_FLAGS=--record`), not run under the sign-off
command's `--release` bars. No ECO or metal-change patch is kept: every
level is built from its RTL by `make`, and the hand-off views below are
those that `make views` builds at the commit checked out. `trials/` holds a
design change that was measured and not taken as it stands; its patch
applies at 4816052 (see its README).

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
