Known break layout
==================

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
