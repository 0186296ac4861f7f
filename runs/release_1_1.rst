Release 1.1 run
===============

Release 1.1 is commit a971075, which adds the 1.12 GHz grade. It was cloned
afresh beside no build folder, ``build/`` was linked to an empty folder,
and four make calls ran one after another at 8 threads: ``make
signoff-fast``, ``make handoff-fast``, ``make signoff`` and ``make
handoff``. CI (``.ci/run`` with 5 threads) ran on another fresh clone of the
same commit at the same time and passed, 25 steps in 18 min 25 s.

.. list-table::
   :header-rows: 1

   * - make call
     - result
     - time
   * - ``make signoff-fast``
     - lea_tile_fast: SIGNOFF PASS (29 checks). lea_cluster_fast: SIGNOFF PASS (31 checks). 28 of 28 steps passed.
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

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lea_tile_fast
     - lea_cluster_fast
   * - setup at SS (functional mode)
     - +29.2 ps
     - +50.8 ps
   * - hold at FF
     - +8.2 ps
     - +7.7 ps
   * - flat timing across both, functional mode
     - setup +35.6 ps at SS, hold +7.8 ps at FF
     -
   * - flat timing, shift mode
     - setup +5,592 ps at SS, hold +7.8 ps at FF
     -
   * - throughput, latency, reuse distance
     - 128 per cycle, 6 cycles, 3
     - 128 per cycle
   * - SLVT share, routed netlist
     - 1.4%
     - 7.1%
   * - die area (goal)
     - 8,432.6 um2 (at most 8,450)
     - 126,890 um2 (at most 127,000)
   * - static drop at peak power (limit)
     - 0.349% (0.6%)
     - 1.40% (1.8%)
   * - worst drop per tile instance at 1.25 times peak
     - 1.84%, tile (0, 0), VSS
     -
   * - clock insertion at SS, skew, port skew
     - 207 ps, 21.0 ps, 7.4 ps
     - 464 ps, 38.0 ps, 25.1 ps
   * - power on the workload
     - 11.0 mW
     - 150.7 mW
   * - DRC violations
     - 0
     - 0
   * - mutants caught, drawn and control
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

The control mutant that survives in lea_cluster_fast holds off lane 1's
write of entry 14 in tile (1, 0). It is listed in the cluster test plan's
Known gaps, since the bench is locked as released.

Not run: sign-off at the release bars (``signoff run --release``), and any
check of the hand-off views beyond their presence.
