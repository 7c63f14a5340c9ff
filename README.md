# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 22, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 22's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 22 with its spare clusters](doc/images/qm_port_spares.png)

**Status: release 1.6 is not signed off.** Run 22, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone at 74e293b, gave SIGNOFF FAIL at
qm_port (24 passed), qm_central (23 passed) and qm_tile (23 passed). The
failed items are `bench`, `coverage`, `mutants` and `gatesim` at every level,
and at the tile also `levels`, which reads the partitions' verdicts, and
`goals`, whose contention and stall figures come from a failing run. All of
them fail on the same three tests of the bench list, which judge rules that
the design still misses (see "Closed and open"). Timing, DRC, LVS,
equivalence, routing, power, IR drop, crossings and the constraints pass at
every level, and the gate-level netlists pass every other run of the list.

Release 1.6 mends four cases at the pins that release 1.5 missed: an output
under contention whose one offer was taken by another output (it now has a
second chance in the same cycle), an output offered to a port busy with
another output, a backlog partly in the bank that takes every write, and an
isolation queue released while its flow waited upstream. The port partition
now fills 52.20% of its outline at the floorplan, 41.4 um2 over the 52%
target, and its die-area limit leaves no taller outline. Figures come from
run 22 (`runs/22-second-chance.rst`) unless a row names another run, and the
run's figures are in `runs/signoff.csv`.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +52.6 ps, central +32.3 ps, top +87.9 ps (the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +7.1 ps, central +9.5 ps, top +8.9 ps | sign-off `slack` |
| flat timing across both levels | func and shift: setup +25.8 ps (SS), hold +11.2 ps (FF) and +36.2 ps (SS); the message inputs' hold +11.3 ps (FF) and +40.7 ps (SS); between partitions +351.0 ps setup (SS), +91.5 ps hold (FF) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | **missed** at the port: 52.20%, 41.4 um2 over (see "Closed and open"); met at the central partition, 51.84%; routed 57.6% and 64.1% | `scripts/check_floorplan.py` and sign-off `placement` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 14.8%, central 6.6%, top 1.7% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 470.3 ps (SS) | tap report |
| skew 100 ps across both levels | 46.2 ps (SS), 32.6 ps (FF) | tap report |
| tap-to-tap spread 25 ps | 10.5 ps (SS), 10.3 ps (FF) | tap report |
| hold buffers within 10% of cell area | port 1.6%, central 2.9%, top 1.6% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.39% (51.3 mW), central 0.30% (18.2 mW), top 1.62% with the partitions' power (229.0 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs, 99.68% lowest on the victim's output; 99.33% beside a hot spot whose cold flows share outputs with it (`hot_spot_cold`); **missed** when the cold flows draw their egress port per packet and back up in their standard queue (`hot_spot_drawn`, 87.19%, see "Closed and open") | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct`, `hot_spot_drawn_worst_pct` |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% with all four ports toward one output (lowest of lengths 1, 2, 5, 16 and mixed), where the holder also serves another output, and with one-flit packets from all four ports (`single_handover`, `single_offer`); **missed** when the holder was last granted a packet that was not whole at its request (`granted_elsewhere`, 99.67%, see "Closed and open") | bench `output_contention_rate_pct`, `contention_holder_busy_pct`, `single_handover_busy_pct`, `single_offer_busy_pct`, `granted_elsewhere_busy_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% with 56, 64 and 112 VC0 flits, also when the later part lies in the bank that takes every write; **missed** when the backlog's walker serves an isolation queue until the pause ends (`stall_write_bank`, 91.80%, see "Closed and open") | bench `stall_one_bank_rate_pct`, `stall_write_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,862 per port, 37,939 central, 5,093 top; placed 37,457 per port, 47,095 central and 10,132 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | not measured in run 22: the sign-off takes coverage only from a bench that passes (run 21: port 99.57% of lines and 98.67% of branches, central 99.32% and 98.98%, tile 99.53% and 98.87%) | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | not drawn in run 22, for the same reason (run 21: port 26 of 30 and 18 of 20, central 29 of 30 and 16 of 20, tile 27 of 30 and 17 of 20) | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 22 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.70% of its standard cells), farthest row 22.4 um; central 24, 39.2 um2 (0.57%), 15.9 um; top 22, 35.9 um2 (2.81% of its standard cells), farthest logic cell 22.1 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 1.6% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +11.2 ps (FF), +36.2 ps (SS) |
| flat setup at SS at least +10 ps | +25.8 ps |

## Closed and open

Closed in release 1.6, each with a test that fails on release 1.5's RTL
(`runs/22-second-chance.rst`):

- an output under contention with one-flit packets from all four ports no
  longer idles when the port that it offers itself to takes another output
  in the same cycle: a declined output has a second chance among the ports
  without an offer (`single_handover` 92.90% before, now judged at 99.9%
  and at 100.00%; `single_offer` 99.63% before, 100.00% now);
- an output ranks the ports that are not busy with packets for other
  outputs first (`granted_elsewhere` 98.39% before, 99.67% now, still
  open, below);
- a backlog whose later part lies in the bank that takes every write drains
  at one flit per cycle: a link write is deferred for the walker of the
  queue being read (`stall_one_bank` with 64 and 112 VC0 flits, 92.75% and
  57.73% before, 100.00% now, also at every length from 1 to 16 in a copy
  of the bench);
- an isolation queue is no longer released while its flow waits upstream
  for credits (`hot_spot_cold` alone at seed 8, 93.71% before, 100.00%
  now, and 99.33% or more at seeds 1 to 16).

Open:

- **An output whose holder was last granted a packet that was not whole at
  its request** idles for a cycle or three at the handover:
  `granted_elsewhere` keeps 99.67% in the bench list (99.08% to 99.37%
  alone at seeds 1 to 4) against 99.9% (Interface, "Latency and
  throughput"). The verification notes ("Open miss: a handover held by the
  drain rule") trace each idle cycle. A mend needs the port to report, per
  output, that every packet granted up to its last grant for that output is
  whole.
- **A backlog behind a busy walker**: `stall_write_bank` drains VC0 at
  91.80% to 98.25% after the pause (56 to 112 flits), against 99.9%. The
  walker of VC0 serves isolation queue 4 of its group until seven cycles
  before the pause ends, so VC0's drain starts with an empty pool, and with
  the link and the output both at full rate the link macros have no access
  to spare (the verification notes, "Open miss: a backlog behind a busy
  walker").
- **Cold flows drawn per packet beside a 4:1 hot spot**: `hot_spot_drawn`
  keeps 87.19% for its worst cold flow in the bench list (85.11% to 96.41%
  over eight draws alone), against 95%. A standard queue whose backlog
  outgrows its four-packet descriptor FIFO gets its descriptors from a
  walker that runs about one packet ahead and drains at about half a flit
  per cycle, so a backlog that hot packets leave there lasts (the
  verification notes, "Open miss: cold flows drawn per packet").
- **Port utilization**: the deferral buffer and the release timer take the
  port to 52.20% at the floorplan, 41.4 um2 over 52% in its outline. A
  taller outline by one step of 2.16 um adds 289 um2 of die, and the die
  area limit of 20,850 um2 leaves 23 um2 above the present 20,827 um2, so
  the outline stays. Clock gates on groups of 6 or 7 bits gave 10,757.6 and
  10,747.6 um2 in synthesis against 10,703.9, three other seeds of the
  synthesis 10,702.0 to 10,710.1, and a walker pool of six or seven words
  fails the bench.
- The three failing tests hold the sign-off's bench, and with it coverage,
  mutants and gate-level simulation, open at every level. CI's function step
  runs the same bench and its floorplan step holds the port to 52%, so both
  fail until these misses are mended. `bash .ci/run` in a fresh clone at
  733729a with an empty HOME passed `ci-place`, `ci-equiv` and `ci-early`
  and failed `ci-function` (the three tests) and `ci-floorplan` (the port's
  52.20%, and a scan chain that the check did not follow through a
  `CKINVDCx20` inverter, which f79dbff mends in the check; both chains then
  reach their scan outputs with 3,273 flops each).
- **The bank balance over long windows**: in 20,000-cycle probes of
  `full_port_drain` at every length (`+drain_all_lengths
  +drain_window=20000`, seeds 11 to 22, release 1.4's RTL) the output fell
  below 99.9% in 2 of 192 rounds (99.74% and 99.78%, 3-flit packets), after
  the banks' free slots drifted 82 apart (the verification notes, "Bank
  headroom"). Not repeated on this RTL.
- `contention_holder`'s second round counts no cycle, so its 99.9% bar is
  never applied there.
- Mutant survivors of run 21: the port's survivor 32 shows a gap (no test
  measures the share between two isolation queues of one port toward one
  output), and the central partition's four in control logic and the tile's
  4, 93 and 100 are not reasoned. Run 22 drew no mutants (above).

Run 22 was `make signoff SIGNOFF_FLAGS=--record` in a clean clone at
74e293b with an empty build folder, from 21:51 UTC on 2026-12-23 (layout to
about 22:02, the partitions' sign-off to 23:27, the tile's to about 00:42
UTC on 2026-12-24).
Verdicts:

- qm_port SIGNOFF FAIL (24 passed; failed: bench, coverage, mutants,
  gatesim),
- qm_central SIGNOFF FAIL (23 passed; failed: the same four),
- qm_tile SIGNOFF FAIL (23 passed; failed: bench, coverage, mutants,
  gatesim, levels, goals).

The bench fails in its contention, stall and register runs, on
`granted_elsewhere`, `stall_write_bank` and `hot_spot_drawn` alone, with
the same figures as the simulator's. Gate-level simulation fails on those
three runs and passes the other nine on both netlists from every start.
The project's own checks on the same build: the four-state reset check, the
scan shift through both partitions' chains, the targets check (17 of 17), the n-well check (5,412
n-wells, none without a tap), the metal revision check and the spare check
of every level passed, and the floorplan check failed at the port (52.20%)
and passed at the central partition (51.84%, run by hand, because the
make target stops at the port's failure).

What the hand-off should know:

- The worst setup paths at SS: at the port from
  `u_request.grant_output_q` into `u_table.standard_ahead` (+52.6 ps,
  inside the port), at the central partition from the allocator's captured
  request VC into its promised-credit count (+32.3 ps), which is also the
  worst flat path (+25.8 ps). The allocator's second chance made the grant
  about 110 ps later in synthesis, which high-effort synthesis recovered.
- The central partition is 17.5 um2 under 52% at the floorplan with its 24
  spare clusters, and the port 41.4 um2 over. Both outlines are the ones
  sized at RTL freeze, and their die area limits leave no room for a larger
  step.
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters, the count of a trial build; run 22
  placed 22, and the count follows the top's placement.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists: a change of either netlist needs that padding
  checked again in the tap report.
- DRC judges samples of windows that the sign-off command draws: 320 of
  1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the
  central partition in each draw, one draw at each level of run 22's
  layout. Second draws (`--seed 2`) were run on release 1.5's layouts and
  not on run 22's. The other windows were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (207,055 placed cells over all levels in run 22, against
  about 116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- The receive allotment is 112 credits per VC. An upstream that counts on
  128 credits per VC, as release 1.3's interface note gave, takes only the
  credits that the port returns, so it keeps to the new allotment, but its
  buffers see 64 fewer slots of the port.

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports; the notes of runs 21 and 22 were not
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

## Release 1.6

Release 1.6 is commit 88ccc2a, the first that carries run 22's figures
in `runs/signoff.csv`; the commits after it change documents only. Its RTL,
constraints and layout scripts are those of 74e293b, which run 22 built and
judged with `make signoff SIGNOFF_FLAGS=--record`. It is not signed off: the
sign-off's bench, coverage, mutants and gate-level checks stay open at every
level behind three tests that the design still fails (see "Closed and
open"), and the port misses 52% utilization. The release carries the
allocator's ranking and second chance, the deferred link writes and the
walkers' fetch order, the release timer that holds while the upstream is
short of credits, the restored input buffers of the partitions, and the
tests named above. `runs/22-second-chance.rst` records the causes, the fixes
and run 22. The hand-off views below are those that `make views` builds at
this commit.

Release 1.5 (commit 2e5c848, run 21) is the last release that is signed off
at every level, and stays buildable from its commit, as do release 1.4
(commit f85a751, run 20), release 1.3 (commit bd74bbc, run 17), release 1.2
(commit 0699def, run 16) and release 1.1 (commit 9e54f76, run 14). Release
1.0 (commit 44c2be0, run 10) was not signed off. Release 1.5's run under the
sign-off command's `--release` bars gave qm_port SIGNOFF PASS (29 passed) and
was cut before the central partition's and the tile's verdicts; it was not
repeated, because release 1.6 changes the RTL of both partitions.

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
