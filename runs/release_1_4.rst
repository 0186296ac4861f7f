Release 1.4 run
===============

Release 1.4 is the deep-program derivative ``lea_cluster_p512``: release
1.3's cluster with one fakeram7_256x256 program SRAM per tile, programs of
up to 512 bundles, the register PAGE and the paged program window
(Matale-LEA specification, Deep-program derivative). Its tiles are
``lea_tile_lp`` as released in 1.3, whose routed database, views and
sign-off run it reuses. The outline, pins, pin order, bumps, grid, value
stores and tile places are release 1.0's. ``make signoff-p512`` and
``make handoff-p512`` build and sign off the level in build/p512. The same
release adds tests for release 1.3's gaps (release_1_3.rst, Tests added
after the release).

Synthesis
---------

The first synthesis of the derivative's RTL (p512/rtl.patch) gave 17,206
cells with the eight tiles and sixteen SRAMs, so the cluster's own logic
has 17,182 cells (4,640 registers), 1.1% above the estimate of about
17,000 and half the ceiling of 34,000. Release 1.3's spine had 11,489. The
difference is mostly the 1,024 hold register bits, the 1,024 bundle
multiplexers and the merges and compares beside the eight SRAMs.

Floorplan
---------

Four floorplans were judged at placement and global route before anything
was built on them (p512_floorplan_trial.rst). The plan's column 0 strip of
14 um held no rows once the row cutter had taken its end caps, and column
0's east strip, which the plan left empty, turned out to hold column 1's
boundary selects and forward registers at its value stores' pins. The kept
floorplan gives column 0's west strip 18.65 um (14.3 um of rows), its gap
15.73 um and its east strip 10.3 um of rows; the gaps of columns 1 to 3 are
19.13 um. At placement it had 2 congested gcell edges and a boundary word
margin of +10.6 ps against the tile's 675 ps budget.

.. figure:: ../doc/images/lea_cluster_p512.png
   :width: 100%

   The routed lea_cluster_p512 (build/p512/cluster/eco.def), drawn from
   the layout that was signed off.

Sign-off
--------

A first whole run (``make signoff-p512 THREADS=12``) passed every check
but record, which asks for the level's row in runs/signoff.csv, and every
own check of the level. It priced power over the whole workload run, as the
earlier cluster levels do (see Power). The sign-off configuration then
gained the peak window, and ``make signoff-p512 THREADS=10
SIGNOFF_FLAGS=--record`` in the working checkout at commit 26e32b7 wrote
the record: SIGNOFF PASS with 31 checks passed (antenna, faults and record
not applicable), and 25 of 25 steps, every own check with its failing case
(signoff/reports/lea_cluster_p512.txt, ir_per_instance_p512.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - lea_cluster_p512
     - lea_cluster_lp (release 1.3)
   * - setup at SS, cluster / flat
     - +71.2 / +69.2 ps
     - +51.4 / +45.6 ps
   * - hold at FF, cluster / flat
     - +6.6 / +6.7 ps
     - +9.3 / +9.3 ps
   * - flat crossing slack at SS, bundle / boundary word, and the cluster's side against the tile's budgets of 605 and 675 ps
     - +167.8 / +125.7 ps, margins +87.9 / +98.8 ps
     - +220.7 / +124.3 ps
   * - power at the peak window
     - 148.5 mW
     - 141.7 mW (recorded over the whole run: 135.1 mW)
   * - drop of the cluster grid, worst per tile instance and rail at 1.25 times peak
     - 1.30%, 1.81% at tile (0, 0) VSS
     - 1.25%, 1.75% at tile (0, 0) VSS
   * - SLVT share of the cluster
     - 3.1%
     - 7.3%
   * - cells: cluster's own at synthesis, placed, over both levels
     - 17,182, 25,288, 206,539
     - 11,489, 18,315, 200,846
   * - clock insertion at SS, TT, FF, port skew
     - 455.2, 324.1, 250.3 ps, 21.3 ps
     - 461.0, 328.1, 252.3 ps, 13.2 ps
   * - throughput at PROG_LEN 512, bench cycles of the peak
     - 128 evaluations per tile per cycle, 2,048
     - not applicable
   * - mutants, drawn and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (run again, release_1_3.rst)
   * - frozen: ports, pins, pin order, outline against release 1.0's routed DEF
     - no change
     - no change

The surviving mutants are the three drawn ones that release 1.3's cluster
leaves (the boundary byte compare of tile 5 stuck at 1 and read_updated[9]
stuck at 1, which change only power by reading, and the saturated output
word count) and control 102, the reset of stage_first held off, which
release 1.3's run numbered 103 and which is read as unobservable
(release_1_3.rst, Tests added after the release). No mutant in the
derivative's changed modules survived.

``make handoff-p512`` wrote the eleven views of each level into
build/p512/handoff and read them back at SS, TT and FF, with their failing
cases. The output slacks from the views are 23 to 44 ps below sign-off's,
as in earlier releases (handoff_views.rst).

Power
-----

The derivative has no power goal. Its sign-off configuration prices power
over the window of the sustained PROG_LEN 512 run (683,199 to 685,130 ns of
the workload run, 2,048 cycles), since the run spends most of its 708.5 us
writing and reading back 32,768 program words. The earlier cluster levels
priced power over their whole workload run, so release 1.3's recorded
135.13 mW is not the peak; at its own peak window it draws 141.73 mW
(release_1_3.rst, Power over the whole workload run).

.. list-table::
   :header-rows: 1

   * - part, at the peak window
     - lea_cluster_lp (release 1.3)
     - lea_cluster_p512
   * - eight tiles, at their own run's 9.43 mW
     - 75.44 mW
     - 75.44 mW
   * - program SRAMs, with 1.0 mW added to each
     - 33.79 mW (8 x fakeram_256x128)
     - 35.21 mW (8 x fakeram7_256x256)
   * - value store SRAMs
     - 24.31 mW
     - 24.14 mW
   * - spine logic
     - 8.19 mW
     - 13.72 mW
   * - cluster
     - 141.73 mW
     - 148.51 mW

The program SRAMs draw 35.21 mW, 23.7% of the cluster, each 4.40 mW
against the plan's estimate of 4.0 mW. The spine's logic grows by
5.5 mW with the hold registers, the bundle multiplexers and their half
selects, which switch in every cycle of the peak. Every SRAM figure rests
on the kit's typical-only Liberty and is an estimate.

Clock
-----

The cluster's tree was balanced at the clock tree stage to the tiles'
registers: the spine's mean arrival was 0.4 ps ahead of the tiles' at SS
and 1.8 ps behind at FF by the stage's estimates. On the routed and
extracted layout (``make GRADE=p512 p512-insertion``) the tiles' registers
stand 20.0 ps (SS) and 18.9 ps (FF) after the spine's, as in release 1.3
(19.8 and 23.7 ps by the same script), because the spine's registers
arrive about 20 ps earlier after routing than the stage estimated, while
the tiles' branch keeps its estimate. The one lever that the balance has
is a delay step on the spine's branch of 29.6 ps (SS) and 17.8 ps (FF),
which would move the cluster's insertion away from release 1.0's 459, 327
and 252 ps, to which a chip's tree is balanced. The offset was left as it
stands, and flat timing checks the crossings with it.

Release run
-----------

Commit 6b9eeb6 was cloned into a new checkout whose build folder was an
empty folder, and the targets below ran one after another on an otherwise
idle machine:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - seconds
   * - ``make lp-sources p512-sources``, then ``make eco-tile eco-cluster THREADS=8``
     - release 1.0's routed tile and cluster, the pin reference
     - 211
   * - ``make GRADE=lp gds-tile views-tile THREADS=8``
     - lea_tile_lp to GDS and views
     - 181
   * - ``make GRADE=p512 gds-cluster views-cluster THREADS=12``
     - lea_cluster_p512 to GDS and views; its routed DEF and netlist equal, byte for byte, those of the working checkout's build that wrote the record
     - 190
   * - ``make signoff-p512 SIGNOFF_FLAGS=--release THREADS=12``
     - lea_tile_lp SIGNOFF PASS (30 checks), lea_cluster_p512 SIGNOFF PASS (32 checks), 25 of 25 steps
     - 2,679
   * - ``make signoff-lp SIGNOFF_FLAGS=--release THREADS=8``
     - lea_tile_lp's run reused, lea_cluster_lp SIGNOFF PASS (32 checks), 36 of 36 steps
     - 3,176
   * - ``make handoff-p512``, ``make handoff-lp``
     - 11 views of each level written and read back at SS, TT and FF, with the failing cases of the read-back
     - 40, 51

Every report says --release, its lock check compared the project's copies
with the locked files and passed, and every recorded figure of the three
levels equals runs/signoff.csv (record check, and
signoff/reports/release_1_4_run.txt, written by scripts/run_summary.py from
the run's logs and reports). The excerpts in signoff/reports/ of
lea_cluster_p512, lea_cluster_lp and lea_tile_lp are from this run
(scripts/report_excerpt.py).

- lea_cluster_p512: setup +71.2 ps, hold +6.6 ps, 148.51 mW at the peak
  window, drop 1.30%, mutants 27 of 30 and 19 of 20, as recorded. Every own
  check new in this release ran with its failing case: p512-files,
  p512-tile-stamps, xcheck with the 256 x 256 model, wrap,
  check-cluster-floorplan with the program SRAMs, and flat timing, drop per
  tile instance and insertion on the level.
- lea_cluster_lp, with the bench of release 1.3's added tests: setup
  +51.4 ps, hold +9.3 ps, 135.13 mW over the whole workload run, mutants
  27 of 30 and 19 of 20 (control 103 survives, release_1_3.rst), every
  figure as recorded at release 1.3. Its bench runs took 54 s.
- lea_tile_lp: unchanged since release 1.3, signed off again as the level
  of both clusters.

The cluster of the lower-power build was laid out in two targets: its
floorplan, grid and placement inside ``make signoff-p512`` at 12 threads,
since the tile's sign-off takes its supply landings from the cluster's
grid, and the rest inside ``make signoff-lp`` at 8 threads. Every DEF of
it equals the working checkout's, built at 8 threads throughout.

CI
--

CI gains lea_cluster_p512's sources, locked limits, design file and bench
(``signoff-ci-p512``) and the check of its generated design file.
``.ci/run`` in a fresh clone of eeaf317 with an emptied environment and
nothing else running, at its own 10 and 5 threads, passed 1 and 31 steps in
972 s (the cluster's mutants 777 s, the derivative's bench 87 s). After
the release run, ``.ci/run`` in a fresh clone of 97a2dae, the release
record's commit, with an emptied environment and nothing else running,
passed 1 and 31 steps in 905 s.

Open
----

* Hold at FF is +6.6 ps at sign-off and +6.7 ps flat, below the 8 ps that
  release 1.3 held itself to. The level's limits set no hold goal, and no
  hold repair with a higher margin was tried. The worst path is a scan
  shift hop inside the output stream buffer, timed in func mode.
* The twelve bench runs take about 81 s in sign-off's simulator, twice the
  40 s that sign-off advises, because the full write and read-back of
  32,768 program words over the bus takes about 41 s.
