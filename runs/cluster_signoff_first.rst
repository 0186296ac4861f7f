First whole sign-off of the cluster
===================================

The cluster was taken through scan, the clock tree, routing, GDS and views,
and through three whole sign-off runs (runs 14, 16 and 18 of the cluster's
back-end notes, on the layouts of runs 12, 15 and 17).

The first two whole runs failed ``structure``, ``crossings``, ``routing``,
``drc``, ``lvs``, ``mutants`` and ``record``. Run 14 also failed ``gatesim``
and ``coverage`` and left ``bench`` open. Among their lines::

    fail reset/core_rst_n: core_rst_n reaches g_tile[0].u_tile.core_rst_n, which is no flip-flop ... and 369 more
    fail shorts: 4 shorts: VSS to _04024_ on M4 at 10.092 125.532 um ...
    fail unread_input: ahb_htrans[0]

Synthesis had built the reset synchronizer's test-mode select as an OA222
with a redundant term of the raw reset, so the structural trace found
core_rst_n beyond the synchronizer. The bypass is now written as an OR with
test_mode AND the pin, which is the same reset because the pin already
clears both stages. The shorts lay where each unknown plane SRAM's top pin
touched the value plane SRAM stacked on it, and a 1.08 um gap clears them.
ahb_htrans[0] is listed as allowed, since the slave answers NONSEQ and SEQ
alike.

The third run (run 18) passed all of these and failed ``drc`` on 27 markers
of M9.W.5 (M9 at most 2 um wide) at the 16 um bump landings, ``mutants`` at
23 of 30 caught, and ``record``. The landings are now drawn as seven 1.6 um
bars each, and the bench was extended to reach the mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
     - run 18
   * - setup, SS
     - +31.4 ps
     - +45.4 ps
     - +49.1 ps
   * - hold, FF
     - +10.4 ps
     - +8.2 ps
     - +9.2 ps
   * - clock latency at SS, skew, port skew
     -
     -
     - 501 ps, 45 ps, 37.1 ps (at most 47)
   * - clock slew at TT
     -
     -
     - 31 ps
   * - IR drop of the cluster grid
     - 0.671%
     - 0.674%
     - 0.65% (at most 1.8%)
   * - power at TT, peak workload
     - 144.2 mW
     - 144.3 mW
     - 144.2 mW
   * - checks failed
     - 9
     - 7
     - 3

The run at commit a3a1f62 ended in SIGNOFF PASS with the same setup and
hold, 29 of 30 mutants caught and drc passing.

The core tree is about 500 ps deep at SS, since the spine is clocked at the
tiles' pin arrival plus the tile's 208 ps (finding R7). The 5% derates on
that depth cost about 50 ps on every port path, which leaves port skew with
10 ps to spare. A shallower trunk is the next step.
