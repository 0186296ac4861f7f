Register file depth from the first synthesis
============================================

The tile was first estimated at about 24,000 cells with 16 register file
entries, and the specification allows 12 to 20. The first synthesis of the
full tile at the slow corner, with the project's constraints and synthesis
script, gave the counts below. Depths 12, 14 and 16 come from runs 4 and 8
of the tile flow notes, and 17 to 20 from a synthesis sweep (build/rfsweep).

.. list-table::
   :header-rows: 1

   * - RF_DEPTH
     - cells
     - flops
     - area (um2)
   * - 12
     - 17,564
     - 2,628
     - 2,545
   * - 14
     - 18,251
     - 2,800
     - 2,718
   * - 16
     - 19,727
     - 2,972
     - 2,946
   * - 17
     - 20,859
     - 3,058
     - 3,055
   * - 18
     - 21,962
     - 3,144
     - 3,188
   * - 19
     - 22,262
     - 3,230
     - 3,285
   * - 20
     - 22,609
     - 3,316
     - 3,364

No depth reaches the estimate, and 20 comes nearest, so ``RF_DEPTH`` is 20.
The tile bench's destinations beyond the register file were written for 16
unused addresses and wrapped into real entries at 20. They now wrap within
the twelve unused addresses, and all ten runs of the tile bench pass in the
tile's sign-off run at commit 1583c9a.

The larger register file grows the scan netlist from 3,162 to 3,606 um2. At
45% placed utilization this gives a tile of 111.9 x 75.3 um instead of the
97 x 65 um first planned, as finding R9 of the design review expected. The
core has been fixed at that size since (Matale-LEA specification,
Floorplan). The cluster outline follows from the tile, at 503.7 x 251.9 um
with 12 um channels.
