Cluster clock trunk
===================

The cluster's core tree was about 500 ps deep at SS. The tree builder put the
eight tile clock pins on its macro tree five buffers deep (308 ps), and then
delayed the spine's registers by the tile's own insertion delay of 208 ps
behind them, down to depth 13. Port skew was 37.1 ps against its limit of
47.2 ps, and flat hold at FF was +7.4 ps.

The tiles now get a branch of their own. Their clock pins leave the clock net
before the tree is built, and the builder makes the register tree alone, with
leaves of up to 40 registers. A buffer at the spine's top edge under the
channel from the port then drives the register tree and the tile branch: a
root at the spine's centre, a buffer for each half and one for each column,
which drives the column's two tile pins. The branch's nets are routed at twice
the width and spacing, because wire delay dominates their 45 to 170 um spans
(the estimate of the branch fell from 319 to 273 ps with the wider rule). The
flow then puts BUFx8 delay buffers ahead of whichever branch is early, one at
a time, while the worse of the two corners' offsets shrinks
(``reports/cts_balance.rpt``)::

    start: spine - tile -56.3 ps slow, -31.2 ps fast
    clkbuf_register_delay_0: spine - tile -26.5 ps slow, -15.4 ps fast
    clkbuf_register_delay_1: spine - tile 3.0 ps slow, 0.2 ps fast
    clkbuf_tile_delay_2: spine - tile -27.8 ps slow, -15.8 ps fast
    clkbuf_tile_delay_2 taken back

Even so, the register tree alone is about 430 ps deep at SS, eight levels over
the 480 um spine, and the tile branch reaches the pins at 250 ps. Leaves of 40
registers took 60 ps off the register tree (405 to 416 ps against 463 to 475
with the default leaves, in the builder's own estimate). A maximum slew of
60 ps gave a similar gain with slews at 59.6 ps, and was not used.

The routed cluster was judged by ``signoff run --only
slack,clocks,electrical,parasitics`` (8 threads, 2.4 min) and by flat timing in
the functional mode at FF. The first column is the cluster's sign-off run at
commit a3a1f62. The third column also raised the flow's setup margin from 10 to
40 ps at the tree and at global route.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - tile branch
     - tile branch, setup margin 40 ps
   * - core clock insertion, SS (TT, FF)
     - 501.5 (358.4, 276.1) ps
     - 458.9 (327.2, 252.2) ps
     - not recorded
   * - clock skew
     - 44.8 ps
     - 39.2 ps
     - not recorded
   * - port skew, SS (FF), at most 47.2 ps
     - 37.1 (28.8) ps
     - 31.3 (16.1) ps
     - not recorded
   * - spine mean less tile mean, slow and fast, at the tree
     - -6.8 and -3.5 ps
     - +3.0 and +0.2 ps
     - +3.0 and +0.2 ps
   * - setup, SS
     - +49.1 ps
     - +37.3 ps
     - +42.9 ps
   * - hold
     - +9.2 ps
     - +9.0 ps
     - +6.8 ps
   * - flat hold, functional mode, FF
     - +7.4 ps
     - +8.4 ps
     - +6.9 ps

The tile branch is kept with the setup margin of 10 ps. Insertion fell by
43 ps, port skew gained 6 ps of margin at SS, and flat hold gained 1 ps. The
worst setup path is now an input path, xout_ready to the output register,
whose capturing register is clocked 38 ps before the mean arrival that the
input budget is referred to, and it still has 37 ps. The higher setup margin
bought 6 ps of setup for 2 ps of hold and was not kept.

Not run on the trials: DRC, LVS, IR, gate simulation and mutants. The
whole sign-off of the kept tree is the clean run recorded in the run table.
