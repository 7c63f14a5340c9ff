Runs
====

One row per run that decided something. Figures are from the run named, on
the RTL of the commit given; setup and hold are sign-off's at the slow and
fast corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS setup (ps)
     - TNS setup (ps)
     - WNS hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - ``qm_port``
     - 030a3b5
     - global route, failed
     - --
     - --
     - --
     - 13,344
     - --
     - --
   * - 02
     - ``qm_central``
     - 91fb9fa
     - global route
     - --
     - --
     - --
     - 1,132
     - --
     - --
   * - 03
     - ``qm_port``
     - cb427e4
     - final
     - +59.8
     - 0
     - +6.8
     - 207
     - 0
     - 4,606
   * - 03
     - ``qm_central``
     - cb427e4
     - final
     - +27.7
     - 0
     - +7.0
     - 7
     - 0
     - 6,115
   * - 04
     - ``qm_tile``
     - cb427e4
     - detailed route, failed
     - +108 (global route)
     - --
     - +2.3
     - 0
     - 3,161
     - --
   * - 05
     - ``qm_tile``
     - cb427e4
     - ECO
     - +148.7
     - 0
     - +2.9
     - 0
     - 0
     - --

   * - 06
     - ``qm_port``
     - 5047970
     - sign-off
     - +38.3
     - 0
     - +13.2
     - 37
     - 0
     - 4,911
   * - 06
     - ``qm_central``
     - 5047970
     - sign-off
     - +26.4
     - 0
     - +9.5
     - 4
     - 0
     - 6,156
   * - 06
     - ``qm_tile``
     - 5047970
     - sign-off
     - +142.8
     - 0
     - +2.3
     - 4
     - 0
     - 1,334
   * - 07
     - ``qm_port``
     - 773a3ac
     - sign-off
     - +29.4
     - 0
     - +7.4
     - 45
     - 0
     - 5,055
   * - 07
     - ``qm_central``
     - 773a3ac
     - sign-off
     - +23.5
     - 0
     - +6.9
     - 43
     - 0
     - 6,741
   * - 07
     - ``qm_tile``
     - 773a3ac
     - sign-off
     - +45.0
     - 0
     - +2.3
     - 0
     - 0
     - 1,250
   * - 10
     - ``qm_port``
     - 44c2be0
     - sign-off
     - +40.1
     - 0
     - +12.9
     - 48
     - 0
     - 5,661
   * - 10
     - ``qm_central``
     - 44c2be0
     - sign-off
     - +24.7
     - 0
     - +8.0
     - 36
     - 0
     - 6,794
   * - 10
     - ``qm_tile``
     - 44c2be0
     - sign-off, ``ir`` failed
     - +75.9
     - 0
     - +3.1
     - 4
     - 0
     - 1,311
   * - 12
     - ``qm_port``
     - 526eea2
     - sign-off without function checks
     - +51.0
     - 0
     - +9.5
     - --
     - 0
     - 5,665
   * - 12
     - ``qm_central``
     - 526eea2
     - sign-off without function checks
     - +24.7
     - 0
     - +8.0
     - --
     - 0
     - 6,794
   * - 12
     - ``qm_tile``
     - 526eea2
     - sign-off without function checks and DRC
     - +38.8
     - 0
     - +3.9
     - --
     - --
     - 1,232
   * - 13
     - ``qm_port``
     - 526eea2
     - release sign-off, FAIL (mutants 25 of 30, record)
     - +51.0
     - 0
     - +9.5
     - --
     - 0
     - 5,665
   * - 13
     - ``qm_central``
     - 526eea2
     - release sign-off, FAIL (record)
     - +24.7
     - 0
     - +8.0
     - --
     - 0
     - 6,794
   * - 13
     - ``qm_tile``
     - 526eea2
     - release sign-off, stopped by a shutdown of the machine
     - --
     - --
     - --
     - --
     - --
     - --
   * - 14
     - ``qm_port``
     - 526eea2
     - release sign-off at 9e54f76, SIGNOFF PASS
     - +51.0
     - 0
     - +9.5
     - --
     - 0
     - 5,665
   * - 14
     - ``qm_central``
     - 526eea2
     - release sign-off at 9e54f76, SIGNOFF PASS
     - +24.7
     - 0
     - +8.0
     - --
     - 0
     - 6,794
   * - 14
     - ``qm_tile``
     - 526eea2
     - release sign-off at 9e54f76, SIGNOFF PASS
     - +38.8
     - 0
     - +3.9
     - --
     - 0
     - 1,232
   * - 15
     - ``qm_port``
     - 526eea2
     - trial build H, sign-off's timing and layout groups
     - +43.6
     - 0
     - +13.1
     - --
     - --
     - 5,484
   * - 15
     - ``qm_tile``
     - 526eea2
     - trial build H, sign-off's timing group
     - +46.6
     - 0
     - +2.9
     - --
     - --
     - 1,322
   * - 16
     - ``qm_port``
     - 526eea2
     - release sign-off at 0699def (recording), SIGNOFF PASS
     - +43.6
     - 0
     - +13.1
     - --
     - 0
     - 5,484
   * - 16
     - ``qm_central``
     - 526eea2
     - release sign-off at 0699def (recording), SIGNOFF PASS
     - +24.7
     - 0
     - +8.0
     - --
     - 0
     - 6,794
   * - 16
     - ``qm_tile``
     - 526eea2
     - release sign-off at 0699def (recording), SIGNOFF PASS
     - +46.6
     - 0
     - +2.9
     - --
     - 0
     - 1,322
   * - 17
     - ``qm_port``
     - 1875416
     - release 1.3 sign-off at 8ffa29d (recording), SIGNOFF PASS
     - +40.3
     - 0
     - +10.7
     - --
     - 0
     - 5,489
   * - 17
     - ``qm_central``
     - 1875416
     - release 1.3 sign-off at 8ffa29d (recording), SIGNOFF PASS
     - +20.6
     - 0
     - +10.1
     - --
     - 0
     - 6,822
   * - 17
     - ``qm_tile``
     - 1875416
     - release 1.3 sign-off at 8ffa29d (recording), SIGNOFF PASS
     - +84.2
     - 0
     - +8.5
     - --
     - 0
     - 1,293
   * - 18
     - ``qm_port``
     - 30537dc
     - sign-off of the mended RTL (recording), SIGNOFF FAIL: bench miss
     - +41.4
     - 0
     - +8.6
     - --
     - 0
     - 5,495
   * - 18
     - ``qm_central``
     - 30537dc
     - sign-off of the mended RTL (recording), SIGNOFF FAIL: bench miss
     - +27.2
     - 0
     - +11.4
     - --
     - 0
     - 6,854
   * - 18
     - ``qm_tile``
     - 30537dc
     - first sign-off, SIGNOFF FAIL: bench miss, one slew over its limit
     - +62.3
     - 0
     - +7.1
     - --
     - 0
     - 1,282
   * - 18
     - ``qm_tile``
     - d8360ce
     - sign-off after the ECO's slew fix (recording), SIGNOFF FAIL: bench miss
     - +59.1
     - 0
     - +7.1
     - --
     - 0
     - 1,284
   * - 19
     - ``qm_port``
     - 5190ca4
     - sign-off with 112 credits per VC (figures not committed), SIGNOFF PASS
     - +45.7
     - 0
     - +12.9
     - --
     - 0
     - 5,504
   * - 19
     - ``qm_central``
     - 5190ca4
     - sign-off with 112 credits per VC (figures not committed), SIGNOFF FAIL: mutants 25 of 30
     - +27.2
     - 0
     - +11.4
     - --
     - 0
     - 6,854
   * - 19
     - ``qm_tile``
     - 5190ca4
     - sign-off with 112 credits per VC (figures not committed), SIGNOFF FAIL: levels, on the central partition
     - +51.7
     - 0
     - +6.4
     - --
     - 0
     - 1,273
   * - 20
     - ``qm_port``
     - 1875f37
     - release 1.4 (recording), SIGNOFF PASS
     - +45.7
     - 0
     - +12.9
     - --
     - 0
     - 5,504
   * - 20
     - ``qm_central``
     - 1875f37
     - release 1.4 (recording), SIGNOFF PASS
     - +27.2
     - 0
     - +11.4
     - --
     - 0
     - 6,854
   * - 20
     - ``qm_tile``
     - 1875f37
     - release 1.4 (recording), SIGNOFF PASS
     - +51.7
     - 0
     - +6.4
     - --
     - 0
     - 1,273
   * - 21
     - ``qm_port``
     - bff718c
     - reserved way and detection turn (recording), SIGNOFF PASS
     - +41.5
     - 0
     - +11.0
     - --
     - 0
     - 5,507
   * - 21
     - ``qm_central``
     - bff718c
     - reserved way and detection turn (recording), SIGNOFF PASS
     - +27.2
     - 0
     - +11.4
     - --
     - 0
     - 6,854
   * - 21
     - ``qm_tile``
     - bff718c
     - reserved way and detection turn (recording), SIGNOFF PASS
     - +62.6
     - 0
     - +5.4
     - --
     - 0
     - 1,288
   * - 22
     - ``qm_port``
     - 74e293b
     - second chance, deferred link writes, release timer (recording), SIGNOFF FAIL (bench, coverage, mutants, gatesim)
     - +52.6
     - 0
     - +7.1
     - --
     - 0
     - 5,561
   * - 22
     - ``qm_central``
     - 74e293b
     - second chance, deferred link writes, release timer (recording), SIGNOFF FAIL (bench, coverage, mutants, gatesim)
     - +32.3
     - 0
     - +9.5
     - --
     - 0
     - 6,831
   * - 22
     - ``qm_tile``
     - 74e293b
     - second chance, deferred link writes, release timer (recording), SIGNOFF FAIL (bench, coverage, mutants, gatesim, levels, goals)
     - +87.9
     - 0
     - +8.9
     - --
     - 0
     - 1,277
   * - 23
     - ``qm_port``
     - cd1e254
     - whole flags, walker lead, early Xoff, narrower counts (recording, stopped after this level), SIGNOFF FAIL (mutants)
     - +63.3
     - 0
     - +12.7
     - --
     - 0
     - 5,434
   * - 23
     - ``qm_central``
     - cd1e254
     - as above, stopped in its mutant draw; constraint audits ERROR (out of time under load)
     - +20.3
     - 0
     - +12.2
     - --
     - --
     - --
   * - 24
     - ``qm_port``
     - 0d9d312
     - as run 23 with 974a533 and three tests SIGNOFF FAIL (coverage: a null handle of the testbench in the coverage build)
     - +51.1
     - 0
     - +9.5
     - --
     - 0
     - 5,474
   * - 24
     - ``qm_central``
     - 0d9d312
     - as above, SIGNOFF PASS
     - +19.0
     - 0
     - +9.0
     - --
     - 0
     - 6,854
   * - 25
     - ``qm_port``
     - 0d9d312
     - as run 24 with the coverage fix of the testbench (4d2605d), SIGNOFF PASS
     - +51.1
     - 0
     - +9.5
     - --
     - 0
     - 5,474
   * - 25
     - ``qm_central``
     - 0d9d312
     - as above, SIGNOFF PASS
     - +19.0
     - 0
     - +9.0
     - --
     - 0
     - 6,854
   * - 25
     - ``qm_tile``
     - 0d9d312
     - as above, SIGNOFF PASS; flat setup +14.9 ps (SS), flat hold +10.3 ps (FF)
     - +69.2
     - 0
     - +7.7
     - --
     - 0
     - 1,285
   * - 26
     - ``qm_port``
     - 0d9d312
     - the bench of 425ca96 with the survivors' tests, SIGNOFF PASS; second DRC draw passed
     - +51.1
     - 0
     - +9.5
     - --
     - 0
     - 5,474
   * - 26
     - ``qm_central``
     - 0d9d312
     - as above, SIGNOFF PASS, mutants 28 of 30; second DRC draw passed
     - +19.0
     - 0
     - +9.0
     - --
     - 0
     - 6,854
   * - 26
     - ``qm_tile``
     - 0d9d312
     - as above, SIGNOFF PASS; flat setup +14.9 ps (SS), flat hold +10.3 ps (FF)
     - +69.2
     - 0
     - +7.7
     - --
     - 0
     - 1,285
   * - 27
     - ``qm_port``
     - 47d7222
     - output claims, walker scout, bank reserve; SIGNOFF PASS, mutants 26 of 30
     - +53.9
     - 0
     - +12.4
     - --
     - 0
     - 5,443
   * - 27
     - ``qm_central``
     - 47d7222
     - as above, SIGNOFF PASS, mutants 28 of 30
     - +25.1
     - 0
     - +8.1
     - --
     - 0
     - 6,868
   * - 27
     - ``qm_tile``
     - 47d7222
     - as above, FAIL in ``gatesim`` (a port check before reset), stopped; flat setup +14.8 ps (SS), flat hold +7.7 ps (FF)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 27
     - ``qm_tile``
     - c724cdc
     - the top's sign-off again on run 27's layout, every check passed but ``levels`` (partitions judged at 47d7222), SIGNOFF FAIL
     - +80.4
     - 0
     - +8.1
     - --
     - 0
     - 1,294
   * - 28
     - ``qm_port``
     - 3bf33cc
     - whole run from a clean clone, SIGNOFF FAIL in ``mutants`` alone (25 of 30)
     - +61.7
     - 0
     - +14.0
     - --
     - 0
     - 5,452
   * - 28
     - ``qm_central``
     - 3bf33cc
     - whole run, SIGNOFF PASS; flat setup +15.0 ps (SS), flat hold +9.9 ps (FF)
     - +23.2
     - 0
     - +10.1
     - --
     - 0
     - 6,961
   * - 28
     - ``qm_tile``
     - 3bf33cc
     - whole run stopped after 13 minutes; quick groups alone: ``slack`` and ``clocks`` pass, ``levels`` fails on the port's verdict
     - +74.5
     - 0
     - +6.9
     - --
     - --
     - --
   * - 29
     - ``qm_port``
     - 2f1811a
     - whole run from a clean clone, SIGNOFF PASS (mutants 26 of 30)
     - +57.1
     - 0
     - +12.0
     - --
     - 0
     - 5,459
   * - 29
     - ``qm_central``
     - 2f1811a
     - whole run, SIGNOFF PASS; flat setup +15.0 ps (SS), flat hold +8.1 ps (FF)
     - +23.2
     - 0
     - +10.1
     - --
     - 0
     - 6,961
   * - 29
     - ``qm_tile``
     - 2f1811a
     - whole run, SIGNOFF PASS, every level judged at one commit
     - +75.5
     - 0
     - +5.3
     - --
     - 0
     - 1,306

Records: ``01-port-macro-pairs.rst``, ``02-central-aspect.rst``,
``03-partitions.rst``, ``04-top-obstructions.rst``, ``05-top-eco.rst``,
``06-final-hierarchy.rst``, ``07-link-state.rst``, ``08-wells.rst``,
``09-throughput.rst``, ``10-release.rst``, ``11-marker-rule.rst``,
``12-dense-grid.rst``, ``13-release.rst``, ``14-release.rst``,
``15-area-recovery.rst``, ``16-release.rst``, ``17-base-layers.rst``,
``18-pin-defects.rst``, ``19-bank-headroom.rst`` (runs 19 and 20),
``21-reserved-way.rst``, ``22-second-chance.rst``, ``23-whole-flags.rst`` (runs 23 to 25), ``26-survivor-tests.rst``, ``27-claims-and-walkers.rst``, ``28-reach-claims.rst``, ``29-short-runs.rst``. Runs 08, 09 and 11 reached no
sign-off of their own, so they have no row; of run 15's trial builds only the
last went through sign-off's groups. Layout
pictures of the partitions are in ``images/``, and the tile's is
``doc/images/qm_tile.png``.
