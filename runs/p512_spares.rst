Spare cells and hold margin of lea_cluster_p512
===============================================

Release 1.5 lays out ``lea_cluster_p512`` again with release 1.4's RTL,
outline, pins, floorplan and tile places, adding 24 islands of spare cells
to the spine and raising hold at FF above 10 ps, so that a later change can
be made in metal alone. The islands, their placement and the check that
holds them are described in the cluster flow reference (Spare cells, and
Hold at the ECO stage). All runs used 4 threads, the derivative's netlist
of 17,206 cells (17,182 of the cluster's own, unchanged by the spares, which
join after synthesis) and the placement of release 1.4, whose stage results
were reused up to global placement.

Placement trials
----------------

The islands were first chosen on release 1.4's placed database alone,
without building further, until their count fitted the 3% of the spine's
cells (510 cells at 21 an island, so 24 islands).

.. list-table::
   :header-rows: 1

   * - trial
     - cover radius
     - islands (fabric, control units, cover, fill)
     - spare cells
     - farthest core register from a spare flop
   * - A, unit islands after the cover
     - 32 um
     - 28 (1, 4, 23, 0)
     - 588
     - 32.3 um
   * - B, unit islands first and counted in the cover, two fabric islands
     - 34 um
     - 27 (2, 4, 21, 0)
     - 567
     - 34.3 um
   * - C, flops in the middle of their island, unit target 27 um
     - 37 um
     - 27 (2, 3, 22, 0)
     - 567
     - 38.2 um
   * - D, islands that later ones make redundant dropped (kept)
     - 37 um
     - 24 (2, 3, 18, 1)
     - 504
     - 38.2 um
   * - E, as D
     - 36 um
     - 25 (2, 3, 20, 0)
     - 525
     - 37.4 um
   * - F, as D, built to routed
     - 35 um
     - 26 (2, 3, 21, 0)
     - 546
     - 37.0 um

The greedy cover took its islands where they reached most registers, often
on the spine's lowest row, from which an island reaches across a gap into
the next strip. Placed after the cover, the unit islands added four islands
beside the AHB slave. Placed first, at the points whose farthest unit
centroid is nearest, three of them and the two fabric islands serve all
three units, and the cover counts them in. With the spare flops in the
middle of their island's two middle rows, the cover radius could rise to
37 um, 3 um inside the 40 um reach, but the greedy cover still kept islands
chosen early whose registers all lay within reach of later ones. Dropping
those took the count from 27 to 23, and the fill step added one. Trial F was
built to routed and through the ECO stage before trial D, and left at that:
26 islands are over 3% of the spine.

Placement
---------

Trial D placed 504 cells in 24 islands, 62.75 um2 of cell area, with 1.2 um
the largest move in legalization. Setup with ideal clocks stayed at
-3.0 ps (TNS -4.8 ps), as in release 1.4, and the tile crossings at
placement came out exactly as release 1.4's (``make GRADE=p512
p512-judge``: boundary word margin +10.6 ps at tile (1, 0), bundle slack
+110.9 ps at tile (1, 3)).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - cell
     - count
   * - NAND2x1, NAND3x1, AND2x2
     - 24 each
     - INVx1
     - 48
   * - NOR2x1, NOR3x1, OR2x2
     - 24 each
     - XOR2x2
     - 24
   * - AO21x1, OA21x2
     - 24 each
     - BUFx12f, BUFx2, BUFx4
     - 24 each
   * - AOI22x1, OAI22x1
     - 24 each
     - AO32x1, AND4x1, OR4x1
     - 8 each
   * - TIELOx1, TIEHIx1
     - 24 each
     - DFFHQNx1 (SDFHx1 after the scan swap)
     - 48: 44 core_clk, 4 fabric_clk

Reach, from ``reports/spares.rpt`` of the placed cluster and the routed
list:

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - farthest core_clk register (4,496) from a core_clk spare flop
     - 38.2 um (u_xin_fifo.in_valid)
     - 38.0 um (u_xout_fifo.count[0])
   * - farthest fabric_clk register (144) from a fabric_clk spare flop
     - 31.9 um
     - 31.5 um

.. list-table::
   :header-rows: 1

   * - unit
     - register centroid (um)
     - islands within 30 um of it (island: centre distance in um)
   * - u_regs
     - (260.8, 158.4)
     - 4: 10: 26.9, 12: 18.8, 13: 19.3, 14: 10.7
   * - u_sequencer
     - (252.7, 140.3)
     - 5: 10: 22.5, 11: 9.8, 12: 18.7, 13: 10.3, 14: 19.1
   * - u_ahb_bridge
     - (246.8, 151.5)
     - 5: 10: 6.0, 11: 14.8, 12: 2.1, 13: 6.7, 14: 10.2

The distances are to each unit's register centroid, which lies on or beside
the rows of column 1's east strip for all three. Islands 11 and 13 carry the
fabric_clk flops, beside the AHB slave and the bridge's fabric side. The
sequencer's registers spread over the whole spine (x 79 to 495 um), so its
centroid says less than the others', and the core_clk cover puts a spare flop
within 40 um of every one of its registers too.

Utilization of each strip and gap at placement rose by 0.2 to 0.8 points,
and a global route with congestion allowed marked 8 gcell edges over
capacity (release 1.4: 2).

.. list-table::
   :header-rows: 1

   * - strip
     - release 1.4
     - with spares
   * - west_0, gap_0, east_0
     - 42.2%, 37.0%, 25.2%
     - 42.8%, 37.5%, 25.8%
   * - gap_1, east_1
     - 29.8%, 29.8%
     - 30.2%, 30.6%
   * - gap_2, east_2
     - 30.3%, 17.1%
     - 30.7%, 17.3%
   * - gap_3, east_3
     - 47.2%, 11.8%
     - 47.6%, 12.2%

.. figure:: ../doc/images/lea_cluster_p512_spares.png
   :width: 100%

   The 24 islands over the placed spine (``make GRADE=p512
   p512-spares-picture``), red rings with core_clk flops and blue rings with
   fabric_clk flops.

The scan stage swapped and stitched the 48 spare flops with the rest: core
segments of 283 to 284 flops (release 1.4: 280 to 281) and a fabric chain
of 140 (136). The tree took them as sinks, and the register tree's mean
arrival stands 2.1 ps (SS) and 7.2 ps (FF) after the tiles' by the stage's
estimate (release 1.4: -0.4 and 1.8 ps).

Hold
----

Release 1.4's routed cluster held +6.2 ps at FF on the flow's extraction
and +6.6 ps at sign-off, its worst path a scan hop in the output stream
buffer, timed in func mode since the SDFH's SI arc is not conditioned on SE.
The shared stages repair hold with 10 ps of margin on estimated wires, which
detailed routing then erodes. With the spares the routed cluster came out
at +9.4 ps, and the level's ECO stage (``flow/cluster/p512_repair.tcl``)
repaired it on extracted wires to 15 ps:

::

  routed: setup 74.3 hold 9.4 slew 0 capacitance 0
  nets rerouted: 4448
  after the eco: setup 74.1 hold 16.2 slew 0 capacitance 0

The repair added 1,999 hold buffers (BUFx2 and BUFx4) to the 2,640 of the
earlier stages, 158 um2, and left the router's 300 M9 spacing markers at the
bump landings as they were in release 1.4. Three spare flops were upsized
to SDFHx2 by the repairs, since they are free of dont_touch. Trial C's
layout gave +10.4 ps routed and +17.6 ps after the same ECO, with setup
+57.9 ps.

Routed and signed off
---------------------

The layout of trial D was built with ``make GRADE=p512 THREADS=4
eco-cluster gds-cluster`` and judged with the sign-off checks below, each
in a folder of its own, and with the level's own flat timing, crossing
slack and scan shift (flat timing and crossing slack took the netlist and
parasitics of the timing run, ``CLUSTER_SIGNOFF=build/signoff/sp_timing``).

::

  signoff run signoff/lea_cluster_p512.toml --only slack,electrical,corners --out build/signoff/sp_timing -j 4
  PASS  electrical   13 of 13 items passed, 260 s
  PASS  slack        45 of 45 items passed, 263 s
  PASS  corners      11 of 11 items passed, 263 s
  figures: period_ns=0.943 setup_slack_ns=0.065393 hold_slack_ns=0.015487

  signoff run signoff/lea_cluster_p512.toml --only placement,routing,structure,equiv,rtl,clocks --out build/signoff/sp_logic -j 4
  PASS  placement    4 of 4 items passed, 36 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  equiv        6 of 6 items passed, 222 s
  PASS  rtl          6 of 6 items passed, 514 s
  PASS  routing      6 of 6 items passed, 581 s
  PASS  clocks       16 of 16 items passed, 609 s
  figures: die_area_um2=1.2689e+05 core_area_um2=42691 cell_area_um2=3938.5 wire_length_um=5.1739e+05

  make GRADE=p512 flat-timing
  flat timing: setup 60.9 ps, hold 35.1 ps over 8 tiles      (func, SS)
  flat timing: setup 221.5 ps, hold 10.9 ps over 8 tiles     (func, FF)
  flat timing: setup 5493.7 ps, hold 35.1 ps over 8 tiles    (shift, SS)
  flat timing: setup 6122.7 ps, hold 10.9 ps over 8 tiles    (shift, FF)

  make GRADE=p512 scan-cluster
  SCAN PASS: 17 chains, ... 36291 bits compared

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - with spares
   * - setup at SS, level / flat
     - +71.2 / +69.2 ps
     - +65.4 / +60.9 ps
   * - hold at FF, level / flat (goal at least +10 ps)
     - +6.6 / +6.7 ps
     - +15.5 / +10.9 ps
   * - the flow's routed setup / hold, then after the ECO stage
     - +69.2 / +6.2 ps, copied through
     - +74.3 / +9.4 ps, then +74.1 / +16.2 ps
   * - flat crossing slack at SS, bundle / boundary word, margins against the tile's budgets
     - +167.8 / +125.7 ps, +87.9 / +98.8 ps
     - +193.8 / +150.1 ps, +114.0 / +123.2 ps
   * - core_clk port skew at SS
     - 21.3 ps
     - 20.4 ps
   * - cells routed, fill and taps aside: spares, hold buffers
     - 25,288: none, 2,931
     - 27,432: 504, 4,639
   * - cell area at sign-off, wire length
     - 3,750.5 um2, 511,790 um
     - 3,938.5 um2, 517,390 um
   * - gcell edges over the adjusted capacity, router DRC markers
     - 32, 300 (M9 at the landings)
     - 41, 300 (M9 at the landings)
   * - power at the peak window
     - 148.51 mW
     - 148.45 mW
   * - scan chains
     - segments of 280 to 281 flops, fabric chain 136
     - segments of 283 to 284, fabric chain 140

The worst hold at sign-off is a scan hop in the input stream buffer
(u_xin_fifo.g_entry[13].stored[61] to g_entry[4].stored[61] at SI), and the
worst setup the xout_ready input to u_xout_fifo.level[4], whose budget
counts from the tree's mean arrival. Flat timing's worst hold is an output
port (xout_data[14]), read against the clock of a tile's register at 0 ps of
output delay, where the level reads +48.8 ps, so the flat figure stays
4.6 ps under the level's. Setup lost 5.8 ps at the level and 8.3 ps flat
against release 1.4, with the tree rebuilt around 48 more sinks, and is
still met by over 60 ps.

The spares' area is 62.75 um2, and the ECO's hold buffers 158 um2. Power
at the peak window, priced as the level's sign-off prices it, did not move:

::

  signoff run signoff/lea_cluster_p512.toml --only power --out build/signoff/sp_power -j 4
  PASS  power        4 of 4 items passed, 632 s
  figures: power_mw=148.45

against 148.51 mW for release 1.4. The SRAM figures in it are estimates, as
there.

Releases 1.0 to 1.3 build as before: the 72 stage stamps of the tile and cluster of release 1.0, the
1.12 GHz grade, the lower-power build and the ECO level expand, under
``make -n``, exactly as at commit c68ea3a, no file that they hash changed,
and ``make GRADE=p512 p512-tile-stamps`` passed with its failing case. The
derivative's synthesis ran again, since ``flow/cluster/p512.tcl`` is an
input of every stage's stamp, and wrote a netlist equal byte for byte to
release 1.4's; the floorplan's DEF is equal too. After the last change to
``flow/cluster/p512_spares.tcl`` the placement ran again and wrote the
same placed DEF byte for byte, so the later stages were not rerun. A last
edit of the settings' opening comment made every stage run again from
synthesis (4 minutes at 4 threads), and the placed, scan, routed and ECO
DEFs and the ECO netlist came out byte for byte as those that were judged.

The floorplan check passed on the layout (``make GRADE=p512
check-cluster-floorplan``: 504 spares in 24 islands) and its failing case
failed as it must on each doctored copy:

::

  FAIL: spare spare_island0_dff_0 is 494.0 um from the centre of island 0, over 10.0
  FAIL: 15 core_clk registers lie over 40.0 um from a core_clk spare flop, the farthest u_xin_fifo.in_data[34]$_DFF_P_ at 52.1 um
  FAIL: tile g_tile[4].u_tile is N, not FS

Given a scan DEF that does not exist, the check fails with "cannot read the
scan stage's results".

Not run
-------

* The whole sign-off, and the checks ir, drc, lvs, gatesim, bench,
  coverage, mutants, crossings, frozen, macros, grid, antenna, parasitics,
  sdc, constrained, exceptions, rebuilt, levels, goals and record. The hold
  goal of 0.010 ns was read from the timing run's figure, not judged by the
  goals check, and runs/signoff.csv has no new row.
* lock: only lea_cluster_p512's locked limits were copied in. The locked
  files of the other levels also differ from the project's copies, and
  copying them would change the sign-off stamps of releases 1.0 to 1.3, so
  the lock check fails until they are copied in with those levels' runs.
* The views, the hand-off and the level's other own checks (xcheck, wrap,
  ir-instances, insertion, slvt-cluster, check-placed-cluster).
* A lower ECO hold margin, which would add fewer hold buffers.
