Release 1.0 run
===============

Release 1.0 is commit be85f04, on the RTL frozen at commit 6617824
(rtl_freeze.rst). Both levels are built at full size. The tile (22,609 cells
at synthesis, ``RF_DEPTH`` 20) is routed once and placed eight times in the
cluster, whose spine adds 11,499 cells and sixteen SRAMs, 192,328 cells over
both levels. The release holds the full-size design signed off at both
levels, the fixed tile core, the verdict and hand-off checks, the cluster's
own clock branch to the tiles, the static drop report per tile instance and
the integration notes. Later work builds from this commit's scripts and
limits.

The commit was cloned afresh beside no build folder, ``build/`` was linked
to an empty folder, and ``make signoff THREADS=8`` and then ``make handoff
THREADS=8`` were run in one command. CI (``.ci/run`` with 5 threads) ran on
another fresh clone of the same commit at the same time and passed, 22 steps
in 20 min 15 s.

``make signoff`` printed::

    PASS  signoff-tile (614 s)
          lea_tile: SIGNOFF PASS lea_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  tile-landings (0 s)
    PASS  signoff-cluster (1707 s)
          lea_cluster: SIGNOFF PASS lea_cluster: 31 passed; not applicable: frozen, antenna, faults
    ...
    26 passed, 0 failed

The cluster's sign-off took the tile's run as its level. Every own check
passed, each also on its failing case, and ``make handoff`` then copied 11
views for each level. The whole command took 39 min 51 s. To rebuild the
release, check out commit be85f04 and run ``make signoff``, then ``make
handoff``.

Stages
------

Times are taken from the stage outputs in the build folder, each counted
from the end of the stage before. The tile's sign-off waits for the cluster's
placement, because its supply is fed at the cluster's landings.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - time
   * - lea_tile
     - synthesis, floorplan with scan swap and grid, placement
     - 10 s
   * - lea_tile
     - clock tree, routing, ECO (nothing to repair), GDS, views
     - 33 s
   * - lea_cluster
     - synthesis, floorplan and grid, placement, tile landings
     - 9 s
   * - lea_tile
     - whole sign-off
     - 558 s
   * - lea_cluster
     - scan and clock tree, routing, ECO (nothing to repair), GDS
     - 150 s
   * - lea_cluster
     - whole sign-off (drc and mutants take most of it)
     - 1,558 s
   * - both
     - own checks and their failing cases
     - 61 s
   * - both
     - cluster views and hand-off
     - 37 s

Figures
-------

Every figure of the release's targets, as this run gave it, with the target
in parentheses where one is set.

.. list-table::
   :header-rows: 1

   * - figure
     - lea_tile
     - lea_cluster
   * - setup at SS with 5% OCV (functional mode, 943 ps)
     - +53.2 ps
     - +37.3 ps
   * - hold at FF (met)
     - +8.4 ps
     - +9.0 ps
   * - fabric clock 2.5 ns, shift clock 10 ns
     - met in both modes at SS, TT and FF
     - met in both modes at SS, TT and FF
   * - flat timing across both, functional mode
     - setup +39.3 ps at SS, hold +8.4 ps at FF
     -
   * - flat timing, shift mode
     - setup +5,653 ps at SS, hold +8.4 ps at FF
     -
   * - throughput (128), latency (at most 6), reuse distance (exactly 3)
     - 128 per cycle, 6 cycles, 3
     - 128 per cycle
   * - SLVT share (at most 25%)
     - 0.6%
     - 7.7%
   * - cells at synthesis
     - 22,609
     - 11,499 in the spine, 192,328 over both levels
   * - die area (goal)
     - 8,432.6 um2 (at most 8,450), 111.9 x 75.3 um
     - 126,890 um2 (at most 127,000), 503.7 x 251.9 um
   * - aspect and utilization (about 3:2 at 52%)
     - 1.49:1, 51.2%
     -
   * - channels between tiles (at most 12 um)
     -
     - 11.95 to 11.99 um
   * - routing layers (tile M1 to M6, cluster to M7 with M8 and M9 for supply only)
     - as required (sign-off routing check)
     - as required (sign-off routing check)
   * - static drop at peak power (limit)
     - 0.284% on VSS (0.6%)
     - 1.29% on VDD (1.8%)
   * - worst drop per tile instance and rail at 1.25 times peak (at most 3%)
     - 1.75%, tile (0, 0), VSS
     -
   * - clock insertion at SS, skew, port skew (cluster at most 47.2 ps)
     - 208 ps, 22.2 ps, 9.6 ps
     - 459 ps, 39.2 ps, 31.3 ps (cluster_trunk.rst)
   * - power on the workload
     - 10.55 mW
     - 144.2 mW
   * - DRC violations, router markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.6%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - scan chains
     - four of 829 flops
     - 16 of 1,865 or 1,866 flops, fabric chain of 136

The sign-off excerpts are in signoff/reports/, and the drop report per tile
instance and rail is signoff/reports/ir_per_instance.txt, both from this run.

The edge tiles set the IR margin, but only at the west edge. Tiles (0, 0)
and (1, 0) are the worst on both rails, and the cluster's own worst drops lie
at x = 21 um, beside column 0's value stores at the die's west edge. On VDD
the east half is the least loaded.

Every figure equals that of the rehearsal made at commit f14776f the same
day (the same steps in a fresh clone), apart from the time of RTL simulation.
The rehearsal recorded the cluster's figures with ``--record`` after the tile
branch changed them, and this run's record check compared against them and
passed. Nothing failed in either run, so no class of violation needed work.
Before the rehearsal, a dry run of ``make -n signoff`` on an empty build
folder found that the tile's landings named ``eco.def``, which no rule makes;
they now depend on ``eco.odb``.

Open items
----------

None of these is a sign-off item.

- Figures rest on the kit's fakeram abstracts, whose Liberty is typical
  only, so SRAM timing, power and drop are estimates.
- One cluster mutant survives, within the bar. It changes the value at which
  the output word count saturates from 15 to 13. Counts above 8 are refused,
  so every step that saturates already differs from its count and no output
  changes (Cluster testbench, Known gaps). No test can catch it, and the
  sign-off cannot prove it equivalent without that limit.
- The benches never hold test_mode at 1 in functional operation, so the
  synchronizers' bypass is exercised only by the scan shift check.
- Hold at FF has 8 to 9 ps of margin, in each level and in flat timing.
- The cluster's worst setup path (+37.3 ps) is the xout_ready input, whose
  capturing register is clocked 38 ps ahead of the mean arrival that the
  budget refers to.

Not run: sign-off at the release bars (``signoff run --release``), and any
check of the hand-off views beyond their presence.
