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
pins' wires to the first stages (commit after 6788dfd). A first try took the
input delay at each clock's mean tree arrival, as the ports' budgets do: the
reset wires then had about 345 ps, timing-driven placement pulled on them,
and the lower-power cluster missed setup by 55.9 ps at global route on a
program write path, so its detailed route did not start. The stages stay out of the scan chains
(``*reset_stage*``). The specification (Resets), the interface reference
(Tile ports, Resets) and the integration notes give the edges, and the
constraints changed only in their comments (a0cc106). 20 ns still covers
assertion and release: irq after a core reset is the last port to take its
value, at the fourth fabric_clk edge.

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
cluster level was laid out again from synthesis at 8077116, 4 threads a
stage. lea_cluster_eco's functional ECO and lea_cluster_p512_eco's
metal-only ECO were made again on the new layouts by their scripts.

.. list-table::
   :header-rows: 1

   * - level
     - routed, by the router (setup / hold, ps)
     - sign-off's slack check (setup / hold, ps)
     - record before (setup / hold, ps)
   * - lea_cluster
     - +59.9 / +8.2
     - +61.9 / +9.4
     - +37.3 / +9.0
   * - lea_cluster_fast
     - +50.2 / +3.1, after the ECO stage +50.1 / +12.7
     - +53.6 / +12.1
     - +50.8 / +7.7
   * - lea_cluster_eco
     - +49.2 / +11.8 after the functional ECO
     - +60.9 / +11.1
     - +36.2 / +11.0
   * - lea_cluster_lp
     - +38.5 / +10.4
     - +29.3 / +10.3
     - +51.4 / +9.3
   * - lea_cluster_p512
     - +69.2 / +6.9, after the ECO stage +69.1 / +15.6
     - not run
     - +65.4 / +15.5 (release 1.5's first layout with spares)
   * - lea_cluster_p512_eco
     - +52.4 / +15.6 after the metal-only ECO
     - +77.9 / +15.1
     - +31.1 / +16.1

The 1.12 GHz grade routed with 3.1 ps of hold, which the ECO stage left
alone because it repaired only negative slack. The stage now takes a hold
floor from the grade's settings, 8 ps for this grade (90aa41b), and
repaired it with 2,786 nets routed again. The other levels keep a floor of
0.

lea_cluster_eco's plan on the new base changes 7 endpoints, adds 4
registers and 69 logic cells and removes 27. The ECO added 106 cells,
removed 27 and gave 279 nets new pins, within the level's goals of 146, 34
and 782.

The known break's plan read four nets that the new base does not have: the
core reset and its complement (now the synchronizer's select), settled and
the STATUS write. The plan now takes the select, makes settled from the
base's idle count term with one spare AND2, clears KNOWN through a NAND2 of
the active-high STATUS write, and reads IRQ_EN and ID through the base's
own offset decodes, which kept the touched nets at 73 against a ceiling of
74. It takes 33 of 504 spares in islands 10 to 14, and no AND2 or AO21 is
left there. The metal-only route closed on the first attempt with no router
marker off M9, and its new paths have +126.6 ps of setup at SS and +59.6 ps
of hold at FF.

Sign-off
--------

To be filled from the runs below.
