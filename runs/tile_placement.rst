First placement of the full tile
================================

Synthesis, floorplan, scan swap, grid and placement of ``lea_tile`` at
``RF_DEPTH`` 20 were run with ``make place-tile`` (4 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 22,609 (3,316 flops, 0.7% SLVT)
   * - scan netlist area
     - 3,606 um2
   * - core
     - 109.8 x 73.2 um, die 111.9 x 75.3 um
   * - utilization after placement
     - 48.9%
   * - scan chains
     - four of 829 flops
   * - setup at SS, ideal clock, 5% derates
     - WNS 0, TNS 0

The worst slack was read out only at depth 16, where it was +75.7 ps. The ten
worst endpoints there were the per-entry ``differs`` registers of the resolve
stage, 12 to 15 cells deep from the lanes' result registers, with 75 to 82 ps
to spare. The loop through operand read, evaluate and resolve closes with the
changed flag reduced in the export stage, as the specification allows.

The first early sign-off, at depth 16, failed in ``sdc`` because the scan
ports had delays but no budget in the functional mode::

    fail input_delay/func: scan_in[0..3]: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0..3]: no [[timing.port]] gives output_ns

They now have 30% of the period, as in shift, and the early run ends PARTIAL
with nothing failed.

Not run at this point were the clock tree, routing, the shift-mode timing
report and IR drop.
