First whole sign-off of the tile
================================

The tile was taken through the clock tree, routing, the ECO stage, GDS and
its abstract views, then through one whole sign-off run. These are runs 5 to
13 of the tile's back-end notes, with 8 threads, and the sign-off took
9 minutes.

Clock tree
----------

With BUFx4, BUFx8 and BUFx12 the tree reached 254 to 263 ps of insertion at
SS, because the register file's twenty clock gates add a level. Six trees
were tried on one placement. BUFx8, BUFx12 and BUFx16f with a BUFx12 root
gave 214 to 232 ps, 17.8 ps of skew and the fewest hold buffers (668), and
were kept.

Electrical faults
-----------------

The first sign-off of timing and layout (run 10) failed ``electrical``::

    fail slew/func/SS: 13 pins over; worst u_regfile.g_entry[4].u_clock_gate.u_icg/SE 0.3425 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: bundle_valid

scan_en is held by case analysis in both modes, so repair skipped its net,
and one INVx1 drove 23 fF across 50 um to four clock gates' test enables.
bundle_valid fed an AND2 straight from the port. Repair now runs with the
case analysis on scan_en lifted after the tree and at global route, and an
input that reaches logic other than a register, buffer or inverter gets a
buffer.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - run 10, timing and layout
     - run 13, whole sign-off
   * - electrical
     - 10 of 13
     - 13 of 13
   * - setup, SS
     - met
     - +53.2 ps
   * - hold, FF
     - met
     - +8.4 ps
   * - clock latency, SS / TT / FF
     -
     - 208 / 147 / 112 ps
   * - clock skew, port skew, clock slew at TT
     -
     - 22 ps, 9.6 ps, 38 ps
   * - utilization
     -
     - 51.2%
   * - power at TT, workload run
     -
     - 10.55 mW

Run 13 failed ``structure`` on the unread header bits bundle_data[113:112]
(bnd_src, which the cluster's boundary select applies before the tile) and
``record``, for want of a row in runs/signoff.csv. Its IR figure, 0.275%, was
taken with every M6 pin as an ideal source rather than at the cluster's M7
landings, and so did not cover finding R11. An allowance for the two header
bits in the sign-off configuration, the row in the run table and the feed
points at the landings followed. The run at commit 1583c9a then ended in
SIGNOFF PASS with the same setup and hold and an IR drop of 0.284%.
