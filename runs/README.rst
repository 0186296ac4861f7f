Runs
====

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - levels
     - record
   * - 1.0, 1.06 GHz
     - be85f04
     - lea_tile, lea_cluster
     - release_1_0.rst
   * - 1.1, 1.12 GHz grade
     - a971075
     - lea_tile_fast, lea_cluster_fast
     - fast_grade.rst, release_1_1.rst
   * - 1.2, break on unknown (ECO)
     - f41a589 (signed off), e3f1e6b (hand-off, CI)
     - lea_cluster_eco, with lea_tile of release 1.0
     - eco_cluster.rst, release_1_2.rst, handoff_views.rst
   * - 1.3, lower-power build
     - aa6b263 (layouts, record), b49f9fa (release run)
     - lea_tile_lp, lea_cluster_lp
     - power_breakdown.rst, power_recovery.rst, release_1_3.rst; release_1_3_baseline.rst for 1.0 to 1.2 at the release bars
   * - 1.4, deep-program derivative
     - 26e32b7 (layout and record), 6b9eeb6 (release run)
     - lea_cluster_p512, with lea_tile_lp of release 1.3
     - p512_floorplan_trial.rst, release_1_4.rst
   * - 1.5, peak window, spare cells, known break (not released)
     - in progress
     - every cluster level at the window; lea_cluster_p512 with spares; lea_cluster_p512_eco
     - release_1_5.rst, p512_spares.rst, p512_eco_bench.rst

reset_assertion.rst records the reset synchronizer that asserts at a clock
edge, its test, and every cluster level laid out and signed off again with
it at HEAD.

Runs
----

One row for each run that reached a stage worth keeping. Slacks are the
flow's own figures at that stage (placement with ideal clocks, later with the
built tree; routed with extracted wires), in ps at SS for setup and at FF for
hold, unless a sign-off run gives them. Overflow counts global-route edges
over the adjusted capacity, with the real overflow after the slash. DRC
counts the router's markers on the final database. The notes files beside
this one hold every run in order; the records (.rst) explain the runs that
decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, utilization)
   * - tile flow 4
     - tile, RF_DEPTH 16
     - placement
     - 0 (+75.7)
     - 0
     - -6.7 (before repair)
     -
     -
     - 3,162 scan netlist, 48.6%
   * - tile back end 12
     - tile, RF_DEPTH 20
     - route, ECO not needed
     - +53.7
     - 0
     - +8.5
     - 14 / 0
     - 0
     - 4,112, 51%
   * - tile sign-off
     - tile
     - whole sign-off, SIGNOFF PASS
     - +53.2
     - 0
     - +8.4
     -
     - 0
     - 4,080 cells, 51.2%
   * - cluster flow
     - cluster
     - placement
     - -59.7
     - -527.3
     -
     -
     -
     - 67%
   * - cluster timing 8
     - cluster
     - placement
     - -9.8
     - -9.8
     -
     -
     -
     - 67%
   * - cluster back end 12
     - cluster
     - route, ECO not needed
     - +32.9
     - 0
     - +10.4
     - 1089 / 0
     - 16
     - 84,470 with macros, 67%
   * - cluster sign-off
     - cluster
     - whole sign-off, SIGNOFF PASS (M9 landings as bars, store gap, reset bypass as an OR)
     - +49.1
     - 0
     - +9.2
     -
     - 0
     - 67%, IR 1.26%
   * - flat timing
     - both
     - both sign-off netlists, every tile's parasitics, func and shift
     - +39.0
     - 0
     - +7.4
     -
     -
     -
   * - tile spread trial
     - tile, density 0.52 (not kept)
     - route, ECO not needed
     - +54.7 (+33.0 at global route)
     - 0
     - +2.9
     - 2 / 0
     -
     - 4,106, 51.1%
   * - cluster trunk trial
     - cluster, tile branch, leaves of 40
     - route, ECO not needed; sign-off slack and clocks only
     - +37.3
     - 0
     - +9.0 (flat +8.4)
     - 1208 / 0
     -
     - 67%, insertion 458.9 ps, port skew 31.3 ps
   * - cluster trunk trial, setup margin 40 ps (not kept)
     - cluster
     - route, ECO not needed; sign-off slack and clocks only
     - +42.9
     - 0
     - +6.8 (flat +6.9)
     - 2042 / 0
     -
     - 68%
   * - release 1.0
     - both, commit be85f04, fresh clone, 8 threads
     - make signoff and make handoff: SIGNOFF PASS at both levels, 26 of 26 steps, 11 views each
     - tile +53.2, cluster +37.3, flat +39.3
     - 0
     - tile +8.4, cluster +9.0, flat +8.4
     -
     - 0
     - tile 51.2%, IR 0.284%; cluster IR 1.29%, worst instance 1.75%
   * - fast grade, 1.0 layouts at 893 ps
     - both, release 1.0's sign-off netlists and parasitics
     - sign-off timing and flat timing, no new layout
     - cluster -13.2, flat -10.7 (xout_ready and xout_data)
     -
     -
     -
     -
     -
   * - fast grade, tile at 893 ps, hold margin 10 ps
     - lea_tile_fast
     - route, ECO not needed; sign-off timing only
     - +39.0
     - 0
     - +5.5
     - 44 / 0
     -
     - 4,100, 51%
   * - fast grade, output fifo at the east edge (not kept)
     - lea_cluster_fast
     - global route failed (GRT-0116)
     - -28.6 at the tree
     -
     -
     - overflow
     -
     - 67%
   * - fast grade, port registers at the east edge
     - lea_cluster_fast, tile with hold margin 10 ps
     - route, ECO not needed; sign-off timing only
     - +36.0 (flat +36.1)
     - 0
     - +9.5 (flat +9.0)
     - 1014 / 0
     -
     - 67%
   * - fast grade, whole run
     - both, tile hold margin 16 ps
     - make signoff-fast with --record: SIGNOFF PASS at both levels, 27 of 28 steps (handoff-bad mended after)
     - tile +29.2, cluster +50.8, flat +35.6
     - 0
     - tile +8.2, cluster +7.7, flat +7.8
     - tile 41 / 0, cluster 792 / 0
     - 0
     - tile 51%, IR 0.349%; cluster IR 1.40%, worst instance 1.84%
   * - release 1.1
     - both grades, commit a971075, fresh clone, 8 threads
     - make signoff-fast, handoff-fast, signoff and handoff: SIGNOFF PASS at all four levels, 28 of 28 steps in each grade, 11 views each
     - fast tile +29.2, fast cluster +50.8, flat +35.6; 1.0 as in its release
     - 0
     - fast tile +8.2, fast cluster +7.7, flat +7.8
     -
     - 0
     - fast tile IR 0.349%; fast cluster IR 1.40%, worst instance 1.84%
   * - release 1.2
     - lea_cluster_eco on lea_tile, commit f41a589, working checkout, 8 threads
     - make signoff-eco with --release: SIGNOFF PASS, 28 of 28 steps
     - +36.2, flat +39.1
     - 0
     - +11.0, flat +8.4
     -
     - 0
     - IR 1.29%, worst instance 1.75%
   * - release 1.3 baseline
     - releases 1.0 to 1.2, commit bbd2d8a, fresh clone, 8 threads
     - make signoff, signoff-fast, signoff-eco with --release and the three hand-offs: SIGNOFF PASS at all five levels, 30 of 30 steps each
     - every figure equal to its release's record
     - 0
     - as recorded
     -
     - 0
     - as recorded
   * - lower-power tile, attempts 1 to 4
     - lea_tile_lp
     - attempts 1, 3 and 4 routed and read by sign-off, attempt 2 judged at the tree (power_recovery.rst); attempt 4 kept
     - 3: +15.9; 4: +24.0
     - 0
     - 3: +13.1; 4: +13.5
     -
     - 0
     - power 10.168 (1), 9.805 at the tree (2), 9.349 (3), 9.430 mW (4); 53.2%
   * - lower-power cluster, pins from the pin placer (not kept)
     - lea_cluster_lp on attempt 4's tile, commit 140eee9
     - make signoff-lp with --record: tile SIGNOFF PASS, cluster SIGNOFF FAIL on frozen (210 pins moved)
     - +51.5
     - 0
     - +8.4
     -
     - 0
     - 135.17 mW, IR 1.30%
   * - lower-power cluster, release 1.0's pins
     - lea_cluster_lp, commit 14ab561
     - routed; --record --only of the figures, frozen, clocks and flat timing run on it
     - +51.4, flat +45.6
     - 0
     - +9.3, flat +9.3
     -
     -
     - 135.13 mW; insertion 461.0, 328.1, 252.3 ps
   * - release 1.3
     - all seven levels, fresh clone, 8 threads
     - make signoff (14ab561), then at aa6b263 signoff-lp, signoff-eco, handoff-lp, handoff, handoff-eco, --release: SIGNOFF PASS at five levels (lea_tile, lea_cluster, lea_tile_lp, lea_cluster_lp, lea_cluster_eco), 30, 34 and 30 of 30 steps; signoff-fast not run
     - lp tile +24.0, lp cluster +51.4, flat +45.6; others as recorded
     - 0
     - lp tile +13.5, lp cluster +9.3, flat +9.3
     -
     - 0
     - lp power 9.43 / 135.13 mW; IR 0.379% / 1.25%, worst instance 1.75%; 53.2%
   * - release 1.3, whole
     - all seven levels, fresh clone of b49f9fa, 8 threads
     - make signoff, signoff-lp, signoff-fast, signoff-eco with --release, then the four hand-offs: SIGNOFF PASS at all seven levels, 30, 34, 30 and 30 of 30 steps, every recorded figure equal
     - lp tile +24.0, lp cluster +51.4, flat +45.6; others as recorded
     - 0
     - lp tile +13.5, lp cluster +9.3, flat +9.3
     -
     - 0
     - as the row above
   * - p512 trial 1
     - lea_cluster_p512
     - placement, global route
     - -250.8
     - -14,139.8
     -
     - 10,973
     -
     - column 0 without rows west of its program pair (p512_floorplan_trial.rst)
   * - p512 trial 2
     - lea_cluster_p512
     - placement, global route
     - -155.5
     - -3,121.7
     -
     - 78
     -
     - column 0's east strip without rows
   * - p512 trial 3, kept
     - lea_cluster_p512
     - placement, global route
     - -3.0
     - -4.8
     -
     - 2
     -
     - boundary word margin +10.6 ps
   * - p512 trial 4
     - lea_cluster_p512
     - placement, global route
     - -169.3
     - -2,685.6
     -
     - 927
     -
     - input stream's read side fenced into column 0's strip; taken back
   * - p512 layout
     - lea_cluster_p512
     - routed, ECO with nothing to repair
     - +69.2
     - 0
     - +6.2
     - 32 / 0
     - 300 (M9 at the landings)
     - 3,750.5 um2 of cells
   * - p512 sign-off
     - lea_cluster_p512, 12 threads
     - make signoff-p512: 31 checks passed, record failed (no row yet), every own check passed; then with the peak power window and --record: SIGNOFF PASS, 31 checks, 25 of 25 steps
     - +71.2, flat +69.2
     - 0
     - +6.6, flat +6.7
     -
     - 0
     - 148.5 mW at the peak window; insertion 455.2, 324.1, 250.3 ps; drop 1.30%
   * - release 1.4
     - lea_cluster_p512, lea_cluster_lp, lea_tile_lp, fresh clone of 6b9eeb6, 12 and 8 threads
     - make signoff-p512 and signoff-lp with --release, then handoff-p512 and handoff-lp: SIGNOFF PASS at all three levels, 25 of 25 and 36 of 36 steps, every recorded figure equal (signoff/reports/release_1_4_run.txt)
     - p512 +71.2, flat +69.2; lp cluster +51.4, flat +45.6
     - 0
     - p512 +6.6, flat +6.7; lp cluster +9.3, flat +9.3
     -
     - 0
     - p512 148.5 mW at the peak window, lp 135.13 mW over the whole run; mutants 27 of 30 and 19 of 20 at both clusters
   * - p512 spares, trials A to E
     - lea_cluster_p512 with spare islands, on release 1.4's placement
     - placement: 28, 27, 27, 24 and 25 islands at cover radii of 32 to 37 um (p512_spares.rst)
     - -3.0
     - -4.8
     -
     -
     -
     - 24 islands (D) kept, 504 cells
   * - p512 spares, trial F
     - lea_cluster_p512, 26 islands at 35 um
     - routed, ECO repaired hold to 15 ps
     - +58.1, +57.9 after the ECO
     - 0
     - +10.4, +17.6 after the ECO
     - 30 / 0
     -
     - 546 spare cells, over 3% of the spine; not kept
   * - p512 spares
     - lea_cluster_p512, 24 islands
     - routed, ECO repaired hold to 15 ps (4,448 nets rerouted)
     - +74.3, +74.1 after the ECO
     - 0
     - +9.4, +16.2 after the ECO
     - 41 / 0
     - 300 (M9 at the landings)
     - 504 spare cells, 62.75 um2; 1,999 hold buffers added by the ECO
   * - p512 spares, sign-off checks
     - lea_cluster_p512, 24 islands, 4 threads
     - --only slack,electrical,corners, then placement,routing,structure,equiv,rtl,clocks, then power: all passed; flat timing, crossing slack and scan shift passed
     - +65.4, flat +60.9
     - 0
     - +15.5, flat +10.9
     -
     - 0
     - cell area 3,938.5 um2; 148.45 mW at the peak window
   * - known break bench
     - lea_cluster_p512_eco, RTL, 4 threads
     - sign-off's design, bench, coverage and mutant checks: all passed, twelve runs with the known break's parts (Known break bench)
     -
     -
     -
     -
     -
     - mutants 27 of 30 and 19 of 20, release 1.4's survivors, and 27 of 30 and 19 of 20 with seed 2; lines 716 of 718, branches 276 of 277
   * - window sign-offs
     - lea_cluster_lp, lea_cluster, lea_cluster_fast, lea_cluster_eco, --release, 8 threads, working checkout at d54c03a
     - whole sign-off and every own check at the peak window (release_1_5.rst, Power at the peak window)
     - as recorded
     -
     - as recorded
     -
     - 0
     - cluster power 141.73, 151.26, 157.56, 151.27 mW; worst tile instance 1.76%, 1.77%, 1.86%, 1.77%
   * - known break plan
     - lea_cluster_p512_eco on the spare layout
     - every endpoint against the synthesis of the patched RTL: passed (release_1_5.rst, Plan)
     -
     -
     -
     -
     -
     - 36 spares and 3 flops; 74 nets whose pins change
   * - known break layout trials
     - lea_cluster_p512_eco, scratch route with every other net held, 4 threads
     - routed with violations; not kept (release_1_5.rst, Layout)
     -
     -
     -
     -
     - 33 at best, besides the base's 300 M9 markers
     - the router's own incremental ECO closed but moved 7,425 other nets, 159 of them clock nets; not used
   * - known break layout
     - lea_cluster_p512_eco, 74 touched nets, 4 threads
     - scratch route of the touched nets with every other net held; does not close (Known break layout)
     - +74.1
     - 0
     - +16.2, new next states +59.3 or more
     -
     - 33 (300 M9 at the landings)
     - every one of the 30,164 held nets equal to the base
