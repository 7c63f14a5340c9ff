# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 18, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 18's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 18 with its spare clusters](doc/images/qm_port_spares.png)

**Status: the current design (commit d8360ce, run 18) is not signed off.**
It mends seven of eight defects at the tile's pins that release 1.3 had (see
"Closed and open"), and the testbench holds a test for each of the eight.
The eighth, the drain of a nearly full port after a stall, misses its 99.9%
(`full_port_drain` 91.90%), because the memory plan's two single-port banks
cannot keep their balance when the port stays nearly full with packets of an
odd length. Its run stays in the bench list, so at every level the sign-off
command's `bench` and `gatesim` checks fail on that run, `coverage` and
`mutants` cannot start, and the top's `levels` check fails with its
partitions. Every other check of the sign-off command passes at all three
levels, and every project check passes. Release 1.3 (commit bd74bbc, run 17)
stays the last release that was signed off. Figures come from run 18
(`runs/18-pin-defects.rst`) unless a row names another run; the run's figures
are in `runs/signoff.csv`.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +41.4 ps, central +27.2 ps, top +59.1 ps (the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +8.6 ps, central +11.4 ps, top +7.1 ps | sign-off `slack` |
| flat timing across both levels | func and shift: setup +18.3 ps (SS), hold +11.2 ps (FF) and +35.4 ps (SS); the message inputs +11.9 ps (FF) and +35.4 ps (SS); between partitions +355.4 ps setup (SS), +97.1 ps hold (FF) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.88%, central 51.99%, in the outlines sized at RTL freeze; routed 57.3% and 64.3% | `scripts/check_floorplan.py` and sign-off `placement` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 12.0%, central 3.4%, top 1.7% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 465.7 ps (SS) | tap report |
| skew 100 ps across both levels | 28.7 ps (SS), 25.3 ps (FF) | tap report |
| tap-to-tap spread 25 ps | 12.2 ps (SS), 10.5 ps (FF) | tap report |
| hold buffers within 10% of cell area | port 1.7%, central 3.0%, top 0.8% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.39% (51.4 mW), central 0.30% (18.0 mW), top 1.62% with the partitions' power (229.9 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs at each of eight seeds, 99.82% lowest on the victim's output; 99.90% lowest beside a hot spot whose cold flows share outputs with it | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct` |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% with all four ports toward one output (lowest of lengths 1, 2, 5, 16 and mixed), and 100.00% where the holder also serves another output | bench `output_contention_rate_pct`, `contention_holder_busy_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits; **missed** with the port kept nearly full: 91.90% at 1 flit and 97.10% at 5 (100.00% at 2) | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,406 per port, 36,975 central, 5,092 top; placed 37,025 per port, 46,495 central and 10,119 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | not judged by the sign-off, whose coverage needs every run to pass; with `full_port_drain` left out of a scratch copy of the list, the check passed at every level (port 99.72% / 98.89%, central 99.32% / 98.98%; the tile's figures were not kept) | sign-off `coverage`, outside run 18 |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | not judged, as above; with `full_port_drain` left out: port 26 of 30 and 20 of 20; central 25 of 30 (83.3%, under the bar) and 16 of 20 at 30537dc, and, with the three tests added after run 18 (c9707fe), central 26 of 30 (86.7%) and 16 of 20, the tile 27 of 30 and 17 of 20 | sign-off `mutants`, outside run 18 |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 18 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.71% of its standard cells), farthest row 22.6 um; central 35, 57.2 um2 (0.83%), 13.7 um; top 23, 37.6 um2 (2.93% of its standard cells), farthest logic cell 21.2 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 0.8% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +11.2 ps (FF), +35.4 ps (SS) |
| flat setup at SS at least +10 ps | +18.3 ps |

## Closed and open

Closed at the pins since release 1.3, each with a test that failed on
release 1.3's RTL and passes now (`runs/18-pin-defects.rst`):

- an output whose holder also serves another output no longer idles while
  other ports hold packets for it (`contention_holder`, 100.00%);
- cold flows beside a 4:1 hot spot that shares their outputs keep their rate
  (`hot_spot_cold`, 99.90% lowest, 49.33% before);
- a downstream reset ends the isolation records of that downstream and their
  Xoff (`downstream_reset_records`);
- a register read that meets a core reset returns the right word
  (`reg_read_core_reset`, 480 reads);
- an isolation message for a new number of a held key moves the record
  (`iso_renumber`);
- a release no longer withdraws an Xon whose Xoff has left
  (`xoff_xon_release`);
- a second head longer than the credits is dropped (`long_head_repeat`).

A race in the port's walkers (a descriptor pushed twice when a walker left
its queue in the cycle of a scan) is mended too. It was seen only under a
perturbed grant timing in a scratch copy of the RTL, and no test at the pins
reaches it yet.

Run 18 was `make signoff SIGNOFF_FLAGS=--record` in a clean clone at 30537dc
(1 h 9 min), and then, after the top's slew fix (d8360ce), the top's ECO,
views, sign-off and the project's checks again in the same clone; the
partitions' inputs did not change. Verdicts: qm_port SIGNOFF FAIL (24 passed),
qm_central SIGNOFF FAIL (23 passed), qm_tile SIGNOFF FAIL (24 passed). At every level the
failed checks are `bench` and `gatesim` on the run that holds
`full_port_drain`, and `coverage` and `mutants`, which do not start while a
run fails; the top's `levels` fails with its partitions. Everything else
passed: setup and hold at SS, TT and FF in func and shift, slew and
capacitance, DRC and LVS, static IR drop, equivalence, crossings, the
floorplan and goals. The project's own checks passed on the same build: the
four-state reset check, the scan shift through both partitions' chains (2 x
3,231 and 2 x 4,062 flops), the targets check (17 of 17), the n-well check,
the floorplan check at 52% with the spare cells, the spare check of every
level and the metal revision check. `make central-equiv` proved run 18's
routed central partition equal to the RTL at its pins (10 s).

Open:

- **The drain of a nearly full port after a stall** (Interface, "Latency and
  throughput"): 91.90% at 1 flit and 97.10% at 5 flits against 99.9%. Each
  bank takes one access a cycle, so with the link and the output both at
  one flit per cycle every write must go to the bank not read, and the bank
  balance drifts with packets of an odd length read out of their arrival
  order. Three mends were measured on scratch copies (bank choice and slot
  reuse, reads ordered by bank balance, fewer credits than slots); only the
  last meets the rate, with 104 or 96 credits per VC in place of 128, and
  it, like a memory of more banks or of two-port macros, changes the
  interface or the memory plan (the verification notes, "Open miss"). The
  test stays in the bench list, and it holds the sign-off open at every
  level.
- Under heavier loads than the bench's, an output can still idle in 1.5% to
  8% of the cycles in which a packet waits for it, when the other outputs
  take the ports that it needs in the cycle before (seen on a scratch copy
  of the bench at 0.98 flits per cycle toward one output). Cold flows whose
  egress port is drawn per packet beside a hot spot kept 53.7% and 77.9% in
  a scratch run, because the ports' own detection isolates them and their
  VC0 credits run out. Neither case is a test of the bench yet.
- **An output under contention with one-flit packets** from all four ports
  (1.2 flits per cycle toward output 2, beside longer packets toward the
  other outputs) sent in 93.25% of the cycles in which a packet waited for
  it, against the 99.9% of Interface, "Latency and throughput". The test
  `single_handover`, added after run 18 to catch a surviving mutant of the
  allocator, prints this figure and judges only the packets' order and
  wholeness; the rate is an open miss of the design.
- Coverage and mutants of the mended RTL are judged by the sign-off only
  once every run passes; the figures above come from a scratch copy of the
  list without `full_port_drain`. At the central partition 25 of 30 mutants
  were caught at 30537dc, under the 85% bar; the tests `output_shares`,
  `single_handover` and `sparse_holder` (c9707fe) were written after run 18
  to catch three of the five survivors. With them the scratch draw at the
  central partition caught 26 of 30 (survivor 8 caught, 20 and 30 still
  alive); they have run in the simulator's bench and that draw, not yet in
  the sign-off's bench check.
- The top's second draw of DRC windows was not rerun on the new layout.
- CI runs the bench, so it fails on `full_port_drain` as the sign-off does.

What the hand-off should know:

- The worst setup paths at SS are partition inputs: at the port from
  `cfg_write` into `u_registers.write_q` (+41.4 ps), at the central
  partition from `xq3_flit_data[99]` into its crossbar's input register
  (+27.2 ps). Both are judged against the partitions' budgets, and flat
  timing across both levels keeps +18.3 ps, inside the allocator
  (`u_allocator.promised[11]` to `promised[18]`).
- The central partition is about 1 um2 under 52% at the floorplan with its
  spares, and the port about 25 um2, so any growth of the central netlist
  breaks the target. Its outline is fixed at the one sized at RTL freeze,
  since its die area limit leaves no room for a wider one.
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters, the count of a trial build; run 18
  placed 23, and the count follows the top's placement.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists (248.5 ps at SS): a change of either netlist needs that padding
  checked again in the tap report.
- DRC judges samples of windows that the sign-off command draws: 320 of
  1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the
  central partition in each draw, one draw at each level of run 18's
  layout. The other windows were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (204,700 placed cells over all levels, against about
  116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- At release 1.3 four mutants survived at each partition and three at the
  top, and `doc/verification.rst` gives each with its reasoning. The
  mutants of the mended RTL were drawn only on a scratch copy of the list
  (see the targets above), and their survivors are not yet reasoned there.

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports; run 18's notes were not gone through
one by one. In short:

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
bd74bbc carries run 17's figures in `runs/signoff.csv`. Release 1.3 was not
judged under `--release`. Its defects at the pins are mended on the main line
since, whose build (run 18) is not signed off and is no release. The hand-off
views below are those that `make views` builds at the current commit, run
18's, with the spare lists among them; release 1.3's come from its own
commit.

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
