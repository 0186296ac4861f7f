Matale-LEA cluster flow
=======================

``lea_cluster`` holds eight placed copies of the hardened tile, sixteen SRAMs
and the spine logic between the two rows of tiles. Its flow synthesizes the
RTL with ``lea_tile`` as a black box, builds the floorplan and the power grid,
and places the spine. Each stage saves a database and a DEF under
``build/cluster/``, and every figure of the layout is set in
``flow/cluster/settings.tcl``. The tool that runs each stage is named in the
tools reference (Tools, flow steps).

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - result
   * - ``synth-cluster``
     - ``tools/synth.tcl`` with ``flow/cluster/settings.tcl``
     - ``synth/synth.v``, ``synth/reports/``
   * - ``floorplan-cluster``
     - ``flow/cluster/floorplan.tcl``, ``flow/cluster/pdn.tcl``
     - ``floorplan.odb``, ``pdn.odb``, their DEFs, ``landings.toml``
   * - ``place-cluster``
     - ``flow/cluster/place.tcl``
     - ``placed.odb``, ``placed.def``, ``reports/place_*.rpt``
   * - ``picture-cluster-placed``
     - ``flow/cluster/picture.tcl``
     - ``reports/placed.png``
   * - ``cts-cluster``
     - ``flow/cluster/scan.tcl``, ``flow/cluster/cts.tcl``
     - ``cts.odb``, ``reports/scan_chains.tsv``, ``reports/cts_*.rpt``
   * - ``route-cluster``, ``eco-cluster``
     - ``flow/cluster/route.tcl``, ``flow/cluster/eco.tcl``
     - ``final.odb``, ``eco.odb``, ``eco.def``, ``final.v``
   * - ``gds-cluster``, ``views-cluster``
     - ``flow/cluster/gds.py``, ``flow/cluster/views.tcl``
     - ``final.gds``, ``views/``
   * - ``picture-cluster``
     - ``doc/images/lea_cluster.tcl``
     - ``doc/images/lea_cluster.png``
   * - ``check-cluster-floorplan``
     - ``scripts/check_cluster_floorplan.py``
     - pass or a list of faults
   * - ``early-cluster``
     - ``signoff/lea_cluster.toml``
     - ``signoff/early/``

The tile enters through its views in ``build/tile/views/`` (``TILE_VIEWS``):
the Liberty view takes the place of the tile's RTL in synthesis, and the LEF
abstract is what the floorplan places. Every stage finds the tiles and SRAMs
by query, so instance names may change freely.

Floorplan
---------

The outline follows from the tile. Four columns repeat at the tile's width
plus one channel, with 10 um margins at the west and east edges. Two rows of
tiles lie above and below a 90 um spine, with 5 um margins at the north and
south edges for the pins. With the routed tile as it stands (111.942 x
75.33 um at RF_DEPTH 20, from its LEF abstract) this gives the figures below.
The specification's 97 x 65 um tile gives 444.7 x 230.9 um by the same
rules.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - as built
   * - die width
     - 10 + 4 x 111.942 + 3 x 12 + 10
     - 503.712 um
   * - die height
     - 5 + 75.33 + 90 + 75.33 + 5
     - 251.910 um
   * - column pitch
     - tile width plus channel, rounded down to the site
     - 123.888 to 123.936 um
   * - channels
     - at most 12 um
     - 11.946 to 11.994 um
   * - spine
     - 90 um, on the row grid
     - 80.472 to 170.370 um
   * - core
     - die less 1.08 um on each side
     - 501.552 x 249.750 um

Tiles in row 0 are placed in N above the spine and tiles in row 1 in FS
(mirrored about the x axis) below it, so that every tile's south edge, with
its bundle pins, faces the spine. The floorplan finds tile (0, c) as the one
that scan_in[4c] enters and tile (1, c) as the one that its scan_out[0]
feeds. Each tile is moved onto the tracks of its pins by a few nanometres,
and the spine's SRAMs follow the tiles as placed.

Each column's spine segment holds, from west to east:

.. list-table::
   :header-rows: 1

   * - part
     - cell
     - orientation
     - place
   * - value store pair
     - fakeram7_256x32
     - N, pins west
     - at the column's west edge, value plane above unknown plane
   * - row 0 program SRAM
     - fakeram_256x128
     - S, pins east, read pins north
     - west side of the routing gap
   * - routing gap
     -
     -
     - 14 um, centred under the tiles' bundle pins
   * - row 1 program SRAM
     - fakeram_256x128
     - N, pins west, read pins south
     - east side of the routing gap
   * - logic strip
     -
     -
     - east of the program pair up to the next column's value store

A program SRAM is matched to its tile by its rd_out[0], which reaches the
tile's bundle_data[0] directly. A value store is matched to its column
through the combinational fan-in of its wd_in[0], which reaches exp_word[0]
(value plane) or exp_word[32] (unknown plane) of the column's tiles. The
exchange FIFOs take the spine's west and east ends, beside column 0's value
store and in column 3's logic strip.

Rows stop 2.16 um short of the macros' sides and 0.54 um short of their
tops. A row piece under 14 um gets no tap within ASAP7's 30 um reach, so such
pieces are dropped: this keeps cells out of the channels, the side margins
beside the tiles and the north and south margins, and no further blockage is
needed there. The routing gap of each program pair is blocked to cells. Taps
stand at most 25 um apart.

Signals route on M2 to M7. M7 is also the layer on which the spine's wires
cross over the tiles, and M8 and M9 carry only supply.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - core_clk, fabric_clk
     - north
     - M5
     - 2 um apart at the middle of the edge, over the central channel
   * - fabric_rst_n, ahb_*, irq
     - north
     - M5
     - within 80 um of the middle
   * - xin_valid, xin_data, xin_ready
     - west
     - M4
     - at spine height
   * - xout_valid, xout_data, xout_ready
     - east
     - M4
     - at spine height
   * - core_rst_n, scan_en, test_mode, scan_in, scan_out
     - south
     - M5
     - along the whole edge
   * - VDD, VSS
     - top
     - M9
     - the bump landings

Power grid
----------

Supply enters through a 50 um bump array centred on the die, 10 columns by
5 rows, with VDD where the column and row indexes add up to an even number.
Each of the 25 bumps of a net lands on a 16 x 16 um square of M9 of its own
net, which is also the net's pin. The landing centres are written to
``build/cluster/landings.toml``, which must equal the committed
``signoff/lea_cluster.landings.toml`` that the sign-off configuration
includes as its feed points.

.. list-table::
   :header-rows: 1

   * - layer
     - role
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - spine rails
     - 0.018 um
     - every row
   * - M5
     - spine straps
     - 0.12 um
     - 2.16 um
   * - M5
     - SRAM straps onto the M4 pin bars
     - 0.312 um
     - 1.08 um
   * - M6
     - spine straps
     - 0.288 um
     - 5.4 um
   * - M7
     - joins the tiles' and the spine's M6
     - 0.544 um
     - 6.48 um
   * - M8
     - mesh, under every landing
     - 2.0 um
     - 6.0 um
   * - M9
     - mesh, between bump columns
     - 1.6 um
     - 50 um, one pair in each space
   * - M9
     - bump landings
     - 16 um
     - 50 um array

A checkerboard puts both nets in every column of bumps, so no M9 strap can
run through one, and the landings reach the mesh through the M8 straps
beneath them (about 2.7 straps of each net under a landing). Vias between M6
and M7 and between M7 and M8 stand on a 78 nm cut pitch, and those between
M8 and M9 on 114 nm. An M8 strap over 1 um wide needs 1 um of space, which
sets the M8 pitch at 6 um for 2 um straps.

The grid is sized for the peak workload. No measured power exists yet, so
the figures below are estimates, at the typical corner with every net
toggling at half the clock rate:

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - source
   * - tile
     - 28 mW each, 226 mW in all
     - Liberty on the routed tile, clock tree included
   * - spine logic
     - 24 mW
     - Liberty on the placed cluster
   * - SRAMs
     - 56 mW
     - 4.0 mW for each 256x128 and 3.0 mW for each 256x32, the Liberty figure that sign-off takes in place of the specification's 1.5 mW
   * - cluster
     - 306 mW, 437 mA at 0.7 V
     - 2.4 W/mm2 over the die; 294 mW with the 256x32 at 1.5 mW

Each bump then carries about 17.5 mA, and the current of one net flows to its
nearest bumps 71 um apart on the diagonal. For one net the mesh has a sheet
resistance of about 0.9 ohm per square across x (M8 at 0.34 ohm per square
over a third of the area, with M6 beside it) and about 3.5 ohm per square
across y (M9 and M7 in parallel). A bump feeding a mesh of sheet resistance
R out to radius r from its 8 um landing drops I R ln(r / 8 um) / 2 pi. With
the geometric mean of 1.8 ohm per square and r of 40 um this is 8.1 mV, or
1.2% of 0.7 V, against the cluster's share of 1.8% at peak power
(specification, Power grid). Denser M8 is the main lever. With 1.6 um M8
straps at a 10 um pitch, M7 at 10.8 um and 0.12 um straps over the SRAMs, the
drop analysis below gave 1.76% on VDD and 2.28% on VSS on an earlier
outline of 476 x 243 um.

The router's drop analysis on the placed cluster, with these powers and a
point source at each landing centre as sign-off takes them, gives:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - where
     - tile instances
   * - VDD
     - 1.28%
     - clock gates of the input FIFO, beside column 0's value store
     - 0.93 to 1.22%
   * - VSS
     - 1.34%
     - tile (1, 0)
     - 1.01 to 1.34%

The corner tiles, (0, 0), (0, 3), (1, 0) and (1, 3), are the worst, since the
outermost bump centres lie 26 um inside the die's edges.

These figures rest on the power estimate above and on the SRAMs'
typical-only views. The tile's own drop adds to
the cluster's at each tile instance.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cluster's own cells
     - 10,223 at synthesis, 3,289 of them flops, against about 14,000 planned;
       16,386 placed with buffers, beside 5,908 taps and endcaps
   * - core utilization at placement
     - 67%, SRAMs and tiles included
   * - SRAM read, clock to rd_out at SS
     - 218 ps, 240 ps with the constraints' 10% derate for a typical-only view
   * - fabric to core crossings
     - one core period (943 ps), no hold check
   * - core to fabric crossings
     - one fabric period (2.5 ns), no hold check
   * - reset pins to their synchronizers
     - one period of the synchronizer's clock, no hold check
   * - scan ports in functional mode
     - 30% of their clock's period

Timing at placement
-------------------

The first placement missed setup by 59.7 ps at the slow corner with ideal
clocks, and the RTL was changed to move registers to their loads (the run
records, cluster placement timing). The last placement misses by 9.8 ps,
which the tree and repair recover: the routed cluster meets setup with
+49.1 ps at SS and hold with +9.2 ps at FF in the sign-off run.
