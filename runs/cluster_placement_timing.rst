Cluster placement timing
========================

The first placement of the cluster (tile as a hardened block, 10,223 spine
cells) missed setup at the slow corner with ideal clocks:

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
   * - 1
     - value store inputs selected by the window's registered enable, not by the issue decode
     - -31.4
     - -113.0
   * - 2 to 7
     - level copy of the output FIFO count, per-column owner and hit registers, registered window enables, per-column read-back, program word merge at the SRAM pins
     - -17.4 to -255.3
     - see the notes
   * - 8
     - as 7, without the write-select register
     - -9.8
     - -9.8

The worst path of the first placement ran from the program SRAM of tile
(1, 0) through seven wire buffers and six gates to column 0's value store::

    g_tile[4].u_imem.u_ram/rd_out[115] ... g_column[0].u_vstore.u_unknown/we_in
    922.7 data arrival, 863.0 required, -59.7 slack

Its select between the sequencer and the AHB window used the issue decode of
the SRAM's output, though the window reaches a store only while the
sequencer is stopped. Selecting by the window's registered enable took the
SRAM's output off the select. The remaining misses were wire, not depth: the
output FIFO's count sat in the middle of the die because the sequencer read
it, each column's store decode sat beside shared owner registers, and every
SRAM's read-back crossed the die to the register block. Each got a register
near its loads. Placement regions for the columns made every seed worse
(run 6) and were dropped.

Over 24 placement seeds the final RTL met -10 ps in 20 and averaged
-9.0 ps, against -84.8 ps over 12 seeds for the first. Only AHB wait states
changed: a window read takes one more core cycle, and program and value
store writes one less. Not checked by the bench at that point: the last
read-back change, which the cluster bench covered once it was complete.
