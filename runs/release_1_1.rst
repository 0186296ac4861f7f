Release 1.1 run
===============

Release 1.1 is commit a971075, which adds the 1.12 GHz grade. Its levels
``lea_tile_fast`` and ``lea_cluster_fast`` are built from the frozen RTL with
release 1.0's outline, floorplan, grid and exchange budgets at a core period
of 893 ps. The RTL and the bench were not changed.

The commit was cloned afresh beside no build folder, ``build/`` was linked
to an empty folder, and four make calls ran one after another at 8 threads:
``make signoff-fast``, ``make handoff-fast``, ``make signoff`` and ``make
handoff``. CI (``.ci/run`` with 5 threads) ran on another fresh clone of the
same commit at the same time and passed, 25 steps in 18 min 25 s.

.. list-table::
   :header-rows: 1

   * - make call
     - result
     - time
   * - ``make signoff-fast``
     - lea_tile_fast: SIGNOFF PASS (29 checks). lea_cluster_fast: SIGNOFF PASS (31 checks, with the fast tile's run as its level). 28 of 28 steps passed.
     - 34 min 17 s
   * - ``make handoff-fast``
     - 11 views for each fast level
     - 7 s
   * - ``make signoff``
     - lea_tile: SIGNOFF PASS (29 checks). lea_cluster: SIGNOFF PASS (31 checks). 28 of 28 steps passed.
     - 31 min 41 s
   * - ``make handoff``
     - 11 views for each level of release 1.0
     - 8 s

Every check's record item passed, so the fast levels' figures equal those
that the grade's first whole run recorded in runs/signoff.csv, and release
1.0's equal those of its own release run, although the constraints, the
sign-off configurations and the flow scripts that both grades share were
rearranged in between.

To rebuild the grade, check out commit a971075 and run ``make
signoff-fast``, then ``make handoff-fast``. Any target runs for the grade
with ``GRADE=fast``, in build/fast/.

Changes that closed the grade
-----------------------------

Two changes closed the grade, and both stand in the grade's settings
(``flow/tile/fast.tcl``, ``flow/cluster/fast.tcl``), so release 1.0 builds
as before. The tile's port budgets were rederived at 893 ps from the
crossings' flat slack (Matale-LEA flow, Budgets at 893 ps), and the tile
repairs hold with a 16 ps margin. In the cluster, the output stream's
registers, read pointer, count and level are placed behind the east pins,
which took the xout_ready loop from -13.2 ps to a pass. The reports, the
trial that failed (the whole output fifo at the east edge overflowed global
routing) and the reports read but not acted on are in fast_grade.rst.

Figures
-------

The target of each figure is in parentheses where one is set.

.. list-table::
   :header-rows: 1

   * - figure
     - lea_tile_fast
     - lea_cluster_fast
   * - setup at SS with 5% OCV (functional mode, 893 ps)
     - +29.2 ps
     - +50.8 ps
   * - hold at FF (met)
     - +8.2 ps
     - +7.7 ps
   * - fabric clock 2.5 ns, shift clock 10 ns
     - met in both modes at SS, TT and FF
     - met in both modes at SS, TT and FF
   * - exchange budgets (470 ps in, 510 ps out, absolute)
     -
     - as in release 1.0
   * - flat timing across both, functional mode
     - setup +35.6 ps at SS, hold +7.8 ps at FF
     -
   * - flat timing, shift mode
     - setup +5,592 ps at SS, hold +7.8 ps at FF
     -
   * - throughput (128), latency (at most 6), reuse distance (exactly 3)
     - 128 per cycle, 6 cycles, 3
     - 128 per cycle
   * - SLVT share, routed netlist (at most 25%)
     - 1.4%
     - 7.1%
   * - die area (release 1.0's outlines)
     - 8,432.6 um2 (at most 8,450), unchanged
     - 126,890 um2 (at most 127,000), unchanged
   * - static drop at peak power (limit)
     - 0.349% (0.6%)
     - 1.40% (1.8%)
   * - worst drop per tile instance and rail at 1.25 times peak at 893 ps (at most 3%)
     - 1.84%, tile (0, 0), VSS
     -
   * - clock insertion at SS, skew, port skew (port registers within 5% of the period, 44.7 ps, of the mean)
     - 207 ps, 21.0 ps, 7.4 ps
     - 464 ps, 38.0 ps, 25.1 ps
   * - power on the workload
     - 11.0 mW
     - 150.7 mW
   * - DRC violations
     - 0
     - 0
   * - mutants caught, drawn and control (within sign-off's bar)
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - cells over both levels
     -
     - 192,953

Release 1.0 in the same clone gave tile setup +53.2 ps and hold +8.4 ps,
cluster setup +37.3 ps and hold +9.0 ps, and flat timing +39.3 ps and
+8.4 ps, as in its own release run.

The sign-off excerpts of the fast levels are
signoff/reports/lea_tile_fast.txt and lea_cluster_fast.txt, and the drop
report per tile instance is signoff/reports/ir_per_instance_fast.txt, all
from this run.

Open items
----------

The open items of release 1.0 (release_1_0.rst) stay open, except the last,
since the xout_ready path is no longer the cluster's worst. Two are added:

- The grade's cluster sign-off drew other mutants than release 1.0's, and
  one of its 20 control mutants survives within the bar: lane 1's write of
  entry 14 in tile (1, 0) held off. The bench catches such a one-lane,
  one-entry fault only when a stored probe shows it (Cluster testbench,
  Known gaps), and it is locked as released, so the miss stays listed.
- Hold is the thinnest margin of the grade, 7.7 to 8.2 ps at FF.

Not run: sign-off at the release bars (``signoff run --release``), and any
check of the hand-off views beyond their presence.
