Closing the 1.12 GHz grade
==========================

The grade ``lea_tile_fast`` and ``lea_cluster_fast`` is release 1.0's RTL,
outline and floorplan at a core period of 893 ps. Release 1.0's layouts were
first timed at 893 ps to see where the 50 ps would be missed, and each
change below follows from those reports. All runs used 8 threads, the flow's
own figures are at SS for setup and FF for hold, and sign-off figures come
from ``signoff run --only timing`` unless a whole run is named.

Release 1.0 at 893 ps
---------------------

The tile alone, with 1.0's port budgets, met 893 ps with 3.3 ps to spare.
Its worst path was the core_rst_n input, whose buffer tree across the tile
used 260 ps. Register to register, the worst slack was +42.1 ps, so the
reuse loop through the register file, lanes and write-back was not the
limit, and the tile's SLVT share stayed under 1%.

The cluster, timed by the tile's views, failed on one input only::

    -13.2 ps  xout_ready -> u_xout_fifo.xout_data[*]/D   (30 endpoints)
     -2.5 ps  xout_ready -> u_xout_fifo.read_ptr[*]/D

Flat timing across both levels added the other half of the same loop::

    -10.7 ps  u_xout_fifo.xout_data[17]/QN -> xout_data[17]
    -10.6 ps  xout_ready -> u_xout_fifo.xout_data[6]/D

The output registers stood 100 um west of their pins, beyond the column 3
program SRAM pair. From the register to the pin, an INVx2 and a BUFx2 drove
that wire in 206 ps, and xout_ready fanned out to 64 enables across the same
distance. Input and output missed by the same amount in flat timing, so
moving the registers' clock could not close both. Every other crossing had
room (flat slack through the bundle pins +165.7 ps, boundary words +63.0
ps, exports +36.8 ps, reset +56.3 ps).

Port budgets
------------

The tile's budgets were rederived from those crossings, as the flow
reference shows (Matale-LEA flow, Budgets at 893 ps): bundle 570 ps, reset
575 ps, boundary words 640 ps and exports 620 ps, against 600, 600, 550 and
600 ps in release 1.0. Flat timing of the grade checks the sums.

Trial 1: the whole output fifo at the east edge (not kept)
----------------------------------------------------------

All 1,123 cells of ``u_xout_fifo`` went into a region between the column 3
program SRAM pair and the east edge (x from 463.6 to 502.6 um). The 64
entries of 64 bits then drew the register tree east: at the tree the spine's
registers arrived from 527 to 619 ps at SS (mean 569 ps, against 484 ps in
release 1.0), with the fifo's gated branches the latest. Global routing
failed::

    GRT-9012 1% of the die asks for more than detailed routing can fill,
             up to 146% near (415.0, 109.4) um
    GRT-1286 1480 nets must cross its edge ... the router counts 1498 tracks

The column 3 exports and the fifo's status outputs all had to cross the SRAM
pair. Not kept.

Trial 2: the port registers at the east edge (kept)
---------------------------------------------------

The region now holds only the registers on the port paths: the 64 output
registers, xout_valid, the read pointer, the count and the level (79 cells).
The entries stay beside the column 3 exports, and the 64 read words cross the
SRAM pair once, inside a full cycle. The placement script takes the region
from ``port_regions`` in the settings, and release 1.0 names none.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 layout
     - trial 2, tile hold margin 10 ps
     - trial 2, tile hold margin 16 ps
   * - cluster placement WNS, ideal clocks
     - -69.2 ps (at 943 ps)
     - 0.0 ps
     - 0.0 ps
   * - spine registers at the tree, SS min, mean, max
     - 479.1, 484.4, 524.2 ps (at 943 ps)
     - 461.2, 469.6, 530.5 ps
     - 481.9, 493.2, 536.4 ps
   * - global route overflow
     - 1208 / 0 (at 943 ps)
     - 1014 / 0
     - 792 / 0
   * - routed, flow's figures, setup / hold
     - +35.7 / +7.1 ps (at 943 ps)
     - +21.6 / +9.7 ps
     - +44.3 / +7.7 ps
   * - cluster sign-off setup / hold
     - -13.2 ps at 893 ps, hold not read
     - +36.0 / +9.5 ps
     - +50.8 / +7.7 ps (whole run)
   * - flat timing, func SS setup / FF hold
     - -10.7 ps at 893 ps, hold not read
     - +36.1 / +9.0 ps
     - +35.6 / +7.8 ps

Tile hold margin (kept)
-----------------------

The tile's first layout at 893 ps signed off with setup +39.0 ps and hold
+5.5 ps. The routed hold (+6.0 ps in the flow) had lost 4 ps from the
repaired tree, and flat timing reads a tile's hold a few ps worse than the
tile alone. The grade repairs hold with a 16 ps margin instead of 10 ps:
routed +26.3 / +9.2 ps in the flow, and the whole sign-off of the tile gave
setup +29.2 ps and hold +8.2 ps.

Other reports read, not acted on
--------------------------------

- Register tree depth. The grade's tree reaches the spine's registers at a
  mean of 493 ps at SS with 463 buffers (349 BUFx8, 72 BUFx12, 42 BUFx16f).
  The tile branch alone needs 276 ps to the tile pins (port buffer, root,
  half and column buffers) and the tile's own 230 ps behind them, and the
  balance step delayed the tile branch, not the registers
  (``cts_balance.rpt``: +17.7 ps before, -13.2 ps after at SS). A shallower
  register tree therefore gains only what the tile branch can follow. Two
  trees were built from the grade's scan database and compared at the tree
  stage (not kept):

  .. list-table::
     :header-rows: 1

     * - tree
       - spine registers, SS min, mean, max
       - tile registers, SS mean
       - flow setup / hold at the tree
     * - grade (leaves of 40, BUFx12 root)
       - 481.9, 493.2, 536.4 ps
       - 506.4 ps
       - +10.9 / +10.0 ps
     * - leaves of 64
       - the same tree
       - 506.4 ps
       - +10.9 / +10.0 ps
     * - leaves of 64 within 80 um, BUFx16f root
       - 465.9, 479.2, 519.4 ps
       - 477.3 ps
       - +6.8 / +9.7 ps

  The third tree is 14 ps shallower at the spine and 29 ps at the tiles,
  which takes about 2 ps of derate off a crossing path, and the flow's
  setup at the tree fell by 4 ps. Neither was worth a new layout.
- Program SRAM read paths into the bundle pins, with the SRAMs' 10% derate,
  had +165.7 ps in flat timing of the release 1.0 layout at 893 ps, and were
  not the limit.
- Threshold voltage and mapping in the tile. The tile met 893 ps with
  synthesis and repair as in release 1.0, so no cells were swapped and no
  delay mapping was asked for.

The grade's whole run
---------------------

With both changes, one ``make signoff-fast THREADS=8 SIGNOFF_FLAGS=--record``
in the working build gave SIGNOFF PASS for lea_tile_fast (28 checks) and
lea_cluster_fast (30 checks) in 35 min 27 s. Of its 28 steps, 27 passed.
handoff-bad failed on a shell syntax error of the hand-off manifest, which
make's call had been given as one argument, and was mended in the next
commit. The tile's hold is the thinnest margin of the grade (+8.2 ps at FF,
+7.8 ps in flat timing). The trials were judged by sign-off's timing groups
and by flat timing in the functional mode only.
