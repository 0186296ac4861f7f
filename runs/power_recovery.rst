Power recovery of the tile (release 1.3)
========================================

The lower-power build started from the breakdown of release 1.0's tile
(runs/power_breakdown.rst): 10.547 mW at the workload, 4.35 mW of it in the
clock network and about 1.0 mW in registers that reload the value they hold.
Each attempt below is listed with what was predicted before its run and
what was measured. Power at placement and after the clock tree was judged
with tools/power_estimate.tcl, which plays the workload's port activity
(build/lp/power/workload.vcd, the tile bench's sustained peak run on the
patched RTL) through the netlist at the typical corner. On the routed tiles
of release 1.0 and attempt 1 it read 10.537 and 10.187 mW, where sign-off
read 10.547 and 10.168 mW, so it was trusted to a few tenths of a percent.
The tile was built in build/lp/tile at 6 and 8 threads with the same result.

.. list-table::
   :header-rows: 1

   * - attempt
     - predicted
     - measured
     - kept
   * - 1: operand and select registers load only when their word can change
     - about -0.88 mW: -0.70 of clock pins (384 operand and 168 select flops that hold), -0.24 of leaf buffers, +0.06 for 24 gates and 28 flops; about +30 um2
     - 10.168 mW by sign-off (-0.38). Clock pins -0.68 as predicted, but tree buffers +0.16 mW (217 against 168)
     - yes, as the base of the next
   * - 2: placement and repair priced at the workload
     - the gated subtrees' buffers cut by lining their registers up
     - at the clock tree, from 10.086 mW: 9.805 with the workload priced and slack spent in placement and tree; 10.229 with registers lined up by clock; tree options worse (see below)
     - yes, the workload pricing
   * - 3: function registers and boundary-word change flags
     - about -0.44 mW: -0.33 for the two ports that read the boundary word (their operand flops and subtrees), -0.13 for 88 function flops, +0.02 for eight flags and a compare
     - at the clock tree 9.387 mW with attempt 2's settings (-0.42); routed 9.349 mW by sign-off, but setup +15.9 ps on the compare's path
     - yes
   * - 4: the compare's path shortened, margins for the goals
     - setup back over +20 ps for a few hundredths of a mW
     - 9.430 mW by sign-off, setup +24.0 ps, hold +13.5 ps, routed utilization 53.2%
     - yes, the release
   * - cluster: a fine balance of the tile branch
     - the tiles' 13.6 ps (SS) offset against the spine closed within a few ps
     - a BUFx16f ahead of the spine's registers left +10.0 ps, but moved the spine 21 ps later; BUFx24 on the tile branch made it 7 ps slower
     - no, release 1.0's tree and balance kept

Attempt 1
---------

The b and c operand registers and the read selects held their values in
nearly every cycle of the workload, so each group of them was given a clock
gate enabled only when its word can change. The gates worked as predicted:
the b and c groups that read entries 12 and 13 are enabled in 0.1% to 0.2%
of the cycles, and flop clock pins fell from 2.94 to 2.27 mW. The tree
builder, however, gave each gated group of 64 flops a root buffer and four
leaves, and six groups load every cycle (the a operands, which rotate over
three entries, and the two ports that read the boundary word). Their
subtrees draw about 85 uW each, where the same flops on the free tree drew
about 28 uW of leaf power.

.. code-block:: text

   attempt 1, routed    power 10.168 mW   clock pins 2.265   tree 1.545   gates 0.057
   release 1.0          power 10.547 mW   clock pins 2.941   tree 1.385   gates 0.028

Attempt 2
---------

The router can price the power of a test in placement and repair, from the
port activity of a VCD. Its trials were judged after the clock tree, each
from the same placement input, at the typical corner:

.. list-table::
   :header-rows: 1

   * - placement and tree settings
     - power, mW
     - setup at the tree, ps
     - clock buffers
   * - none (attempt 1)
     - 10.086
     - 28.4
     - 217
   * - registers lined up by clock
     - 10.229
     - 41.2
     - 225
   * - that, and the workload priced
     - 10.197
     - 39.3
     - 377
   * - that, and slack spent for power
     - 10.029
     - 26.7
     - 343
   * - workload priced and slack spent, in placement only
     - 9.913
     - 11.7
     - 259
   * - workload priced, in placement only
     - 10.096
     - 23.0
     - 351
   * - workload priced and slack spent, in placement and tree
     - 9.805
     - 16.1
     - 259
   * - sink clusters of up to 64 within 60 um
     - 10.536
     - 5.1
     - 386
   * - leaf slew aim of 75 ps
     - 10.098
     - 22.5
     - 214

Lining registers up by clock did not shrink the gated subtrees, and the
tree options added buffers. Pricing the workload saved 0.31 mW of
combinational power for 0.08 mW more clock power, and was kept
(tools/pnr_power_hooks.tcl in place, tree, routing and ECO). Its setup slack
at the tree was low, which attempt 4 deals with.

Attempt 3
---------

Two operand groups still loaded every cycle because their ports read the
boundary word, which the workload keeps constant, as a step does. The
boundary word is now compared with its register at the west port, and an
operand that reads it loads only after a change. The decode and lane
function registers load only when an issuing lane's function changes.

.. code-block:: text

   at the clock tree, attempt 2's settings
     attempt 2               9.805 mW
     attempt 3               9.387 mW   setup +0.7 ps (the compare, one flag, with reset)
   routed, sign-off (try 4)  9.349 mW   setup +15.9 ps, hold +13.1 ps

Attempt 4
---------

The compare's worst path ran from bnd_word through the input buffer, an
XOR, a 64-bit tree, the flag's synchronous reset and two hold buffers. The
compare was split into eight byte flags without reset (reset marks every
operand stale, so a flag is not read before it holds a compare). The
repair margin was set to the goal with 10 ps for routing, the routed tile
is repaired again below +22 ps setup and +10 ps hold, and hold keeps release
1.0's margin of 10 ps, since more put hold buffers on the west port's paths.

.. code-block:: text

   routed: setup 25.4 hold 7.9 slew 0 capacitance 0
   nets rerouted: 776
   after the eco: setup 25.7 hold 13.6 slew 0 capacitance 0

Sign-off then read 9.430 mW, setup +24.0 ps and hold +13.5 ps. The setting
cost 0.08 mW against try 4, which leaves 0.06 mW under the goal.

Cluster
-------

The tile's tree is 10 ps deeper at SS (mean register arrival 224.9 ps
against 214.8). The cluster's balance found the tiles' registers 13.6 ps
(SS) and 5.2 ps (FF) after its own, less than half its BUFx8 step, and
took the step back. Two fixes were tried and rejected: a pass with
stronger buffers put a BUFx16f ahead of the spine's registers, which left a
10.0 ps offset but moved the cluster's insertion about 21 ps later, over the
10 ps bound; and BUFx24 on the tile branch made the branch 7 ps slower,
since its input load slowed the port buffer. The tree is release 1.0's, and
the offset is checked by flat timing.

The figures above are those of the cluster's first layouts, whose pins the
pin placer ordered by the new spine netlist. The first whole sign-off run
failed frozen on them, and the cluster was laid out again with release
1.0's pins (Release 1.3 run, Before the release run). On that layout the
insertion is 461.0, 328.1 and 252.3 ps at SS, TT and FF, and flat over all
registers the tiles' mean clock arrival is 19.1 ps (SS) and 24.6 ps (FF)
after the spine's (a one-off script, not kept, read the arrival of every
register clock pin in the flat scene of flat timing).

Not done
--------

The a operand groups, which load every cycle in this workload, still pay
for their gated subtrees. Spine power was not worked on.
