Runs
====

One row a run that decided something. Figures at SS unless noted; hold at the
corner named. Area is the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial netlist
     - ``fd15c85``
     - detailed placement, ideal clocks
     - -57.7
     - -105.1
     - 9.3 (SS)
     - not routed
     - not routed
     - 53,374
     - 2026-12-25-trial-netlist.rst
   * - first full pass
     - ``020887a``
     - routed, GDS, complete sign-off
     - +4.7 (extracted)
     - 0
     - -14.5 (FF)
     - 0 (global route)
     - 1 router marker; 53,411 V6 spacing markers in the grid
     - 53,374
     - 2026-12-25-first-full-pass.rst
   * - clock and hold trial (tree only, SRAM lead 40, chains by location)
     - working tree after ``9c0b69e``
     - clock tree and repair
     - +8.5 (placement estimate)
     - 0
     - -19.6 (FF); 5,245 hold buffers
     - not routed
     - not routed
     - 53,374
     - 2026-12-25-closure.rst, sections Clock tree and Hold buffers
   * - closure flow, global route
     - ``48afba7``
     - global route and repair
     - -16.3 (global routes)
     - -320.7
     - +1.1 (FF); 733 hold buffers
     - 0 (16.05%)
     - not routed
     - 53,374
     - 2026-12-25-closure.rst
   * - closure flow, incremental ECO (six threads)
     - ``1c0f4ac``
     - routed, ECO, GDS, complete sign-off
     - +6.4 (extracted)
     - 0
     - +3.1 (SS), +5.0 (FF)
     - 0
     - 0 deck markers; 570 router markers and 50 open nets after the ECO
     - 53,374
     - 2026-12-25-closure.rst, section Routing
   * - closure run
     - ``ddf11b1``, ECO on ``b40e504``
     - routed, ECO, GDS, views, complete sign-off, own checks
     - -52.6 (extracted)
     - -2,801
     - -14.6 (FF); 1,223 hold buffers
     - 0
     - 0 deck violations, 0 router markers
     - 53,374
     - 2026-12-25-closure.rst
   * - ECO trial on the closure run's detailed route (six threads)
     - ``9bd5c66``, second round of ``9de441c``
     - ECO in two rounds; sign-off of slack, electrical, routing,
       parasitics, clocks, lvs, drc, ir and grid
     - +13.0 (extracted)
     - 0
     - +5.5 (SS), +9.1 (FF); 1,293 hold buffers
     - 0
     - 0 deck violations, 0 router markers; 1,410 stuck markers when the
       route was retried in the same session
     - 53,374
     - 2026-12-25-release.rst, section ECO routing
   * - release trial
     - ``9bd5c66``
     - routed, ECO, GDS, views, complete sign-off, own checks
     - +13.0 (extracted)
     - 0
     - +5.5 (SS), +9.1 (FF); 1,293 hold buffers
     - 0
     - 0 deck violations, 0 router markers
     - 53,374
     - 2026-12-25-release.rst, section Release trial
   * - release run
     - ``6b588b7``
     - clean ``make signoff``: routed, ECO, GDS, views, complete sign-off
       (PASS), own checks
     - +13.0 (extracted)
     - 0
     - +5.5 (SS), +9.3 (FF); 1,293 hold buffers
     - 0
     - 0 deck violations, 0 router markers
     - 53,374
     - 2026-12-25-release.rst
   * - north row mirrored (eight threads)
     - ``a5541f5``
     - clock tree; stopped in global routing once the review found the
       mirrored pins off the M4 tracks
     - +20.7 (placement estimate, after repair)
     - 0
     - -67.1 (before hold repair)
     - not finished
     - not routed
     - 53,374
     - 2026-12-25-north-row.rst
   * - north row mirrored, on the tracks (eight threads)
     - ``2a57268``
     - global routing; stopped
     - -656.4 (global routes, before repair)
     - -205,728
     - -375.5 (before repair)
     - 0 after 45 extra iterations (18.66%); 13,125 with none
     - not routed
     - 53,374
     - 2026-12-25-north-row.rst
   * - label channel of 17.28 um (eight threads)
     - working tree after ``c501c9a``
     - global routing; stopped
     - not read
     - not read
     - not read
     - 9,793 with no extra iteration; past 43 iterations
     - not routed
     - 53,374
     - 2026-12-25-north-row.rst
   * - label macros at R0 and MY (seven and eight threads)
     - ``765adfc``, ``86fb403``
     - detailed placement (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 53,374
     - 2026-12-25-north-row.rst
   * - histogram and raw store mirrored, label BUFx16f (seven threads)
     - ``1c82636``
     - clean ``make signoff``: routed, ECO, GDS, views, sign-off (slack,
       clocks and electrical fail)
     - -92.0 (extracted)
     - -8,541
     - +8.5 (SS after the ECO); 2,296 hold buffers
     - 0 after 20 extra iterations (17.87%)
     - 1 router marker after the ECO
     - 53,374
     - 2026-12-25-north-row.rst
   * - label drivers on the row net (seven threads)
     - ``3982c82``
     - global routing; stopped when the attempt was withdrawn
     - -381.9 (global routes, before repair)
     - -87,151
     - -161.7 (before repair)
     - not finished
     - not routed
     - 53,374
     - 2026-12-25-north-row.rst
   * - clock strip, first run (eight threads)
     - ``a7da411``
     - clean ``make signoff``: routed; stopped in the second ECO round
       (DPL-0033, a new trim under a removed one's name)
     - -32.7 (extracted, first ECO round)
     - -254
     - -11.2 (FF, first ECO round)
     - 0 (16.02%)
     - 0 router markers
     - 53,374
     - 2026-12-25-clock-strip.rst
   * - clock strip, second run (eight threads)
     - ``fe9c464``
     - clean ``make signoff``: routed, ECO, GDS, views, sign-off (slack
       fails on port hold; ``check-sram-lead`` and ``check-scan`` fail)
     - +12.4 (extracted)
     - 0
     - -41.1 (SS, 65 port endpoints)
     - 0 (16.02%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-25-clock-strip.rst
   * - clock strip with riser buffers (eight threads)
     - ``9113ba3``, own checks at ``ac30955``
     - clean ``make signoff``: routed, ECO, GDS, views, sign-off (clocks
       fails on 7 register pins; ``check-clock-slew`` fails on the same)
     - +14.3 (extracted)
     - 0
     - +5.5 (FF)
     - 0 (16.04%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-25-clock-strip.rst
   * - leaf split (eight threads)
     - ``a381da5``
     - clean ``make signoff``: routed, ECO, GDS, views, sign-off (clocks
       fails only on its pending row, under which nothing failed); every
       own check passes
     - +10.2 (extracted)
     - 0
     - +9.5 (FF)
     - 0 (15.95%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-26-leaf-split.rst
   * - release run of Release 1.1 (eight threads)
     - ``59d55d7``
     - clean ``make signoff``: SIGNOFF PASS, every own check passes;
       ``--release`` passes on the same build
     - +10.2 (extracted)
     - 0
     - +9.5 (FF)
     - 0 (15.95%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-26-leaf-split.rst
   * - spares and the RTL change, trial (six threads)
     - ``560b564``
     - ``make signoff``, stopped in sign-off: ``lvs`` (one short) and three
       router markers in the margin under the south row
     - +11.7 (flow's last ECO round)
     - 0
     - +6.9 (flow's last ECO round)
     - 0 (15.95%)
     - 3 router markers
     - 53,374
     - 2026-12-26-release-1-2.rst
   * - release attempt with the tree's slew bar (eight threads)
     - ``3008860``
     - stopped in the ECO stage: detailed routing left one short in the
       margin under the south row
     - +4.9 (global route)
     - 0
     - +4.9 (global route)
     - 0 (16.01%)
     - 1 router marker
     - 53,374
     - 2026-12-26-release-1-2.rst
   * - release attempt, M5 blocked in the margin (eight threads)
     - ``77d4df4``
     - stopped in the ECO stage: four shorts against the blockage
     - -51.3 (global route)
     - -147.3 (global route)
     - +1.8 (global route)
     - 0 (15.99%)
     - 4 router markers
     - 53,374
     - 2026-12-26-release-1-2.rst
   * - release attempt, M2 to M6 blocked in the margin (eight threads)
     - ``2cbeffb``
     - stopped in the ECO stage: two spacing faults between the blockage
       and the lowest M4 pins of the queue and sums macros
     - +5.6 (global route)
     - 0
     - +4.7 (global route)
     - 0 (16.01%)
     - 2 router markers
     - 53,374
     - 2026-12-26-release-1-2.rst
   * - release run of Release 1.2 (eight threads)
     - ``487c1b0``
     - clean ``make signoff``: SIGNOFF PASS; ``check-four-state`` and
       ``check-clock-slew`` fail, so not signed off
     - +24.1 (extracted)
     - 0
     - +8.6 (FF)
     - 0 (16.13%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-26-release-1-2.rst
   * - second release run of Release 1.2 (eight threads)
     - ``3ee5438``
     - clean ``make signoff``: SIGNOFF PASS, own checks 12 of 12
     - +8.7 (extracted)
     - 0
     - +8.0 (FF)
     - 0 (16.10%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-26-release-1-2.rst
   * - third start of Release 1.3 (eight threads)
     - ``9d05c8c``
     - stopped in the tree stage: the far-load step failed on a clock gate's
       net
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 53,374
     - 2026-12-27-release-1-3.rst
   * - fourth start of Release 1.3 (eight threads)
     - ``2c68e20``
     - clean ``make signoff``: SIGNOFF PASS; ``check-sram-lead`` fails
       (44.1 ps at SS), own checks 11 of 12
     - +11.8 (extracted)
     - 0
     - +5.7 (FF)
     - 0 (15.90%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-27-release-1-3.rst
   * - release run of Release 1.3 (eight threads)
     - ``b472252``
     - clean ``make signoff``: SIGNOFF PASS, own checks 12 of 12
     - +11.8 (extracted)
     - 0
     - +5.7 (FF)
     - 0 (15.90%)
     - 0 beyond the stock classes
     - 53,374
     - 2026-12-27-release-1-3.rst
   * - ``make signoff`` with the ``stale_labels`` case (eight threads)
     - ``10db732``
     - clean ``make signoff``: SIGNOFF PASS, own checks 12 of 12
     - +11.8 (extracted)
     - 0
     - +5.7 (FF)
     - 0 (15.90%)
     - 0 beyond the stock classes
     - 53,374
     - none; the recorded figures (``signoff.csv``), the SRAM lead and the
       global-route overflow equal those of the release run of Release 1.3
