Known break layout
==================

The route closes on release 1.5's second layout of the base (below, The
route closed). The sections before it record the first layout's trials.

The known break of ``lea_cluster_p512_eco`` is a metal-only ECO on the routed
``lea_cluster_p512``. The plan (``make GRADE=p512_eco p512-eco-plan``) maps
p512_eco/patch.txt onto 33 spare gates and 3 spare flops in islands 10 to 14
and touches 74 nets: 33 new nets, 22 nets of the base that gain a pin and 19
that lose one (8 old next-state nets and 11 island tie nets). The layout
stage (``make GRADE=p512_eco eco-cluster``) rewires the base, routes those 74
nets whole in a scratch session read from the DEF with the other 30,164 nets
held as special wiring, splices their routing back and times the result.

The route does not close. Its best result leaves 33 violations besides the
300 M9 spacing markers between the supply landing bars, which the base has
too and which sign-off's routing check leaves to DRC.

Cause
-----

Every marker left lies in islands 13 and 14 or on the M3 tracks between
them (x 240 to 252 um, y 148 to 158 um), where the spine's flops and the
forward registers of tile 2's west boundary fill M2 and M3. The router
reports pins shut in by held wires and more nets than tracks there. Three
entries of reports/metal_eco_drc.rpt::

   violation type: Short
           srcs: net:_17083_ net:eco_irq_en4_m
           bbox = (250.1590, 157.2480) - (251.2490, 157.2660) on Layer M2
   violation type: Short
           srcs: net:_01769_ net:eco_irq_low_n
           bbox = (249.2950, 148.3740) - (250.1510, 148.3920) on Layer M2
   violation type: Short
           srcs: net:_15504_ net:eco_id_high_n
           bbox = (249.7320, 149.7550) - (249.7500, 157.6130) on Layer M3

Most of the 22 M2 shorts are at the pins of island 14's AOI22 (irq_en4_m)
and island 13's NAND3 and OR2 (irq_low_n, id_high_n), between the ripped
irq_write net ``_17083_``, the island 14 tie net, the address bits' QN nets
(``_01769_``, ``_01772_``, ``_04589_``) and the held nets beside them. The M3
shorts are three nets (``_15504_``, ``_17083_``, ``eco_id_high_n``) on one
track at x = 249.74 um from island 13 up to island 14. A short against a
held net can't be mended by the router, because the held wires are fixed.

Stage fixes
-----------

The stage as committed before this record held the wiring of nets that only
gain a pin as special wires of the same net. The router then found no way
into six pins of AO332 and OA332 cells on those nets and stopped. The edit
now removes the wiring of every touched net and the scratch session routes
each of them whole, which is the configuration of the 33 violations.

The finish step timed every ``D`` pin that the edit connects. The AND2 on an
AND4 stand-in has its tied input on pin D, which is no endpoint, and the
timing query found no path to it and stopped. Only registers are timed now.
Each new next state then has at least 59 ps of hold at FF, against the
level's goal of 8 ps.

Trials
------

Counts are the router's violations without the M9 landing markers, from
reports/metal_eco_drc.rpt. Every trial used the plan of commit d273284
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - violations
     - note
   * - wiring of nets that gain a pin held as special wires of the same net
     - stopped
     - no access to 6 pins of AO332 and OA332 cells
   * - that wiring kept as regular wires
     - 69
     - 41 M2 and 5 M6 shorts, the M6 ones along ``net3256``'s trunk to x = 304 um
   * - that wiring kept as regular wires marked FIXED
     - 155
     - the router still moved it
   * - every touched net routed whole (kept)
     - 33
     - 22 M2 shorts, 6 M3 shorts, 4 end-of-line, 1 open on the island 13 tie net
   * - kept, with a second detailed_route call
     - 36
     - the second call opened new knots
   * - kept, at set_effort high
     - 33
     - the same wires
   * - kept, tie nets that only lose pins trimmed and held
     - 76
     - the cut tie wiring was held in the islands and blocked the new pins
   * - kept, 50 nets over 6 um held to M4 to M6
     - 57
     - set_net_routing; the pins are still reached on M2 and M3
   * - kept, the ten nets of the last shorts as first nets
     - 41
     - ``_17083_``, the island 14 tie net and the nets that short with them
   * - plan with gates moved between free spares while their wire shortens
     - 103
     - irq_known left island 8 for island 12, and islands 10, 12 and 14 took more pins
   * - the base routed again with 40% of M2 to M4's global capacity kept free around every island (unkept copy of the route stage)
     - 44
     - a new base and plan; the reserved capacity did not reach the tracks at the pins
   * - the same with 70%
     - 202
     - worse

Held nets
---------

``make GRADE=p512_eco p512-eco-held`` compares each NETS entry of the layout
with the base's. With the kept configuration every one of the 30,164 nets
that the plan leaves alone is equal, byte for byte, and only the 74 touched
nets differ. ``p512-eco-held-bad`` moves a wire of the held port net
``xout_valid`` and the check fails on it.

The level's sign-off file now bounds the rerouted nets at the plan's 74.

Not run
-------

The GDS merge and sign-off's routing, frozen, equiv, rtl, slack and placement
checks were not run, because the route does not close. Three ways are left
that this record did not try. The touched nets of the base can keep their
wiring and take a branch only to their new pins, which needs an anchor on
the held wiring that the router accepts. The plan can take gates out of
islands 13 and 14 for the islands' free types in island 10 and 11, or read
copies of the address bits that lie outside the spine's centre. As a change
of the base, its route can keep routing room free around the control
islands, which the base itself would then have to be signed off again for.

The route closed
----------------

Two causes were read off the first layout. The spares stood in the spine's
densest logic with no room kept round them: 15 to 20 connected pins per
um2 around islands 10 to 14, against under 2 in the sparse parts of the
spine, and every output pin of a spare that the patch takes had one to
three other nets' M2 wires over it. And the flow's router stopped early:
its detailed_route ended after 9 to 10 rounds with "the count falls too
slowly", although the M3 track at x = 249.74 um, on which it left three
touched nets shorted over 9 um, carried no held wire or via at all between
y = 148 and 158 um. Spreading the gates onto islands in sparse parts of
the spine (islands 1, 2, 4, 10 to 14 and 20 skipped) gave 263 markers and
-454.7 ps of setup, since the new wires then crossed 60 um and more.

Each change below was judged on the same plan, by the markers off M9 that
the route left:

.. list-table::
   :header-rows: 1

   * - base
     - route
     - markers left
   * - first layout
     - the flow's router (committed stage)
     - 33
   * - first layout
     - the flow's router after ``finish_route``
     - 33
   * - first layout
     - the flow's router in the database, every other net under dont_touch, up to M7
     - 1,453
   * - first layout
     - OpenROAD's detailed router on the held layout, stopped after 50 of 64 iterations
     - 21 to 29 from the 20th iteration on (14 at the 7th)
   * - halos round the islands (commit 5540711)
     - the flow's router
     - 30
   * - halos
     - OpenROAD's detailed router, stopped after 60 of 64 iterations
     - 3 from the 7th iteration, then 3 to 13
   * - halos
     - OpenROAD, 12 iterations, then the flow's router and ``finish_route`` on its wires
     - 3 by OpenROAD's count (23 by the flow's check), then 0

The halos (flow/cluster/p512_spares.tcl) keep each island's rows and 1.5
um and two rows round them free of logic: placement blockages, a global
placement that goes on from where the cells stand, the islands put into
the cleared boxes with two free sites between cells, and the halo ring
blocked through every later stage. The reach and the control units' islands
hold (38.9 um, four or five islands within 30 um of each unit; the floorplan
check and its failing cases pass). Setup at the level on the flow's
extraction fell from +74.1 to +38.5 ps (the incremental placement is not
timing-driven, and placement's ideal-clock slack went from -3.0 to -67.5
ps); hold is +16.8 ps.

The layout stage now runs the route in OpenROAD, stopped after 12
iterations, and goes on from its wires with the flow's router and
``finish_route`` (flow/cluster/metal_eco_route.tcl, metal_eco_mend.tcl), the
held nets special wiring in both; both are pinned to 4 threads. In the
working checkout at commit 9aa6a61 (build at 4 threads) the stage took 17.6
minutes and the finish's check of the whole spliced layout found no marker
but the base's 300 on M9.

The plan then changed once more (commit a4c027c, below, The plan's reset
copies), and the figures here are those of that plan on the base with
filled halos, in the working checkout: the route again left no marker off
M9 (OpenROAD 3 from its 7th iteration, the mend 0), the held nets are equal
to the base's (30,808 of 30,848 nets; the other 40 are touched), and each
new next state keeps at least 60.1 ps of hold at FF and 89.2 ps of setup at
SS (reports/eco_paths.rpt):

::

  endpoint                                   setup_ss_ps  hold_ff_ps
  spare_island10_dff_0/D                        182.6        98.3
  spare_island10_dff_1/D                        226.8        60.1
  spare_island12_dff_0/D                        251.3        64.4
  u_ahb_bridge.irq_core$_DFF_P_/D               484.0        73.5
  u_regs.core_resp_rdata[10]$_DFF_P_/D          231.7        85.5
  u_regs.core_resp_rdata[29]$_DFF_P_/D          276.1        93.2
  u_regs.core_resp_rdata[4]$_DFF_P_/D           121.4        81.6
  u_regs.core_resp_rdata[8]$_DFF_P_/D           246.2        61.2
  u_regs.core_resp_rdata[9]$_DFF_P_/D           176.9        77.7
  u_sequencer.u_issue.read_ahead$_DFF_P_/D       89.2        89.4
  u_sequencer.u_issue.run_active$_DFF_P_/D      160.5        76.2

The touched nets' wire by layer against the base (``make GRADE=p512_eco
p512-eco-layers``, which also fails unless the supply nets, cells and
ports equal the base's; its failing case moves a spare):

::

  touched nets: 73; supply nets, cells and ports equal to the base
  layer          base      after  changed
  M2            85.4u     329.7u  yes
  M3            80.3u     501.2u  yes
  M4            26.3u      90.3u  yes
  M5            10.6u      39.6u  yes
  M6             3.1u       7.3u  yes
  M7             8.5u       0.0u  yes
  VIA12           326        363  yes
  VIA23           269        895  yes
  VIA34            35        221  yes
  VIA45             5         42  yes
  VIA56             3          8  yes
  VIA67             3          0  yes

M2 to M6 and V1 to V5 change. M7 loses the 8.5 um and three V6 cuts of one
touched net of the base (net2423), since the change routes up to M6; no
shape is added on M7 or above, and the supply grid, the clock trunks and
every held net keep their shapes. The spares taken are 36 of 504 (33 gates
and 3 flops, all in islands 10 to 14; plan/spares.tsv), which leaves 468:
by type AND2 5, AO21 5, AOI22 2, INV 6, NAND2 1, NAND3 2, NOR2 4, NOR3 1,
OA21 2, OR2 5 and 3 core_clk flops.

.. figure:: ../doc/images/lea_cluster_p512_eco.png
   :width: 100%

   The spares taken (red), the spares left (orange) and the touched nets'
   wires by layer, over the part of the spine that holds them (``make
   GRADE=p512_eco p512-eco-picture``), drawn from the working checkout's
   build of commit a4c027c.

The fill
~~~~~~~~

The first whole sign-off of the base with halos (release clone, commit
5540711) failed lvs: 72 n-wells of the islands reached no tap, since the
blockages kept fill out of the halos and so broke the rows. The ECO stage
of the base (flow/cluster/p512_repair.tcl) now takes the blockages off
before its last fill, and ``signoff --only lvs`` passed on the filled
layout. The same run failed record, as the new layout's setup (+31.1 ps at
sign-off) lies more than 2% of the period from release 1.5's first record
(+65.4 ps); every other check and own check passed.

The first whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The level's first whole sign-off ran in the release clone at commit bcc912a
(``make signoff-p512-eco SIGNOFF_FLAGS=--record THREADS=10``), on the plan
before the reset copies' fix. It gave SIGNOFF FAIL with 30 checks passed
and one failed, electrical (signoff/reports/lea_cluster_p512_eco_first.txt);
the record check wrote the level's figures and compared none. Routing, drc,
lvs, frozen (ports, pins, pin order, outline, clock tree and base layers
kept against the base's DEF), equiv, rtl, slack, gatesim, bench, coverage
and mutants passed, and the goals passed: no cell added, removed, moved or
resized, the rerouted nets under the ceiling of 74, and hold +16.1 ps at FF
against the level's 8 ps. Setup was +31.1 ps, power at the window 148.52
mW. Of the 24 steps of ``make signoff-p512-eco``, 23 passed, among them
flat timing (+24.1 ps setup at SS, +13.5 ps hold at FF), the crossing
slack, the held nets, the layers and their failing cases.

The plan's reset copies
~~~~~~~~~~~~~~~~~~~~~~~

That run's electrical check failed on four pins of one net at SS: the QN of
spare flop ``spare_island10_dff_0`` (known_bit) drove the scan chain, a
gate in island 13 and the NOR3 of irq_known in island 8, 55 um away, and
reached 0.326 ns of slew against the 0.32 ns limit. The plan had put
irq_known there because it placed each gate at the mean of the places of
everything that it connects, and counted every one of the 13 buffered
copies of core_resetting, which spread over the spine. A signal that
several nets carry now counts once, by its copy nearest to the gate's other
connections, which is also the copy that the connection takes
(scripts/spare_patch.py). irq_known then goes to island 13, the patch stays
in islands 10 to 14 and touches 73 nets, under the configuration's ceiling
of 74. With that plan ``signoff run signoff/lea_cluster_p512_eco.toml
--only electrical,slack`` passed in the working checkout.

The level's second whole sign-off ran with this plan in the release clone
at commit a4c027c (``make signoff-p512-eco SIGNOFF_FLAGS=--record
THREADS=10``, 57 minutes with the layout stage; 24 of 24 steps): SIGNOFF PASS with 31 checks
passed, its figures written to runs/signoff.csv
(signoff/reports/lea_cluster_p512_eco.txt). Setup +31.1 ps, hold +16.1 ps
at FF, power at the window 148.52 mW; goals, frozen, equiv, electrical,
routing, drc and lvs passed. Its ECO layout is equal byte for byte to the
working checkout's, built at the same pinned thread count.
