# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 26, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 26's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 26 with its spare clusters](doc/images/qm_port_spares.png)

**Status: signed off at every level, with open items.** Run 26, `make
signoff SIGNOFF_FLAGS=--record` in a clean clone at 425ca96 with an empty
build folder (16:09 to 19:25 UTC on 2026-12-24), gave **SIGNOFF PASS** at
qm_port (28 items passed), qm_central (27) and qm_tile (29), and every own
check of the project passed (targets 17 of 17). Its RTL is that of 0d9d312,
the same as run 25's, and its bench adds the tests for the mutant survivors
of run 25. The figures below come from run 26 (`runs/26-survivor-tests.rst`)
unless a row names another run, and `runs/signoff.csv` holds them. Commits
after 425ca96 change documents, records and `trials/` only. What stays open
is listed under "Closed and open", first among them 8 of 180 further draws
of the hot-spot test below 95%.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +51.1 ps, central +19.0 ps, top +69.2 ps (the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +9.5 ps, central +9.0 ps, top +7.7 ps | sign-off `slack` |
| flat timing across both levels | setup +14.9 ps (SS), hold +10.3 ps (FF) and +34.4 ps (SS) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.72%, central 51.37% | `scripts/check_floorplan.py` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 16.5%, central 3.5%, top 1.5% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 473.1 ps (SS) | tap report |
| skew 100 ps across both levels | 43.0 ps (SS), 30.7 ps (FF) | tap report |
| tap-to-tap spread 25 ps | 11.5 ps (SS), 11.1 ps (FF) | tap report |
| hold buffers within 10% of cell area | port 1.5%, central 3.4%, top 1.5% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.33%, central 0.23%, top 1.64% (230.8 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `line_rate_pct` (0d9d312, run 26) |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs and on the victim's output; 99.90% beside a hot spot whose cold flows share outputs with it; 97.99% with cold flows that draw their egress port per packet (`hot_spot_drawn`), but 8 of 180 further draws keep 83.13% to 94.61% (see "Closed and open") | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct`, `hot_spot_drawn_worst_pct` (0d9d312, run 26) |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% in `output_contention` (every length), `contention_holder`, `single_handover`, `single_offer` and `granted_elsewhere`; alone at seeds 1 to 8 `granted_elsewhere` keeps 99.86% at seed 3 | bench `output_contention_rate_pct`, `contention_holder_busy_pct`, `single_handover_busy_pct`, `single_offer_busy_pct`, `granted_elsewhere_busy_pct` (0d9d312, run 26) |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` (0d9d312, run 26) |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` (0d9d312, run 26) |
| a backlog in one bank (99.9%, DR-23) | 100.00% with 56, 64 and 112 VC0 flits, and with 56 to 112 flits partly in the bank that takes every write behind a walker that served an isolation queue (`stall_write_bank`) | bench `stall_one_bank_rate_pct`, `stall_write_bank_rate_pct` (0d9d312, run 26) |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` (0d9d312, run 26) |
| cells, about 116,000 placed | synthesized 30,351 per port, 37,536 central and 5,092 top; placed 37,273 per port, 47,719 central and 10,264 at the top (207,075 in all) | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | port 99.60% of lines and 98.99% of branches, central 99.74% and 99.50%; passed at the tile | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | met: 26 of 30 (port), 28 of 30 (central), 26 of 30 (tile); control 18 of 20 (port), 15 of 20 (central), 14 of 20 (tile). Survivors in the verification notes, "Mutants" | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 26 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.72% of its standard cells), farthest row 22.5 um; central 24, 39.2 um2 (0.57%), 15.9 um; top 29, 47.4 um2 (3.68% of its standard cells), farthest logic cell 18.3 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 1.5% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +10.3 ps (FF), +34.4 ps (SS) |
| flat setup at SS at least +10 ps | +14.9 ps |

## Closed and open

Closed at 0d9d312, each case with a test in the bench list that failed on
release 1.6's RTL (run 22) and passes now (`runs/23-whole-flags.rst`):

- **An output under contention** no longer waits for a holder whose last
  packet was requested before its tail arrived, nor for a packet without its
  tail that the holder was granted for another output after its last grant
  of this one. Each port reports per output that every packet it requested
  toward it is whole (`xq_output_whole`), and the allocator notes at each
  grant only the outputs of packets granted before they were known whole
  (`granted_elsewhere` 99.67% before, 100.00% now; `single_handover`,
  `single_offer` and `contention_holder` stay at 100.00%).
- **A backlog partly in the write bank** behind a walker that served an
  isolation queue until the pause ended drains at one flit per cycle: the
  walker's scan passes a held tail and takes the word arriving at the macro,
  and the pool no longer loses fetch slots (`stall_write_bank` 91.80% to
  98.25% before, 100.00% in every round now).
- **Cold flows beside a 4:1 hot spot** that draw their egress port per
  packet: the release timer also holds while the link carries flits, and
  Xoff goes out 16 flits earlier while the upstream is short of credits
  (`hot_spot_drawn` 87.19% before, 97.99% now), but see below.
- **Port utilization**: the per-queue counts are sized to the VC allotment
  and the central partition's backlog and promised counts to their bounds,
  so the port fills 51.72% and the central partition 51.37% of its outline
  at the floorplan (run 25; 52.20% and 51.84% in run 22).

Also closed at 4d2605d: the port's coverage run, which stopped on a null
handle of `gapped_contention` in the simulator's line-coverage build in run
24 (d21d755), and the floorplan check's scan-chain tracer, which took the
port's link through the 10-level reset buffer tree for a broken chain in
CI (4d2605d). Run 25 signs off every level at this RTL.

Closed at 425ca96: central survivors 8 and 26 of the mutant draw, caught
in run 26 by `single_offer` at the head of the seed 4 run and by the new
`spaced_grants` (central draw 28 of 30, was 26). CI passed all five steps
at 2add1ae in a clean clone with an empty HOME.

Open:

- **The hot-spot rule in more draws**: 8 of 180 draws of `hot_spot_drawn`
  (12 draws at each of seeds 1 to 15, on the RTL of 0d9d312) keep a cold
  flow at 83.13% to 94.61%, against 95%. A standard queue whose backlog
  outgrows its four-packet descriptor FIFO gets its descriptors from a
  walker that runs about one packet ahead, so its requests wait on the
  reads and a backlog that hot packets leave there lasts (the verification
  notes, "Open miss: cold flows drawn per packet"). The bench list's four
  draws pass. A mend needs a longer descriptor lead or less head-of-line
  blocking in the standard queue. A trial in which a backlogged standard
  queue's walker scans words past its full pool, in fetch slots that nothing
  else takes, left 3 of the 180 draws below 95% (93.97% lowest), but
  synthesis put it at 132.7 um2 over the port's area, against the 58 um2
  left. Its leaner form, one scout for the port, fits at 10,648.6 um2
  against 10,655, leaves 3 of the 180 draws below 95% (93.97% lowest), and
  is kept as `trials/walker-scout.patch`, outside the design and not laid
  out. The three draws that fail there have three causes: the descriptor
  lead again, head-of-line blocking between two outputs in one standard
  queue, and upstream credits taken by an isolation queue past its Xoff.
- **Mutant survivors** not answered by a test: port 21 (a walker's take
  condition held true, so the walker never serves an isolation queue of its
  VC; no run holds an isolation backlog past the descriptor FIFO there) and
  central 98 and 109 (verification notes, "Mutants"). Copies of the RTL
  written from the descriptions of 98 and 109 fail `single_offer` and the
  new `paused_handover`, but the draw's own mutants survived them in run 26,
  so the copies are not the draw's changes.
- `granted_elsewhere` keeps one idle cycle alone at seed 3 (99.86%), after a
  turn, when the only port with a packet for the output takes another
  output's long packet in the same cycle.
- `stall_write_bank` passes with one word of lead to spare, and a backlog
  laid out as a run in one bank and then a run in the other cannot keep one
  flit per cycle with this pool (the specification, "Link walkers").
- The release timer holds while the link carries any flit, so an isolation
  queue under a link near full load is kept until the link has idle cycles.
- **The bank balance over long windows** (release 1.4's probe, 2 of 192
  long rounds below 99.9%, the verification notes, "Bank headroom"), not
  repeated on this RTL.
- `contention_holder`'s second round counts no cycle, so its 99.9% bar is
  never applied there.
- DRC: a second draw of windows (`--seed 2`) passed at the port (45 of
  224) and the central partition (36 of 117) on run 26's layouts. The top's
  second draw was stopped after an hour on a loaded machine and gave no
  verdict, so the top is judged on one draw (320 of 1,600 windows).
- No run under the sign-off command's `--release` bars was made. The
  command refuses `--release` beside `--record`, so a release run needs a
  whole run of its own after a recorded one.
- CI: `bash .ci/run` passed all five steps at 2add1ae. At eecdba5, with
  the new bench, `ci-function`, `ci-place`, `ci-floorplan` and `ci-equiv`
  passed, and `ci-early` was stopped by hand so as not to slow run 26's
  top; its inputs (RTL, constraints and flow) are those of 2add1ae. It was
  not run at the landing commit, whose later changes are to documents,
  records and `trials/`.

What the hand-off should know:

- In run 26 the worst setup path at SS at the port runs from the walker's
  scan count (`u_store.scanned`) into the request block's missing flags
  (`u_request.missing`, +51.1 ps), and at the central partition from the
  input pin `tx3_msg[62]` into the message router's arrival register
  (+19.0 ps), a path whose input budget sets its slack, and next within the
  allocator's promised-credit count (+21.8 ps). Flat timing gives
  +14.9 ps at SS.
- The port is 58 um2 and the central partition 68 um2 under 52% at the
  floorplan with their 24 spare clusters each (run 25). Both
  outlines are the ones sized at RTL freeze, and their die area limits leave
  no room for a larger step.
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters, the count of a trial build; run 25
  placed 29, and the count follows the top's placement.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists: a change of either netlist needs that padding
  checked again in the tap report.
- DRC judges samples of windows that the sign-off command draws: 320 of
  1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the
  central partition in each draw. Run 26 judged its first draw at every
  level and a second draw (`--seed 2`) at both partitions; the top's second
  draw gave no verdict. The other windows were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (207,075 placed cells over all levels in run 25, against
  about 116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- The receive allotment is 112 credits per VC. An upstream that counts on
  128 credits per VC, as release 1.3's interface note gave, takes only the
  credits that the port returns, so it keeps to the new allotment, but its
  buffers see 64 fewer slots of the port.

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

Release 1.8 is the design of commit 425ca96, with its run records in the
commit that carries this README: run 26 signs off qm_port, qm_central and
qm_tile at 425ca96, and `runs/signoff.csv` holds run 26's figures. Its RTL
is that of 0d9d312, and it differs from release 1.7 (commit 4d2605d, run
25, signed off at every level) in its bench alone. It was recorded
(`SIGNOFF_FLAGS=--record`), not run under the sign-off command's
`--release` bars. No ECO or metal-change patch is kept: every level is built
from its RTL by `make`, and the hand-off views below are those that `make
views` builds at the commit checked out. `trials/` holds a design change
that was measured and not taken (see its README).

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
