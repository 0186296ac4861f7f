Reset assertion at a clock edge
===============================

Every cluster level now takes each synchronized reset at a clock edge of
its own domain. The synchronizer was changed at commit 23a1365, a test that
fails on the old one was added, and every cluster level was laid out again
and signed off. The tiles did not change.

Cause
-----

``lea_reset_sync`` cleared both of its stages from the pin, so each
synchronized reset fell at any point of the clock period, while every
reader takes it as synchronous data. Flops that must agree could then take
the assertion at different edges, through skew between their input cones or
clock pins, or a fall inside a setup window. Where the reset does not clear
all the state that those flops feed, the disagreement stayed:

* a fabric reset in the cycle in which the bridge issued a request could
  leave ``core_busy`` set with no request in flight, which held the AHB port
  in wait states until a core reset;
* a core reset while the slave waited for a read could end the transfer
  with OKAY and data 0, or with a one-cycle error;
* a core reset as a tile's export stage registered a value store write could
  write a word made of two bundles' halves, or write at a mixed address.

The constraints bounded only the delay from the reset pins to the
synchronizers, not the spread between readers, and a zero-delay simulation
cannot show it.

Fix
---

The pin now passes through both stages on both edges, and the output
changes only just after a rising edge of its clock: it is 0 from the second
edge after the pin falls, so registers take their reset values at the
third, and release is unchanged. The first form (commit 23a1365) had stages
without a clear and a select for the test_mode bypass. Its first whole
sign-off on lea_cluster failed the crossing check::

   fail reset/core_rst_n: core_rst_n reaches g_tile[0].u_tile.core_rst_n, which is no flip-flop, ... and 357 more

Synthesis had mapped the select onto an OA222 that keeps the redundant term
(pin | stage), so the pin reached the output even with test_mode at 0. The
bypass is now an OR with test_mode & pin, as it was before the change, and
the pin clears the stages only while test_mode is 1 (commit f13db93). In
functional mode the stages have no clear and the pin reaches only the first
stage's D, and the crossing check passes.

That layout then passed its whole sign-off (SIGNOFF PASS, 30 checks, 1,564
s), but the project's placed check failed on four unconstrained endpoints,
the D pins of the four first stages. The reset pins had no input delay, so
the one-period bounds from them had no start and timed nothing; the old
stages' clears were no endpoint of that check. Each func SDC now gives both
pins an input delay of 0 at each clock's ideal edge, so the bounds time the
pins' wires to the first stages (c3a955e). A first try (6788dfd) took the
input delay at each clock's mean tree arrival, as the ports' budgets do: the
reset wires then had about 345 ps, timing-driven placement pulled on them,
and the lower-power cluster missed setup by 55.9 ps at global route on a
program write path, so its detailed route did not start.

The stages stay out of the scan chains (``*reset_stage*``). The
specification (Resets), the interface reference (Tile ports, Resets) and the
integration notes give the edges. 20 ns still covers assertion and release:
irq after a core reset is the last port to take its value, at the fourth
fabric_clk edge.

Tests
-----

``make reset-skew`` (bc688d0) synthesizes the slave, the bridge with its two
synchronizers, the two domain synchronizers, two tile export stages and the
value store access to generic cells, gives every flop an input delay of its
own (0 to 49 ps shared by each 16-bit slice and 0 to 10 ps per flop), and
sweeps each reset pin's fall across the clock period around the three cases
above, 32 seeds in 14 s. ``make reset-skew-bad`` runs it on the old
synchronizer, kept as tests/cases/lea_reset_sync_async_clear.sv, and passes
only when all three symptoms appear.

.. list-table::
   :header-rows: 1

   * - case
     - trials
     - old synchronizer
     - new synchronizer
   * - AHB read across a fabric reset
     - 2,304
     - 71 hangs (16 of 32 seeds)
     - none fail
   * - AHB read across a core reset
     - 4,288
     - 178 failures: 49 OKAY with data 0, 95 HREADYOUT 1 with HRESP 1 in one cycle, 34 broken error responses
     - none fail
   * - two value store writes across a core reset
     - 2,304
     - 92 failures: 68 mixed words, 24 writes at a mixed address
     - none fail

With the skew cut to 1 or 2 ps the old synchronizer passes. Every failure
falls 5 to 55 ps before the edge of its case.

The cluster bench (8077116) counts each clock's edges after each pin change
and checks the ports from the edges that the interface gives, and now
requires an error response from the third fabric_clk edge after core_rst_n
falls to the second after it rises. Forcing one port off its reset value
for the one cycle after its edge fails each check. The bench passes 11 of
11 runs on lea_cluster and 12 of 12 on lea_cluster_eco, lea_cluster_lp,
lea_cluster_p512 and lea_cluster_p512_eco.

Layouts
-------

The tiles' RTL, constraints and scripts are unchanged, and lea_tile,
lea_tile_fast and lea_tile_lp passed their whole sign-off again with
``--release`` in the working checkout, every recorded figure equal. Each
cluster level was laid out again from synthesis at c3a955e, 4 threads a
stage, and lea_cluster_eco's functional ECO and lea_cluster_p512_eco's
metal-only ECO were made again on the new layouts by their scripts. The
layouts of the intermediate commits above were judged and dropped.

.. list-table::
   :header-rows: 1

   * - level
     - routed, by the router (setup / hold, ps)
     - after the ECO stage
   * - lea_cluster
     - +44.3 / -0.0
     - +44.3 / +13.7, 2,354 nets routed again
   * - lea_cluster_fast
     - +26.0 / +10.0
     - unchanged (hold above its floor of 8 ps)
   * - lea_cluster_eco
     - the functional ECO on lea_cluster
     - +44.3 / +13.7; 83 cells added, 25 removed, 222 nets with new pins
   * - lea_cluster_lp
     - +15.8 / +9.8
     - +15.7 / +16.4, 3,108 nets routed again
   * - lea_cluster_p512
     - +63.4 / +10.1
     - +62.7 / +17.9, 4,268 nets routed again
   * - lea_cluster_p512_eco
     - the metal-only ECO on lea_cluster_p512
     - see below

The shared ECO stage used to leave a routed cluster alone unless a slack was
negative. It now repairs hold whenever it is under the level's floor, 8 ps
unless a grade sets more, and up to that floor where it lies above the
usual 10 ps margin. The 1.12 GHz grade's first new layout had routed with
3.1 ps (sign-off's slack check: 3.6 ps), and a lower-power layout with 10.1
ps on the router's extraction read 5.4 ps at sign-off, under its 8 ps goal,
so lea_cluster_lp sets a floor of 15 ps, as lea_cluster_p512's own repair
does. One intermediate lea_cluster layout failed sign-off's clocks check on
one leaf (92 ps of clock slew at TT on the xin_ready and count[0] flops, 54
um from their buffer); the flow has no check of its own for the clock slew
at TT, and the final layouts pass sign-off's.

lea_cluster_eco's plan on the new base changes 7 endpoints; the ECO added 83
cells and removed 25, within the level's goals of 146 and 34, and sign-off
counts 327 nets rerouted against 782. The frozen check's exceptions are the
plan's removed cells and new registers, whose generated names follow the
base's netlist, so the list now names the new plan's 25 cells and 4
registers (51ba9f3); with the old list the first run failed frozen.

Each new synthesis of lea_cluster_p512 regroups the terms that the known
break's plan reads by function, so the plan was mapped again on each base.
On the final base it takes the synchronizer's output as before, settled as
an AND3 (a spare AND4 with one input tied) of the base's idle2 & idle1 with
two QN nets, the IRQ_EN read select as an AND3 of the base's offset term, and
the ID select as a NAND3 with an inverter. It takes 33 of 525 spares and
touches 76 nets (30 new, 28 that gain a pin, 18 that lose one), two more
than on release 1.5's base; the level's rerouted-nets ceiling, which is the
plan's count on its base, is 76. All 13,535 endpoints agree with the
synthesis of the patched RTL, and the doctored patch still fails. The
metal-only route closed with no router marker off M9, and every new next
state has at least +102.2 ps of setup at SS and +63.5 ps of hold at FF
(reports/eco_paths.rpt); the finish session warns of 8 places where a
touched net runs inside the spacing of a clock net's non-default rule,
which the held clocks lose in the routing sessions. Setup and hold of the
level by the router are +62.6 and +17.9 ps.

First sign-off
--------------

Each level was signed off whole with ``--record`` in the working checkout,
one run at a time at 14 threads, on the layouts of c3a955e. The record rows
of each level in runs/signoff.csv are renewed, and the excerpts are in
signoff/reports/head/.

.. list-table::
   :header-rows: 1

   * - target
     - verdict and steps
     - figures
   * - ``make signoff``
     - lea_tile and lea_cluster SIGNOFF PASS (30 checks); 32 of 32 steps, 1,725 s
     - setup +51.9, hold +13.2 ps; flat +40.5 / +8.4 ps; 151.4 mW; grid 1.35%, worst tile instance 1.78%; mutants 29 of 30, 20 of 20
   * - ``make signoff-lp``
     - lea_tile_lp and lea_cluster_lp SIGNOFF PASS (31 checks); 36 of 38 steps, 1,866 s
     - setup +24.4, hold +16.0 ps; 142.7 mW (goal 143.1); grid 1.35%, worst tile instance 1.77%; mutants 27 of 30, 20 of 20. Flat timing fails (setup +14.6 ps against 20) and so does the clock insertion (503.4 / 361.8 / 281.6 ps against 459 / 327 / 252 ps within 10)
   * - ``make signoff-p512``
     - lea_tile_lp and lea_cluster_p512 SIGNOFF PASS (31 checks); 25 of 27 steps, 1,720 s
     - setup +65.6, hold +17.1 ps (goal 10); flat +60.8 / +4.2 ps; 148.7 mW; grid 1.29%, worst tile instance 1.81%; mutants 27 of 30, 20 of 20. The clock insertion fails (473.3 ps at SS against 459 within 10), and its failing case, which moves the reference by 20 ps, misses its planted fault
   * - ``make signoff-eco``
     - lea_tile and lea_cluster_eco SIGNOFF PASS (31 checks); 32 of 32 steps, 1,581 s
     - setup +51.9, hold +13.2 ps; flat +40.6 / +8.4 ps; 83 cells added, 25 removed, 0 moved and resized, 327 nets rerouted (at most 146, 34, 0, 0 and 782); 151.4 mW; grid 1.35%, worst tile instance 1.78%; mutants 29 of 30, 20 of 20
   * - ``make signoff-p512-eco``
     - lea_tile_lp and lea_cluster_p512_eco SIGNOFF PASS (31 checks); 24 of 26 steps, 1,654 s
     - setup +65.5, hold +17.3 ps (goal 8); flat +59.4 / +4.7 ps; 0 cells added, removed, moved or resized, 76 nets rerouted (at most 76); 148.7 mW; grid 1.29%, worst tile instance 1.81%; mutants 27 of 30, 19 of 20 (control 103). The base's clock insertion fails as at lea_cluster_p512, with its failing case
   * - ``make signoff-fast``
     - not run
     - sign-off's slack check on the new layout fails removal in shift mode at FF by 0.26 ps, from fabric_rst_n to the clear of u_fabric_rst_core's first stage::

          fail removal/shift/FF: -0.000257 ns (at least 0), fabric_rst_n to u_ahb_bridge.u_fabric_rst_core.reset_stage1_q$_DFF_PP0_/RESETN; 2 of 8 endpoints miss

The lower-power cluster's tree reached the tiles' clock pins at 282 ps at
SS in the layouts of c3a955e, in lea_cluster's as well (insertion 474.8
ps), against 244 to 252 ps in the layouts of f13db93; the 1.12 GHz grade and
the derivative stayed at 244 and 241 ps. The second round below finds the
cause.

``.ci/run`` in a fresh clone of bdf9d55 with an emptied environment passed
1 and 36 steps in 864 s, with reset-skew and reset-skew-bad among them.

Second round: removal floor and clock tree
------------------------------------------

Removal. The first sign-off of lea_cluster_fast missed removal by 0.26 ps
at the clear of u_fabric_rst_core's first stage, where the routed layout had
13.4 ps on the router's extraction. In the shift constraints the pin's input delay is
the mean clock arrival, which sign-off takes at a reference register of its
own, 16 ps earlier than the router's. The shared ECO stage now reads removal
at every asynchronous clear and set pin, counts a routed cluster clean only
from 25 ps up, and puts a BUFx2 ahead of the pins of a clear net below that
(commit 7695029). On lea_cluster_fast it added one buffer ahead of four
clear pins (13.4 to 25.6 ps, and 1,560 nets rerouted by the repair that the
stage then made); lea_cluster and lea_cluster_lp came out byte for byte as
before, their hold repair having already left 40.0 and 43.4 ps.

Clock insertion. The cause is the tree builder's skew limit of 30 ps. Its log
on each cluster says that it kept back 53 to 55 ps for legalizing and
routing, more than the limit, and it built the register tree 476
to 504 ps deep on lea_cluster and 497 to 519 ps deep on lea_cluster_lp, with
28 and 22 ps of skew. The spine's registers then lay 17.5 and 23.0 ps behind
the tiles' at SS, and the branch balance put a 31 ps step ahead of the
tiles, so that the insertion, which the spine's port registers set, stayed
where the tree had put it. Clock tree trials from the same placement, one
setting at a time, read at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - lea_cluster_lp, clock tree stage
     - register tree, as the builder reports it
     - balance steps
     - tile pins, mean at SS
     - spine and tile registers, mean at SS
   * - skew limit 30 ps (as laid out at c3a955e)
     - 496.8 to 518.8 ps, skew 22.0 ps
     - one ahead of the tiles
     - 282.5 ps
     - 517.8 / 525.8 ps
   * - sink clusters of 60 (``-sink_clustering_size``)
     - unchanged: the leaves stay bounded by the slew aim
     - as above
     - 282.5 ps
     - 517.8 / 525.8 ps
   * - skew limit 60 ps
     - 374.7 to 404.2 ps, skew 29.4 ps
     - three ahead of the spine's registers
     - 248.6 ps
     - 487.8 / 491.9 ps
   * - skew limit 60 ps, no root buffer on the tile branch
     - as above
     - one ahead of the spine's registers
     - 237.3 ps
     - 471.6 / 480.6 ps
   * - skew limit 60 ps, tile branch's root fed from the port's net
     - as above
     - two ahead of the spine's registers
     - 241.8 ps
     - 477.7 / 485.1 ps

Dropping the branch's root buffer left the root's wire on the port buffer
and gave 11 ps at SS but nothing at FF; feeding the root from the port's net
gave 7 ps at both. The estimate of the clock tree stage does not foretell the
routed insertion closely: the mean clock arrival of the 145 registers at the
core ports by the router's extraction lay 10 to 29 ps under the stage's
estimate in these layouts, so each candidate was routed and read there
(``find_timing_paths`` from and to the core ports, a one-off probe, not
kept). Routed, lea_cluster_p512 with the skew limit alone came out at 445.1
ps at SS, and with the root fed from the port's net at 452.3 ps; lea_cluster_lp
with both at 458.8 ps (SS) and 250.0 ps (FF).

The skew limit is now 60 ps for every cluster level but lea_cluster_fast,
which keeps 30 ps, and the lower-power tile's levels feed the tile branch's
root from the port's net (commits c09bbb4 and efc2ba7). lea_cluster_fast's
clock tree and ECO databases, and those of lea_cluster_lp and
lea_cluster_p512 after the default changed, came out byte for byte as
before. The known break's plan resolved unchanged on the new
lea_cluster_p512 and touches 75 nets (30 new, 27 that gain a pin, 18 that
lose one); the ceiling was set to 75 before its layout (8b7a5f6). The
metal-only route closed with no router marker off M9, with 6 places where a
touched net runs inside a clock net's non-default spacing. lea_cluster_eco's
plan on the new lea_cluster removes 26 cells and adds 79 with 4 registers,
and the frozen exceptions follow it.

.. list-table::
   :header-rows: 1

   * - level
     - ECO stage, by the router (setup / hold / removal, ps)
     - port registers' mean clock arrival by the router, SS / FF
   * - lea_cluster
     - +35.6 / +12.2 / +31.7, 1,888 nets routed again
     - 456.7 / 248.1 ps (512.6 at SS by the stage's estimate)
   * - lea_cluster_fast
     - +27.8 / +12.3 / +25.6, 1,560 nets routed again
     - not read
   * - lea_cluster_lp
     - +26.9 / +18.0 / +26.3, 3,650 nets routed again
     - 458.8 / 250.0 ps (505.8 / 281.6 before)
   * - lea_cluster_p512
     - +47.4 / +17.4 (its own repair), 4,410 nets routed again
     - 452.3 ps at SS (467.9 before)

Second sign-off
---------------

Each level was signed off whole with ``--record`` in the working checkout,
one run at a time at 10 threads. The record rows in runs/signoff.csv are
renewed, and the excerpts are in signoff/reports/head/.

.. list-table::
   :header-rows: 1

   * - target, layout
     - verdict and steps
     - figures
   * - ``make signoff-fast``, c3a955e with the ECO of 7695029
     - lea_tile_fast and lea_cluster_fast SIGNOFF PASS (30 checks); 32 of 32 steps, 1,698 s
     - setup +37.7, hold +9.6 ps; removal in shift mode at FF +11.2 ps; flat +5.8 / +8.2 ps; 158.4 mW; grid 1.42%, worst tile instance 1.86%; mutants 29 of 30, 20 of 20
   * - ``make signoff-lp``, c09bbb4
     - lea_tile_lp and lea_cluster_lp SIGNOFF PASS (31 checks); 38 of 38 steps, 2,406 s
     - setup +38.1, hold +17.6 ps (goals 20 and 8); flat +27.1 / +13.5 ps (goals 20 and 8); insertion 458.3 / 326.5 / 252.1 ps; 142.07 mW (goal 143.1); grid 1.30%, worst tile instance 1.76%; mutants 27 of 30, 20 of 20
   * - ``make signoff-p512``, c09bbb4
     - lea_tile_lp and lea_cluster_p512 SIGNOFF PASS (31 checks); 27 of 27 steps, 2,538 s
     - setup +60.0, hold +17.0 ps (goal 10); flat +51.8 / +0.9 ps; insertion 457.1 / 325.7 / 253.2 ps, and its failing case fails on its planted fault; 148.63 mW; grid 1.44%, worst tile instance 1.81%; mutants 27 of 30, 20 of 20
   * - ``make signoff-p512-eco``, the plan on c09bbb4's base
     - lea_tile_lp and lea_cluster_p512_eco SIGNOFF PASS (31 checks); 26 of 26 steps, 2,347 s
     - setup +59.9, hold +17.0 ps (goal 8); flat +50.0 / +1.6 ps; insertion 457.3 / 325.8 / 253.3 ps; 0 cells added, removed, moved or resized, 75 nets rerouted (at most 75); 148.63 mW; grid 1.44%, worst tile instance 1.81%; mutants 27 of 30, 19 of 20 (control 103)
   * - ``make signoff``, efc2ba7
     - lea_tile and lea_cluster SIGNOFF PASS (30 checks); 32 of 32 steps, 2,309 s for the cluster's run
     - setup +40.7, hold +12.1 ps; flat +38.5 / +8.4 ps; port registers' mean clock arrival 465.5 / 332.0 / 256.1 ps; 151.69 mW; grid 1.36%, worst tile instance 1.78%; mutants 29 of 30, 19 of 20 (control 98)
   * - ``make signoff-eco``, its plan on efc2ba7's lea_cluster
     - lea_tile and lea_cluster_eco SIGNOFF PASS (31 checks); 32 of 32 steps, 3,047 s for the cluster's run
     - setup +40.2, hold +12.1 ps; flat +36.7 / +8.4 ps; 79 cells added and 26 removed (at most 146 and 34), 0 moved or resized, 324 nets rerouted (at most 782); frozen, with the exceptions of the plan; 151.71 mW; grid 1.36%, worst tile instance 1.78%; mutants 29 of 30, 20 of 20

lea_cluster and lea_cluster_eco were signed off at e9d3930 on a build made
from an empty build folder: the tiles and every cluster level were laid out
anew at 4 threads, and lea_cluster's ECO database came out byte for byte as
laid out at efc2ba7. The flow had left control mutant 98 of lea_cluster
alive, the reset of stage_first held off, as at release 1.3's lower-power
level; ``make formal-stage-first-base`` proves that it changes no output of
the sequencer on release 1.0's sources (57 s). ``make handoff`` and ``make
handoff-eco`` then wrote and read back both levels' views. The tile's
read-back equals release 1.0's, and the cluster's comes within 1.6 ps of
sign-off in setup and hold at each corner. Its outputs read 15 to 39 ps
below sign-off's, as for the earlier releases (runs/handoff_views.rst).

``.ci/run`` in a fresh clone of dda6739 with an emptied environment passed
1 and 38 steps, but in 1,791 s: the second lane ran all but the cluster's
checks, which ended at 866 s. Its longest steps were the tile's early
sign-off (386 s) and the ECO level's bench (347 s). Six steps that share no
stage with the second lane moved to the first (096263a), and a fresh clone
of 096263a passed 6 and 33 steps in 1,394 s, with the first lane at 1,324 s.
With the derivatives' proofs added, all proof steps close the second lane
one at a time (88afc50), and a fresh clone of 88afc50 with an emptied
environment passed 6 and 34 steps in 1,363 s.

At 096263a, on the same fresh build, ``make signoff-fast`` ran again with
``--record`` at 14 threads (1,133 s for lea_tile_fast, 2,133 s for
lea_cluster_fast) and passed 32 of 32 steps with every figure of both
levels equal to its record, so runs/signoff.csv did not change. ``make
handoff-fast`` then wrote and read back both levels' views. The tile reads
within 0.6 ps of sign-off in setup and hold at each corner, and the cluster
in hold. The cluster's setup from the views is 12 to 34 ps under sign-off's,
because its worst path there is the xin_ready output, which sign-off counts
among the output budgets.

``make signoff-lp`` followed in the same way (1,093 s for lea_tile_lp,
2,725 s for lea_cluster_lp) and passed 38 of 38 steps, again with every
figure equal to its record. ``make handoff-lp`` read both levels back within
0.8 ps of sign-off in setup and hold at each corner, but for the tile's
setup at SS (26.9 ps from the views, 24.0 ps signed off).

lea_cluster_p512 and lea_cluster_p512_eco were laid out on the fresh build
as well, the known break's metal-only route again with no router marker off
M9. ``make GRADE=p512 signoff`` at f99af40 and ``make GRADE=p512_eco
signoff`` at f161e20, each with ``--record`` at 14 threads after the other
steps of its make target, passed 27 of 27 and 26 of 26 steps (2,765 s and
2,299 s for the cluster's run). Every figure equals its record, and so do
the flat figures and the drop per tile instance. ``make handoff-p512`` and
``make handoff-p512-eco`` read each cluster back within 1.2 ps of sign-off
in setup and hold at each corner, with outputs 14 to 43 ps below, as for
the other levels.

Release run. A fresh clone of c066674 with an empty build folder laid out
lea_tile and lea_cluster at 4 threads, and both ECO databases came out byte
for byte as in the working checkout. ``make signoff`` with ``--release`` at
14 threads then passed both levels (1,329 s for lea_tile, 2,124 s for
lea_cluster) and all 32 steps, with every recorded figure equal to
runs/signoff.csv, and ``make handoff`` wrote and read back both levels'
views (signoff/reports/head/release_run.txt). The same clone then laid out
lea_tile_lp and lea_cluster_lp, again byte for byte as in the working
checkout. Their ``--release`` run was stopped after two minutes, before any
verdict, to leave the machine to CI.

lea_cluster_p512's flat hold at FF is +0.9 ps: the xout_data output ports,
whose register is clocked at 237.4 ps, against the port's 0 ps hold budget,
which the flat run takes at the clock of a tile register (281.4 ps), the
reference nearest the mean over all registers. At the level the reference
is a spine register and the ports hold +17 ps.

Not done
--------

* lea_cluster_p512's flat hold at FF is +0.9 ps, and lea_cluster_p512_eco's
  +1.6 ps, under the 10 ps of release 1.5's review (Design review, M2); the
  levels' own hold is +17.0 ps. The worst paths are the xout_data output
  ports read against a tile register's clock, as above.
* lea_cluster_fast's flat setup at SS is +5.8 ps (release 1.1: +35.6 ps),
  on the xin_ready output, and its flat hold in shift mode at SS +1.3 ps,
  from core_rst_n into u_core_reset's first stage. Both registers are
  clocked 87 ps after the tile register at which the flat run takes the
  port budgets. The grade has no flat floor.
* The clock tree stage's estimate of the port registers' arrival lay 10 to
  29 ps over the routed one, so the flow balances the spine against the
  tiles and does not aim at the insertion; the insertion check on the
  signed-off run is what holds it.
* Only lea_tile and lea_cluster have a ``--release`` run in a fresh clone
  at HEAD.
* The reset skew test models skew on each flop's input of a generic netlist,
  with zero-delay logic and no metastability, and stands in for the register
  block.
