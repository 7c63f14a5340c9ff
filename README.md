# Doeskin-QM

Doeskin-QM is the congestion-isolating ingress queue manager of one four-port
tile of a 64-port, 200 Gb/s fabric switch, in the ASAP7 kit at 977 MHz. Flits
arrive on four receive links, wait in per-VC standard queues or in isolation
queues held in SRAM, cross a 4x4 crossbar and leave on four tile outputs. Flows
toward a congestion root are moved into isolation queues so that they cannot
block other flows. The tile is built as four port partitions (`qm_port`), one
central partition (`qm_central`) and a top (`qm_tile`), with 24 SRAM macros.

![Tile layout of run 20, drawn by make readme-picture](doc/images/qm_tile.png)

The picture is run 20's top, drawn with `make readme-picture`, with the
supply mesh, fill and signal routing left out: the four port partitions with
their SRAM rows along the outer edges, the central partition between them,
the channels, and the stations' cells above the central partition. One port
partition with its 24 spare clusters (red) is drawn by `make spares-picture`:

![Port partition of run 20 with its spare clusters](doc/images/qm_port_spares.png)

**Status: release 1.4 is signed off at every level, also under the release
bars.** Run 20, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 1875f37, gave qm_port,
qm_central and qm_tile SIGNOFF PASS, and every project check passed on the
same build. The release mends the eight defects at the tile's pins that
release 1.3 had (see "Closed and open"), each with a test in the bench list.
The drain of a nearly full port is met by crediting 112 slots per VC on
each receive link in place of 128, so that 64 of the port's 512 slots stay
free for the choice of bank (Interface, "Receive link"; the specification,
"Memory"). Probes beyond the bench's own cases show where the design still
falls short, and "Closed and open" lists them. Figures come from run 20
(`runs/19-bank-headroom.rst`) unless a row names another run; the run's
figures are in `runs/signoff.csv`.

## Targets against results

| Target (the specification's) | Result | Source |
|---|---|---|
| 977 MHz at SS, 0.63 V, 100 C, with 5% OCV, setup | met: port +45.7 ps, central +27.2 ps, top +51.7 ps (the partitions by their views) | sign-off `slack` |
| hold at FF (and SS, TT) | met: port +12.9 ps, central +11.4 ps, top +6.4 ps | sign-off `slack` |
| flat timing across both levels | func and shift: setup +18.3 ps (SS), hold +8.4 ps (FF) and +33.9 ps (SS); the message inputs +13.1 ps (FF) and +33.9 ps (SS); between partitions +344.1 ps setup (SS), +94.7 ps hold (FF) | flat timing of `make views` |
| receive inputs 400 ps, link outputs 450 ps, tile outputs 560 ps, register port 40% | held by the top's constraints, every pin by its direction | sign-off `sdc`, `build/views/budgets.txt`, `doc/budgets.rst` |
| utilization 52% per partition, at the floorplan, spare cells counted | met: port 51.92%, central 51.99%, in the outlines sized at RTL freeze; routed 57.3% and 64.3% | `scripts/check_floorplan.py` and sign-off `placement` |
| die area (the specification's limits) | port 20,827 um2 (20,850), central 10,735.5 um2 (10,750), tile 157,959 um2 (159,500) | sign-off `goals` |
| plain channels at most 12 um | 11.8 um | `doc/floorplan.rst` |
| SLVT at most 25% of cells per level | port 13.3%, central 3.4%, top 1.6% | `scripts/check_targets.py` |
| core clock insertion 595 ps from the corner pin | 471.5 ps (SS) | tap report |
| skew 100 ps across both levels | 30.8 ps (SS), 24.5 ps (FF) | tap report |
| tap-to-tap spread 25 ps | 12.3 ps (SS), 10.5 ps (FF) | tap report |
| hold buffers within 10% of cell area | port 1.5%, central 3.0%, top 0.6% | `scripts/check_targets.py` |
| static IR drop: 0.5% per partition, 2.0% at the top | port 0.34% (51.7 mW), central 0.30% (18.0 mW), top 1.63% with the partitions' power (230.9 mW in all) | sign-off `ir`, activity of the workload run |
| line rate under permutation traffic (99.9%) | 100.00% at eight seeds | bench `FIGURE line_rate_pct` |
| cold flows beside a 4:1 victim (95%), in steady state | 100.00% on other outputs at each of eight seeds, 99.73% lowest on the victim's output; 100.00% beside a hot spot whose cold flows share outputs with it | bench `victim_rate_pct`, `victim_same_output_rate_pct`, `hot_spot_cold_worst_pct` |
| an output under contention sends in at least 99.9% of the cycles in which it holds credits for waiting packets (Interface, "Latency and throughput") | 100.00% with all four ports toward one output (lowest of lengths 1, 2, 5, 16 and mixed), and 100.00% where the holder also serves another output; **missed** with one-flit packets from all four ports in `single_handover` (92.90% in run 20's bench, printed and not judged, see "Closed and open") | bench `output_contention_rate_pct`, `contention_holder_busy_pct` |
| drain after a credit pause (99.9%) | 100.00% at 1, 2, 5 and 16 flits, and 100.00% at the output and the link with the port kept within 42 slots of its allotment | bench `stall_backlog_rate_pct`, `full_port_drain_rate_pct`, `full_port_drain_link_pct` |
| a backlog split into an isolation queue (99.9%, design review DR-22) | 100.00% | bench `stall_isolated_rate_pct` |
| a backlog in one bank (99.9%, DR-23) | 100.00% with the backlog wholly in one bank; **missed** when its later part lies in the bank that takes every write (92.75% to 57.73% in a probe, see "Closed and open") | bench `stall_one_bank_rate_pct` |
| receive pin to tile output without contention, at most 13 cycles | 11 cycles | bench `latency_cycles` |
| cells, about 116,000 placed | synthesized 30,448 per port, 36,975 central, 5,093 top; placed 36,853 per port, 46,495 central and 10,169 at the top | sign-off `size`, `placement` |
| coverage, 90% of lines and branches | met: port 99.57% of lines and 98.67% of branches, central 99.32% and 98.98%, tile 99.53% and 98.87% | sign-off `coverage` |
| mutants, 85% of 30 over all modules and 70% of 20 in control logic | met: port 26 of 30 (86.7%) and 18 of 20, central 29 of 30 and 16 of 20, tile 27 of 30 and 17 of 20 | sign-off `mutants` |

The goals of release 1.3 still hold:

| Goal of release 1.3 | Result, run 20 |
|---|---|
| spare clusters at every level, about 1% of the cell area (at least 0.5%), no row farther than about 25 um from one (at the top, no cell of its own logic) | port 24 clusters, 39.2 um2 (0.71% of its standard cells), farthest row 22.4 um; central 35, 57.2 um2 (0.83%), 13.7 um; top 19, 31.0 um2 (2.44% of its standard cells), farthest logic cell 15.1 um |
| `IDENTITY`'s low byte a revision that metal alone can set | eight `TIELOx1` cells drive it, each with a `TIEHIx1` beside it; 0x00, so `IDENTITY` reads 0x51430100 |
| the top's hold buffers at or under 6% of its cell area | 0.6% |
| the receive link inputs back to -20 ps | -20 ps |
| flat hold at least +5 ps at every corner, func and shift | +8.4 ps (FF), +33.9 ps (SS) |
| flat setup at SS at least +10 ps | +18.3 ps |

## Closed and open

Closed at the pins since release 1.3, each with a test that failed on
release 1.3's RTL and passes now (`runs/18-pin-defects.rst`,
`runs/19-bank-headroom.rst`):

- an output whose holder also serves another output no longer idles while
  other ports hold packets for it (`contention_holder`, every flow at
  100.00%);
- cold flows beside a 4:1 hot spot that shares their outputs keep their rate
  (`hot_spot_cold`, 100.00% lowest, 49.33% before);
- a downstream reset ends the isolation records of that downstream and their
  Xoff (`downstream_reset_records`);
- a register read that meets a core reset returns the right word
  (`reg_read_core_reset`, 480 reads);
- an isolation message for a new number of a held key moves the record
  (`iso_renumber`);
- a release no longer withdraws an Xon whose Xoff has left
  (`xoff_xon_release`);
- a second head longer than the credits is dropped (`long_head_repeat`);
- a nearly full port drains at one flit per cycle after a stall
  (`full_port_drain`, 100.00% at the output and the link, 90.05% on release
  1.3), with 112 credits per VC.

A race in the port's walkers (a descriptor pushed twice when a walker left
its queue in the cycle of a scan) is mended too. It was seen only under a
perturbed grant timing in a scratch copy of the RTL, and no test at the pins
reaches it yet. Tests written to catch surviving mutants of the central
partition (`output_shares`, `single_handover`, `sparse_holder` in four
rounds, `lapsed_turn`, `ended_turn` and `credit_steps`) each fail on a copy
of the RTL with their mutant's change.

Run 20 was `make signoff SIGNOFF_FLAGS=--record` in a clean clone at
1875f37 with an empty build folder, from 07:03:45 to 08:37:38 UTC on
2026-12-23 (1 h 34 min, on a machine shared with other runs). Verdicts:
qm_port SIGNOFF PASS (28 passed), qm_central SIGNOFF PASS (27 passed),
qm_tile SIGNOFF PASS (29 passed). The project's own checks passed on the
same build: the four-state reset check, the scan shift through both
partitions' chains, the targets check (17 of 17), the n-well check, the
floorplan check at 52% with the spare cells, the spare check of every level
and the metal revision check. `make central-equiv` proved the routed
central partition of this layout equal to the RTL at its pins (run 19's
build, whose DEFs equal run 20's).

Open:

- **An output under contention with one-flit packets** from all four ports
  (1.2 flits per cycle toward output 2, beside longer packets toward the
  other outputs) sends in 92.90% of the cycles in which a packet waits for
  it (the simulator's bench at 1875f37), against the 99.9% of Interface,
  "Latency and throughput". `single_handover` prints this figure and judges
  only the packets' order and wholeness. Under heavier loads than the
  bench's (0.98 flits per cycle toward one output, a scratch copy of the
  bench at run 18's RTL) an output idled in 1.5% to 8% of such cycles, when
  the other outputs took the ports that it needed in the cycle before. A
  mend needs a lookahead in the allocator, and the central partition has
  about 1 um2 left at 52%.
- **A backlog partly in the bank that takes every write** (Interface,
  "Latency and throughput", and DR-23): with the probe
  `+test=stall_one_bank +one_bank_flits=64`, the output drains at 92.75%,
  and at 57.73% with 112 two-flit packets. The link macro of the write bank
  has no free cycle for the walker, so the descriptors of the packets in
  that bank come one request loop late (the verification notes, "Open
  miss: a backlog partly in the write bank"). The test's default backlog,
  which lies wholly in one bank, passes. No run of the bench list holds
  the failing case.
- **The bank balance over long windows**: in 20,000-cycle probes of
  `full_port_drain` at every length (`+drain_all_lengths
  +drain_window=20000`, seeds 11 to 22) the output fell below 99.9% in 2 of
  192 rounds (99.74% and 99.78%, 3-flit packets), after the banks' free
  slots drifted 82 apart (the verification notes, "Bank headroom"). The
  bench's 2,000-cycle windows do not reach it.
- Cold flows whose egress port is drawn per packet beside a hot spot kept
  53.7% and 77.9% in a scratch run at run 18's RTL, because the ports' own
  detection isolates them and their VC0 credits run out. No test of the
  bench holds the case, and it was not measured again with 112 credits.
- Mutant survivors: the central partition's one over all modules, bit 26
  of a counter's read data, is reasoned in the verification notes (2^26
  events, beyond any run of the bench). Its four in control logic, and the
  port's and the top's survivors of run 20, are not reasoned yet.
- DRC judges sampled windows only. A second draw of the top's windows
  (`--seed 2`, on run 19's build, whose DEFs equal run 20's) passed; the
  partitions had one draw each.
- CI (`bash .ci/run`) passed all five steps in a fresh clone at 1875f37
  with an empty HOME, in 23 minutes. Under the sign-off command's
  `--release` bars, in a run of its own at 7dc990f on run 20's build
  (`make signoff-levels SIGNOFF_FLAGS=--release`, 08:48 to 10:06 UTC),
  qm_port, qm_central and qm_tile gave SIGNOFF PASS (29, 28 and 30 passed,
  the recorded figures matching run 20's).

What the hand-off should know:

- The worst setup paths at SS are partition inputs: at the port from
  `rx_msg_ready` into the isolation table's pending Xon flags (+45.7 ps), at
  the central partition from `xq3_flit_data[99]` into its crossbar's input
  register (+27.2 ps). Both are judged against the partitions' budgets, and flat
  timing across both levels keeps +18.3 ps, inside the allocator
  (`u_allocator.promised[11]` to `promised[18]`).
- The central partition is about 1 um2 under 52% at the floorplan with its
  spares, and the port about 17 um2, so any growth of the central netlist
  breaks the target. Its outline is fixed at the one sized at RTL freeze,
  since its die area limit leaves no room for a wider one.
- The top's spares are about 3% of its standard-cell area, above the 1% of
  the partitions, because its own logic is small and spread along 390 um of
  channel, and the 25 um reach sets the count there. The spare check holds
  the top to at least 17 clusters, the count of a trial build; run 20
  placed 19, and the count follows the top's placement.
- The local trees are balanced on global routes, and the central
  partition's root padding is set for the port trees of the present
  netlists (254.7 ps at SS): a change of either netlist needs that padding
  checked again in the tap report.
- DRC judges samples of windows that the sign-off command draws: 320 of
  1,600 windows at the top, 45 of 224 at the port and 36 of 117 at the
  central partition in each draw, one draw at each level of run 20's
  layout. A second draw at the top (`--seed 2`) also passed. The other windows were not checked.
- The SRAM timing and power rest on the kit's typical-only macro views, so
  figures on macro paths are estimates, and the SRAM macros are empty cells
  in the GDS.
- The locked cell ceilings (42,000, 40,000 and 24,000 cells) stand as the
  plan keeps them; the design holds about twice the requirements' cell
  estimates (204,100 placed cells over all levels, against about
  116,000), with `ISO_QUEUES` at 8, its smallest allowed value.
- Four mutants survive at the port, one at the central partition and
  three at the top in the draws over all modules. The verification notes
  reason the central partition's survivors; the port's and the top's
  survivors of run 20 are not yet reasoned there one by one.
- The receive allotment is 112 credits per VC. An upstream that counts on
  128 credits per VC, as release 1.3's interface note gave, takes only the
  credits that the port returns, so it keeps to the new allotment, but its
  buffers see 64 fewer slots of the port.

The sign-off's own notes name what it did not check or only estimated.
The verification notes ("What the sign-off's notes leave out") go through
every note of run 16's three reports; run 20's notes were not gone through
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

## Release 1.4

Release 1.4 is commit f85a751, the first that carries run 20's figures in
`runs/signoff.csv`; the commits after it change documents only. Its RTL, bench, constraints and layout scripts are those
of 1875f37, which run 20 built and judged: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder
(07:03:45 to 08:37:38 UTC on 2026-12-23), qm_port, qm_central and qm_tile SIGNOFF PASS. It mends the
eight defects at the pins of release 1.3, credits 112 slots per VC on each
receive link, and carries the tests and probe options named above.
`runs/19-bank-headroom.rst` records the allotment's measurements, the probes
and runs 19 and 20. Under `--release` (a run of its own at 7dc990f on run 20's build) every
level gave SIGNOFF PASS. The hand-off views below are those that
`make views` builds at this commit, run 20's, with the spare lists among
them.

Release 1.3 (commit bd74bbc, run 17) is the previous release and stays
buildable from its commit, as do release 1.2 (commit 0699def, run 16) and
release 1.1 (commit 9e54f76, run 14). Release 1.0 (commit 44c2be0, run 10)
was not signed off.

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
