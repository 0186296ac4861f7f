First whole sign-off of the cluster
===================================

The cluster was taken through scan, the clock tree, routing, GDS and views,
and through two whole sign-off runs (runs 12 to 18 of the cluster's back-end
notes).

The first whole run failed ``crossings``, ``routing``, ``lvs`` and
``structure``::

    fail reset/core_rst_n: core_rst_n reaches g_tile[0].u_tile.core_rst_n, which is no flip-flop ... and 369 more
    fail shorts: 4 shorts: VSS to _04024_ on M4 at 10.092 125.532 um ...
    fail unread_input: ahb_htrans[0]

Synthesis had built the reset synchronizer's test-mode select as an OA222
with a redundant term of the raw reset, so the structural trace found
core_rst_n beyond the synchronizer. The bypass is now written as an OR with
test_mode AND the pin, which is the same reset because the pin already
clears both stages. The shorts lay where each unknown plane SRAM's top pin
touched the value plane SRAM stacked on it; a 1.08 um gap clears them.
ahb_htrans[0] is listed, since the slave answers NONSEQ and SEQ alike.

The second run passed all of these and failed ``drc`` on 27 markers of
M9.W.5 (M9 at most 2 um wide) at the 16 um bump landings, ``mutants`` at
23 of 30 caught, and ``record``. The landings are now drawn as seven 1.6 um
bars each.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
   * - setup, SS
     - +49.1 ps
   * - hold, FF
     - +9.2 ps
   * - clock latency at SS, skew, port skew
     - 501 ps, 45 ps, 37.1 ps (at most 47)
   * - clock slew at TT
     - 31 ps
   * - IR drop of the cluster grid
     - 0.65% (at most 1.8%)
   * - power at TT, peak workload
     - 144.2 mW

The core tree is about 500 ps deep at SS, since the spine is clocked at the
tiles' pin arrival plus the tile's 208 ps (finding R7). The 5% derates on
that depth cost about 50 ps on every port path, which leaves port skew with
10 ps to spare; a shallower trunk is the next step.
