Cluster placement timing
========================

The first placement of the cluster (tile as a hardened block, 10,223 spine
cells) missed setup at the slow corner with ideal clocks. Its worst path ran
from the program SRAM of tile (1, 0) through seven wire buffers and six gates
to column 0's value store::

    g_tile[4].u_imem.u_ram/rd_out[115] ... g_column[0].u_vstore.u_unknown/we_in
    922.7 data arrival, 863.0 required, -59.7 slack

Its select between the sequencer and the AHB window used the issue decode of
the SRAM's output, though the window reaches a store only while the
sequencer is stopped. Selecting by the window's registered enable took the
SRAM's output off the select, and that RTL is run 0 below.

The remaining misses were wire, not depth. The output FIFO's count sat in
the middle of the die because the sequencer read it, each column's store
decode sat beside shared owner registers, and every SRAM's read-back crossed
the die to the register block. Each got a register near its loads. Placement
regions for the columns made every seed worse (run 6) and were dropped. Run
numbers are those of the cluster timing notes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - first placement
     -
     - -59.7
     - -527.3
   * - 0
     - value store inputs selected by the window's registered enable
     - -31.4
     - -113.0
   * - 1
     - level copy of the output FIFO count, per-column owners, read selects
     - -45.3
     - -60.5
   * - 2
     - per-column read-back and reply cycle
     - -99.0
     - -264.7
   * - 3
     - registered SRAM enables
     - -17.4
     - -17.4
   * - 4
     - program word merge at the SRAM pins
     - 0.0
     - 0.0
   * - 5
     - or-ed store sources, window_wdata copies
     - 0.0
     - 0.0
   * - 6
     - column groups, take registered, placement regions
     - -255.3
     - -1308.5
   * - 7
     - run 6 without the regions
     - -19.6
     - -39.2
   * - 8
     - run 7 with take not registered (kept)
     - -9.8
     - -9.8

A single placement varies by tens of ps with its seed. Over 24 seeds the
RTL of run 8 met -10 ps in 20 and averaged -9.0 ps, against -84.8 ps over 12
seeds for the RTL of run 0. Only AHB wait states changed. A window read takes
one more core cycle, and program and value store writes one less.

The cluster bench was incomplete at that point. Its access, gaps and
reset_fabric runs failed with the same messages on the RTL before and after
these changes, and reset_core and reset_both failed on both after a reset in
traffic. The program word merge at the SRAMs was checked by the bench alone.
The finished bench passes on this RTL in the cluster's sign-off run at
commit a3a1f62.
