# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 27, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 27's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 27 with its spare clusters](doc/images/qm_port_spares.png)

**Status: not signed off: the partitions pass at 47d7222, the top at c724cdc fails only in `levels`.** Run 27 rebuilt every level from the RTL of
47d7222 in a clean clone with an empty build folder (`make signoff
SIGNOFF_FLAGS=--record`, from 23:02 UTC on 2026-12-24). It gave **SIGNOFF
PASS** at qm_port (28 items passed) and qm_central (27), and every own
check of the project passed (targets 17 of 17, 0 of 180 hot-spot draws
below 95%). At the top the port's new VC check fired before reset in every
gate-level run from a random start, so the tile failed `gatesim`. The check
was moved behind the reset counter of the other invariants (c724cdc, which
changes no synthesized logic), and the top's sign-off was run again at
c724cdc on run 27's layout: it passed every check but `levels`, which refuses the partitions' verdicts because `rtl/qm_port_request.sv` changed since their run, so the tile ends in **SIGNOFF FAIL** and is not signed off. The figures below come from run
27 (`runs/27-claims-and-walkers.rst`) unless a row names another run, and
`runs/signoff.csv` holds them. Commits after c724cdc change the
testbench, the bench list, documents and records, and no RTL. What stays open is listed under "Closed and open", first
among it the contention rule at full load, which the design still misses
at some seeds.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +53.9 ps, central +25.1 ps, top +80.4 ps (the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +12.4 ps, central +8.1 ps, top +8.1 ps | sign-off `slack` |
| flat timing across both levels | setup +14.8 ps (SS), hold +7.7 ps (FF) and +34.5 ps (SS) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.61%, central 51.67% | `scripts/check_floorplan.py` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 15.5%, central 3.8%, top 1.9% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 477.7 ps (SS) | tap report |
| skew 100 ps across both levels | 32.5 ps | tap report |
| tap-to-tap spread 25 ps | 11.0 ps | tap report |
| hold buffers within 10% of cell area | port 1.8%, central 3.4%, top 1.7% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.33%, central 0.33%, top 1.64% | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs, 99.17% lowest on the victim's output; 99.33% beside a hot spot whose cold flows share outputs with it; 99.25% with cold flows that draw their egress port per packet (`hot_spot_drawn`), none of 180 further draws below 95% (96.59% lowest, own check); 98.91% with one cold flow spread over three outputs (`hot_spot_spread`), none of 180 further draws below 95% (95.62% lowest, 47d7222, verification notes) | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct`, `hot_spot_drawn_worst_pct`, `hot_spot_spread_worst_pct`; `make hot-spot-draws` |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% in `output_contention` (every length), `contention_holder`, `single_offer` and `granted_elsewhere` (also alone at seeds 1 to 8), 99.90% in `single_handover`; at full load (`full_load_contention`) 99.93% in the bench list, but **missed** alone at seeds 1, 3 and 7 (99.79% lowest) | bench `output_contention_rate_pct`, `contention_holder_busy_pct`, `single_handover_busy_pct`, `single_offer_busy_pct`, `granted_elsewhere_busy_pct`, `full_load_contention_busy_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) and in a run in each bank | 100.00% with 56, 64 and 112 VC0 flits, with a backlog partly in the bank that takes every write (`stall_write_bank`), and with a run in each bank (`stall_two_runs`, also alone at seeds 1 to 12) | bench `stall_one_bank_rate_pct`, `stall_write_bank_rate_pct`, `stall_two_runs_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,450 per port, 37,742 central and 5,092 top; placed 37,316 per port, 47,674 central and 10,320 at the top (207,258 in all) | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.61% of lines and 99.01% of branches, central 99.76% and 99.53%; 99.69% of lines and 99.23% of branches at the tile | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | port 26 of 30 and 18 of 20, central 28 of 30 and 16 of 20, tile 27 of 30 and 14 of 20 (c724cdc, and again at ce0d3e2 with `reset_drops` in the list). Survivors in the verification notes, "Mutants" | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 27 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.72% of its standard cells), farthest row 22.6 um; central 24, 39.2 um2 (0.57%), 16.0 um; top 24, 39.2 um2 (3.03% of its standard cells), farthest logic cell 21.6 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 1.7% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +7.7 ps (FF), +34.5 ps (SS) |
| flat setup at SS at least +10 ps | +14.8 ps |

## Closed and open

Closed at 47d7222, each case with a test in the bench list that fails on
the RTL of 4816052 (release 1.8) and passes now:

- **A backlog laid out as a run in one bank and then a run in the other**
  drains at one flit per cycle after a stall: each bank keeps at most five
  words of a walker's pool, a bank with fewer than three unscanned words is
  due, a bank at its cap still fetches when the read surely takes one of
  its words, and the deferral buffer has three entries (`stall_two_runs`
  74.36% to 93.94% before, 100.00% at seeds 1 to 12 now).
- **Cold flows beside a 4:1 hot spot** keep 95% in every draw measured: the
  walker of a backlogged standard queue scans past its full pool with one
  scout per port, and `XOFF_LEVEL` resets to 80 so that 32 of a VC's 112
  credits lie above it (`hot_spot_drawn` 8 of 180 draws below 95% before,
  none now, 96.59% lowest; `hot_spot_spread` 92.82% in the list's draw
  before, none of 180 draws below 95% now). The descriptor FIFOs no longer
  store the VC, which pays for the scout.
- **An output that its waiting ports leave idle** because they were just
  granted other outputs, in the cases of the bench list (further draws
  stay open, below): an output whose holder is about to drain claims
  the next waiting port, and other outputs grant a claimed port only
  packets that it reads before the change of port (`full_load_contention`
  in the list: 16-flit round 98.58% and worst flow 78.21% before, 100.00%
  and 98.72% now; `granted_elsewhere` at seed 3 99.86% before, 100.00% at
  seeds 1 to 8 now). The central partition synthesizes to 5,508.1 um2
  (5,475.5 before), within its outline.
- The port's area: three-bit bank counts and the FIFO entries without the
  VC bring the port to 10,581.9 um2 in synthesis with both mends, 51.61%
  of its outline at the floorplan.

Closed at ce0d3e2: **a fault that counts a drop again after a core reset**
no longer passes the tests. With the receive stage's `event_drop` left out of the
core reset, a drop of the last cycle before the reset is counted by
`DROPPED_BODY` after it; every CI check passed on that fault at ad3c86e.
`reset_drops` (seed 4 run) resets the core while every port drops a flit in
nearly every cycle, and fails on that fault with 12 errors at seeds 1 to 8
(every port reads 1 after the reset, expected 0). The RTL is unchanged.
At ce0d3e2 the sign-off command's function checks as CI runs them passed:
bench, coverage 99.69% of lines and 99.23% of branches, mutants 27 of 30
and 14 of 20. CI (`bash .ci/run` in a fresh clone at 87511da, whose scripts
and tests are those of the landing commit, with an empty HOME) passed all
five steps.

Open:

- **The contention rule at full load** in further draws: alone at seeds 1,
  3 and 7 a round of `full_load_contention` with lengths drawn per packet
  keeps output 1 busy in 99.79% to 99.87% of the counted cycles (four to six
  idle cycles), against 99.9%. An output claims one waiting port, and when
  two waiting ports also hold long packets for outputs with one source, the
  other port can take one just before its turn. Claiming a second port in
  the holder's last eight flits cut the misses further but let the victims'
  cold flows on their own output fall below 95% (verification notes, "Open
  miss: an output at full load").
- **Head-of-line blocking between outputs in one standard queue**, one of
  the three traced causes of the hot-spot misses, is not mended: a queue is
  read in list order. No measured draw fails with it.
- **Sign-off at one commit**: the partitions' sign-off and the own checks
  ran at 47d7222 and the top's at c724cdc, on the same layout. The two
  commits differ in a simulation-only check, but the top's `levels` check
  takes the partitions' verdicts only for the RTL that they judged, so the
  top fails there. One `make signoff` at c724cdc or later is the next run.
- **Mutant survivors** not answered by a test: port 4, 19, 21, 30, 92 and
  105, central 13, 29, 92, 96, 104 and 109, tile 14, 28, 29, 91, 93, 103,
  104, 105 and 107 (verification notes, "Mutants"). Port 21 is a walker's take condition held true; central 13
  is a new draw on the allocator's partial-grant flags.
- The release timer holds while the link carries any flit, so an isolation
  queue under a link near full load is kept until the link has idle cycles.
- **The bank balance over long windows** (release 1.4's probe, 2 of 192
  long rounds below 99.9%, the verification notes, "Bank headroom"), not
  repeated on this RTL.
- `contention_holder`'s second round counts no cycle, so its 99.9% bar is
  never applied there.
- DRC judges a sample of windows: 45 of 224 at the port, 36 of 117 at the
  central partition and 320 of 1,600 at the top in run 27. No second draw
  was made on this layout.
- No run under the sign-off command's `--release` bars was made. The
  command refuses `--release` beside `--record`, so a release run needs a
  whole run of its own after a recorded one.
- The bench list under the sign-off's simulator took 347 s in all at
  ce0d3e2, over the 40 s guideline, which makes gate-level runs and mutants
  slow.

What the hand-off should know:

- In run 27 the worst setup path at SS at the port runs inside the
  isolation table (`u_table.buffer` to `u_table.peer_ahead`, +53.9 ps),
  and at the central partition within the allocator's promised-credit
  count (+25.1 ps). Flat timing gives +14.8 ps at SS.
- The port is at 51.61% and the central partition at 51.67% of its outline
  at the floorplan with their 24 spare clusters each. Both outlines are the
  ones sized at RTL freeze, and their die area limits leave no room for a
  larger step.
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters; run 27 placed 24.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists: a change of either netlist needs that padding
  checked again in the tap report.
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
design of c724cdc (run 27) is not a release: its partitions pass at
47d7222 and its top fails the `levels` check alone, as "Status" says, and
`runs/signoff.csv` now holds run 27's figures (the partitions at 47d7222,
the top at c724cdc). Run 27 was recorded (`SIGNOFF_FLAGS=--record`), not
run under the sign-off command's `--release` bars. No ECO or metal-change
patch is kept: every level is built from its RTL by `make`, and the
hand-off views below are those that `make views` builds at the commit
checked out. `trials/` holds a design change that was measured and not
taken as it stands; its patch applies at 4816052 (see its README).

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
