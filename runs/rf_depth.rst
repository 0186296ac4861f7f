Register file depth from the first synthesis
============================================

The plan put the tile at about 24,000 cells with 16 register file entries,
and allows 12 to 20. The first synthesis of the full tile at the slow corner,
with the project's constraints and synthesis script, gave the counts below.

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
the twelve unused addresses, and all ten runs pass.

The larger register file grows the scan netlist from 3,162 to 3,606 um2, so
the tile outline derived from it at 45% placed utilization is 111.9 x 75.3 um
instead of the planned 97 x 65 um (finding R9 already expected growth). The
cluster outline follows from it: 503.7 x 251.9 um with 12 um channels.
