Matale-LEA cluster flow
=======================

``lea_cluster`` holds eight placed copies of the hardened tile, sixteen SRAMs
and the spine logic between the two rows of tiles. Its flow synthesizes the
RTL with ``lea_tile`` as a black box, builds the floorplan and the power grid,
places the spine, inserts scan, builds the clock trees, routes, and takes the
result through ECO to GDS, views and the whole sign-off. Each stage saves a
database and a DEF under ``build/cluster/``, and every figure of the layout is
set in ``flow/cluster/settings.tcl``. The tool that runs each stage is named
in the tools reference (Tools, flow steps).

The tile enters through its views in ``build/tile/views/`` (``TILE_VIEWS``).
The Liberty view takes the place of the tile's RTL in synthesis, and the LEF
abstract is what the floorplan places. Every stage finds the tiles and SRAMs
by query, so instance names may change freely.

Stages
------

The make targets below run in this order, each on the result of the one
before.

.. list-table::
   :header-rows: 1

   * - make target
     - work
     - script
     - result
   * - ``synth-cluster``
     - synthesis at the slow corner, the tile as a Liberty cell
     - ``tools/synth.tcl``
     - ``synth/synth.v``, ``synth/reports/``
   * - ``floorplan-cluster``
     - outline, tiles, SRAMs, rows, taps and pins
     - ``flow/cluster/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``, ``reports/floorplan.rpt``
   * -
     - bump landings and power grid
     - ``flow/cluster/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``, ``landings.toml``
   * - ``place-cluster``
     - global placement, repair, detailed placement
     - ``flow/cluster/place.tcl``
     - ``placed.odb``, ``placed.def``, ``reports/place_*.rpt``
   * - ``cts-cluster``
     - scan swap and stitching
     - ``flow/cluster/scan.tcl``
     - ``scan.odb``, ``scan.def``, ``reports/scan_chains.tsv``
   * -
     - port buffers, clock trees, test control trees, repair at SS and FF
     - ``flow/cluster/cts.tcl``
     - ``cts.odb``, ``cts.def``, ``reports/cts_*.rpt``
   * - ``route-cluster``
     - global routing and repair, detailed routing, fill
     - ``flow/cluster/route.tcl``
     - ``groute.odb``, ``final.odb``, ``final.def``, ``final.v``
   * - ``eco-cluster``
     - repair on the routed cluster, or a copy of it
     - ``flow/cluster/eco.tcl``
     - ``eco.odb``, ``eco.def``, ``eco.v``
   * - ``gds-cluster``
     - GDS stream merged with the tile's GDS, in KLayout
     - ``flow/cluster/gds.py``
     - ``final.gds``
   * - ``views-cluster``
     - timing views, one session for each corner, abstract and netlist
     - ``flow/cluster/views.tcl``
     - ``views/``
   * - ``signoff-cluster``
     - the whole sign-off, once the tile's has passed
     - ``signoff/lea_cluster.toml``, ``scripts/verdict.sh``
     - ``build/signoff/lea_cluster/``, ``logs/signoff.log``

The routing, repair and ECO stages source ``tools/pnr_hooks.tcl``, which
turns off the router's buffering against crosstalk (Routing).

The checks below run on the placed cluster unless stated. A target ending in
``-bad`` runs a check on a doctored input and must see it fail.

.. list-table::
   :header-rows: 1

   * - make target
     - check
     - script
   * - ``check-cluster-floorplan``, ``check-cluster-floorplan-bad``
     - tiles, SRAMs, channels, pins and layers
     - ``scripts/check_cluster_floorplan.py``
   * - ``check-placed-cluster``
     - constraints, endpoints, macros and SRAM supplies in both modes
     - ``flow/check_placed.tcl``
   * - ``early-cluster``
     - early sign-off of the placed DEF
     - ``signoff/lea_cluster.toml``
   * - ``scan-cluster``
     - scan shift through all 17 chains of the routed netlists
     - ``tests/scan/lea_cluster_scan_tb.sv``
   * - ``slvt-cluster``
     - SLVT share of the routed netlist
     - ``scripts/slvt_share.py``
   * - ``flat-timing``, ``flat-timing-bad``
     - timing across the hierarchy on both sign-off netlists, every tile with its own parasitics, both modes at SS and FF
     - ``flow/flat_timing.tcl``
   * - ``ir-instances``, ``ir-instances-bad``
     - static drop of each tile instance and rail at 1.25 times peak, from both sign-off runs
     - ``scripts/ir_per_instance.py``
   * - ``picture-cluster-placed``, ``picture-cluster``
     - pictures of the placed and the routed cluster
     - ``flow/cluster/picture.tcl``, ``doc/images/lea_cluster.tcl``

Floorplan
---------

The outline follows from the tile. Four columns repeat at the tile's width
plus one channel, with 10 um margins at the west and east edges. Two rows of
tiles lie above and below a 90 um spine, with 5 um margins at the north and
south edges for the pins. The routed tile (111.942 x 75.33 um at RF_DEPTH 20,
from its LEF abstract) gives the figures below.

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
its bundle pins, faces the spine. The floorplan finds tile (0, *c*) as the
one that scan_in[4c] enters and tile (1, *c*) as the one that its
scan_out[0] feeds. Each tile is moved onto the tracks of its pins by a few
nanometres, and the spine's SRAMs follow the tiles as placed.

.. figure:: images/lea_cluster_floorplan.png
   :width: 100%

   The eight tiles, the sixteen SRAMs, the routing gaps and the pin groups on
   each edge are outlined over the spine's shaded rows and cells. The picture
   was drawn by ``doc/images/lea_cluster_floorplan.py`` from the placed
   cluster of release 1.0 (commit be85f04).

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
     - at the column's west edge, value plane above unknown plane, 1.08 um apart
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
(value plane) or exp_word[32] (unknown plane) of the column's tiles. The gap
between the stacked stores keeps the unknown plane's top pin clear of the
value plane's lowest supply bar on M4, which the router otherwise shorts.
The exchange FIFOs take the spine's west and east ends, beside column 0's
value store and in column 3's logic strip.

Rows stop 2.16 um short of the macros' sides and 0.54 um short of their
tops. A row piece under 14 um gets no tap within ASAP7's 30 um reach, so such
pieces are dropped. This keeps cells out of the channels, the side margins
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

The pin placer orders the pins inside each region by the netlist, so a new
spine netlist moves them. The lower-power build keeps release 1.0's: with
``pin_reference`` set (``flow/cluster/lp.tcl``), the floorplan places each
signal pin on the layer and rectangle that release 1.0's routed DEF gives
it, and stops if a pin of the design is missing there, lands elsewhere, or
the DEF has a pin that the design lacks (seen failing on a copy of the DEF
without ahb_haddr[0]).

Power grid
----------

Supply enters through a 50 um bump array centred on the die, 10 columns by
5 rows, with VDD where the column and row indexes add up to an even number.
Each of the 25 bumps of a net lands on a 16 x 16 um square of M9 of its own
net, which is also the net's pin. M9 may be at most 2 um wide, so the square
is drawn as seven upright bars of 1.6 um at a 2.4 um pitch, the middle one
on the bump's centre. The landing centres are written to
``build/cluster/landings.toml``, which must equal the committed
``signoff/lea_cluster.landings.toml`` that the sign-off configuration
includes as its feed points. The floorplan target fails when they differ.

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
     - bump landings, seven bars each
     - 1.6 um
     - 2.4 um within a landing, landings on the 50 um array

A checkerboard puts both nets in every column of bumps, so no M9 strap can
run through one, and the landings reach the mesh through the M8 straps
beneath them (about 2.7 straps of each net under a landing). Vias between M6
and M7 and between M7 and M8 stand on a 78 nm cut pitch, and those between
M8 and M9 on 114 nm. An M8 strap over 1 um wide needs 1 um of space, which
sets the M8 pitch at 6 um for 2 um straps.

The grid is sized for the peak workload. It was sized before any measured
power existed, from the estimates below (cluster flow notes, grid sizing) at
the typical corner with every net toggling at half the clock rate.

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
     - 4.0 mW for each 256 x 128 and 3.0 mW for each 256 x 32, the Liberty figure that sign-off takes in place of the specification's figure
   * - cluster
     - 306 mW, 437 mA at 0.7 V
     - 2.4 W/mm2 over the die, or 294 mW with the 256 x 32 at the specification's figure

Each bump then carries about 17.5 mA, and the current of one net flows to its
nearest bumps 71 um apart on the diagonal. For one net the mesh has a sheet
resistance of about 0.9 ohm per square across x (M8 at 0.34 ohm per square
over a third of the area, with M6 beside it) and about 3.5 ohm per square
across y (M9 and M7 in parallel). A bump feeding a mesh of sheet resistance
R out to radius r from its 8 um landing drops I R ln(r / 8 um) / 2 pi. With
the geometric mean of 1.8 ohm per square and r of 40 um this is 8.1 mV, or
1.2% of 0.7 V, within the cluster's share at peak power (Matale-LEA
specification, Power grid). Denser M8 is the main lever. With 1.6 um M8
straps at a 10 um pitch, M7 at 10.8 um and 0.12 um straps over the SRAMs, the
router's drop analysis gave 1.76% on VDD and 2.28% on VSS on an earlier
outline of 476 x 243 um.

The router's drop analysis on the placed cluster with the final grid, these
powers and a point source at each landing centre, as sign-off takes them,
gave the figures below (cluster flow notes, grid sizing).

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

In this analysis the corner tiles, (0, 0), (0, 3), (1, 0) and (1, 3), were
the worst, since the outermost bump centres lie 26 um inside the die's
edges. In the sign-off of release 1.0 only the west column is the worst on
both rails, beside column 0's value stores and the input FIFO. These figures rest
on the power estimate above and on the SRAMs' typical-only views. The
cluster's sign-off run of release 1.0 (commit be85f04), on the workload's
power, gives 1.29% on VDD and 1.18% on VSS. The tile's own drop adds to the cluster's at
each tile instance, and ``make ir-instances`` reports the sum.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cluster's own cells
     - 10,223 at the first synthesis, 3,289 of them flops (cluster flow notes), and 11,553 with 3,477 flops after the timing work (cluster timing notes, run 8), against the estimate in the Matale-LEA specification (Budgets)
   * - cells at the first placement
     - 16,386 with repair buffers, beside 5,908 taps and endcaps
   * - core utilization at placement
     - 67%, SRAMs and tiles included
   * - fabric to core crossings
     - one core period (943 ps), no hold check
   * - core to fabric crossings
     - one fabric period (2.5 ns), no hold check
   * - reset pins to their synchronizers
     - one period of the synchronizer's clock, no hold check
   * - scan ports in functional mode
     - 30% of their clock's period

The SRAMs' read delay and the derate on their typical-only views are given
in the Matale-LEA specification (Budgets).

Timing at placement
-------------------

The first placement missed setup by 59.7 ps at the slow corner with ideal
clocks, and the RTL was changed to move registers to their loads (the run
records, cluster placement timing). Run 8 of that work missed by 9.8 ps.
After the 1.08 um gap was opened between the stacked value stores, the
placement misses by 69.2 ps (TNS -672.3 ps) with ideal clocks (cluster
back-end notes, run 17). The tree and repair recover this, and the routed
cluster meets setup with +49.1 ps at SS and hold with +9.2 ps at FF in the
cluster's sign-off run.

Before global placement, the settings' ``port_regions`` may pin named
registers into a region between the spine's outermost program SRAM and the
east or west edge, 1.08 um clear of the SRAM and as tall as it. Release 1.0
names none. The 1.12 GHz grade places the output stream's 64 data
registers, xout_valid, the read pointer, the count and the level east of
column 3's program SRAMs (x from 463.6 to 502.6 um), next to the xout pins,
while the fifo's entries stay beside the column 3 exports
(runs/fast_grade.rst). Its placement then meets timing with ideal clocks.

Scan
----

After placement every flop but a synchronizer stage is swapped for its SDFH
twin, which takes its flop's place and column region. SDFH has QN only, as
DFFHQN has, so no flop needs an inverter. Run 17 of the back end swapped
3,326 core flops and 136 fabric flops.

Segment 4c+i runs from the scan_out[i] pin of tile (1, *c*), which the RTL
wires to port scan_out[4c+i], through spine flops of column *c* to that port.
Columns take equal shares of the spine's flops in order of x, and each share
is cut into four bands of x, one for each segment. A segment runs up the
western half of its band and down the eastern half, snaking across bins of
four rows, so that it starts and ends at the band's south end. The fabric
chain takes scan_in[16], which the RTL leaves unread, and ends at
scan_out[16]. A buffer behind the last flop's QN carries each chain to its
port, since that flop may also drive functional logic. Segments of 207 to
209 flops and a fabric chain of 136 flops came out of run 17. The chains are
listed in ``reports/scan_chains.tsv``.

Clock tree
----------

Port buffers come first. An input that reaches logic other than registers,
buffers and inverters gets a BUFx2 at the port, and so does an output that
logic drives. core_clk and fabric_clk enter their trees, and scan_en and
test_mode get trees of their own. Timing repair would remove a port buffer
as a buffer that gains nothing, so every buffer alone at a port is kept.

The tiles' and the SRAMs' clock pins are taken off the clock net before the
tree is built. Left on it, the tiles went onto the builder's macro tree five
buffers deep (308 ps at SS), and the spine's registers then waited a tile's
insertion delay of about 208 ps behind them, so the tree was about 500 ps
deep. The builder now makes the register tree alone, with BUFx8, BUFx12 and
BUFx16f, a BUFx12 root, a skew limit of 60 ps, a slew aim of 50 ps and leaves
of up to 40 registers. At a limit of 30 ps it kept back 53 to 55 ps for
legalizing and routing, more than the limit, and built the register tree 80
to 120 ps deeper for 7 to 16 ps less skew (lea_cluster: 476 to 504 ps deep
with 28 ps of skew, against 393 to 437 ps with 44 ps); the branch balance
below then put the spine's registers behind the tiles' and the insertion
moved 14 to 44 ps past release 1.0's. lea_cluster_fast, laid out and signed
off before, keeps 30 ps (``cts_max_skew`` in its grade file).

A BUFx16f at the spine's top edge, under the channel from the port, then
drives the register tree and a branch to the tiles. The branch has a root at
the spine's centre, a buffer for each half and one for each column, which
drives the column's two tile pins, all BUFx16f. Its nets are routed at twice
the width and spacing, because wire delay dominates their 45 to 170 um spans.
BUFx8 delay buffers then go ahead of whichever branch is early, one at a
time, for as long as the worse of the slow and fast offsets between the
spine's mean register arrival and the tiles' (pin arrival plus the view's
clock tree path) shrinks. reports/cts_balance.rpt lists each step, and
reports/cts_insertion.rpt the arrivals. The trials that led to this tree are
recorded in the cluster clock trunk run record.

``lea_cluster_lp`` and ``lea_cluster_p512`` carry lea_tile_lp, whose own tree
is about 35 ps deeper at SS than lea_tile's, while their insertion stays
within 10 ps of release 1.0's. Their tile branch's root is fed from the
port's net, ahead of the port buffer (``tile_branch_from_port``), which
brings the tiles' pins 7 ps earlier.

Each SRAM clock pin then gets a buffer of its own beside it, a copy of the
register tree's leaf buffer that passes nearest, fed from that buffer's
input, so that the SRAMs are clocked with the spine's registers.

Setup is repaired at SS and hold at FF with both modes loaded, each mode
with a slow and a fast scene, so that the reset pins' removal checks in
shift mode are repaired too.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with 25% of each layer's
capacity held back, and M8 and M9 carry supply alone. The router's buffering
against crosstalk is turned off by the hook in the tool layer, since no
limit asks for it and it put 11,542 buffers over the tiles in run 4 of the
back end. Global routing must leave no real overflow.

Repair at global route frees scan_en and test_mode while their trees are
repaired, then repairs setup and hold with 10 ps of margin and legalizes.
Repaired nets are estimated until they are routed again, so a second round
runs on the new routes whenever setup or hold still misses. The stage stops
before detailed routing when setup at global route is worse than -30 ps,
because detailed routing takes most of the stage and rarely gains more.
Detailed routing, the antenna check (which finds nothing, as the kit has no
antenna rules), fill with all three threshold flavours and the final checks
follow. The layout is written before extraction, and timing is reported on
extracted wires.

ECO, layout and views
---------------------

The ECO stage counts setup, hold, slew and load on the extracted routed
cluster, with the test controls free for the last two, and the removal
slack at every asynchronous clear. Hold counts as clean from the level's
floor (8 ps, 15 ps for lea_cluster_lp) and removal from 25 ps. With nothing
violated it copies the routed database through unchanged, as in runs 10,
12, 15 and 17 of the back end. Otherwise it repairs, reroutes the nets whose
pins changed, fills and checks.

The synchronizers' stages are cleared only in test mode, where a reset pin
reaches the clears with no tree while the stages' clocks come through it.
Sign-off takes the pin's input delay at a mean clock arrival of its own,
which on lea_cluster_fast's layout lay 16 ps earlier than the router's:
removal held 13.4 ps here and -0.3 ps at sign-off. A clear net below the
floor therefore gets a BUFx2 ahead of its pins, at most three in a row; in
functional mode the clear is a constant, so the delay costs nothing there.

The GDS is streamed from the ECO DEF in KLayout and merged with the tile's
GDS. The tile's copies of the kit cells go back to the kit's cells of the
same name. The SRAMs have no GDS in the kit and stay black boxes, as sign-off
takes them. The views are written one corner a session (slow, typical and
fast), each with that corner's views of the tile, while the SRAMs' one
typical view stands in at every corner. The slow session also writes the
abstract LEF and the netlist, and both mode constraints are copied beside
them.

Sign-off
--------

``make signoff-cluster`` first checks that the tile's own run ended in
SIGNOFF PASS, then runs the cluster's whole sign-off with the tile's views
and GDS as a hardened block. As for the tile, the verdict is read from the
log on every call, and only SIGNOFF PASS passes.

Release 1.2 ECO
---------------

Release 1.2 (lea_cluster_eco) is not laid out by the stages above. It is a
functional ECO on release 1.0's routed cluster: ``make ECO=1 eco-cluster``
applies the plan of the patched sources to build/cluster/eco.odb with
``flow/cluster/eco_function.tcl`` and writes the result to build/eco/cluster.
The plan, the repair round and its figures are given in the run record
Release 1.2 ECO on the routed cluster.

The routed picture of release 1.2 cannot be told from release 1.0's, so the
picture below marks where the change landed. Cells that are new in the ECO's
DEF are red dots (the 70 cells of the new cones, the four new registers and
one repair buffer), and the 10 cells of release 1.0's layout with a pin moved
to another net are blue squares.

.. figure:: images/lea_cluster_eco_changes.png
   :width: 100%

   Cells added and re-connected by the release 1.2 ECO, found by comparing
   the components and net pins of the routed ECO level
   (build/eco/cluster/eco.def) with lea_cluster's (build/cluster/eco.def),
   both laid out with the reset synchronizer of commit 23a1365. Fill and decap cells are left out, because the
   ECO replaces all fill. The picture was drawn by
   ``doc/images/lea_cluster_eco_changes.py``.

Deep-program derivative (release 1.4)
-------------------------------------

``lea_cluster_p512`` is built with ``GRADE=p512`` in ``build/p512``: its
sources are release 1.3's with the patches in ``p512/`` applied after
``lp/``'s (``make p512-sources``, in ``build/p512/src``), and its tile is
``lea_tile_lp`` as released, read from ``build/lp/tile`` and
``build/signoff/lea_tile_lp``. Under ``GRADE=p512`` the tile's stage stamps
expand as under ``GRADE=lp`` (``make p512-tile-stamps``, which fails on a
tile parameter changed for p512 alone), so the level never rebuilds the
tile. ``make signoff-p512`` builds release 1.0's routed cluster and
``lea_tile_lp``'s sign-off where they are missing, then the level and its
own checks; ``make handoff-p512`` writes and reads back its hand-off views.

The stages are the shared ones with ``flow/cluster/p512.tcl`` as the grade's
settings, except the floorplan, ``flow/cluster/p512_floorplan.tcl``, which
replaces the shared script for this level only (make warns that the
recipe of ``build/p512/cluster/pdn.odb`` is replaced). The pins are release
1.0's, placed from ``build/cluster/eco.def``. The design file and both mode
constraints are written from release 1.3's by ``scripts/p512_files.py``,
with the program SRAM in the typical-only derate, and ``make p512-files``
checks them.

Each fakeram7_256x256 is 33.25 x 84 um with its pins on one edge, and a
program SRAM is matched to its tile through the cone of its rd_out[0], which
reaches bundle_data through the half-select multiplexer. The pairs keep
release 1.3's orientations and face each other across a gap that is open to
cells for the multiplexers, hold registers and merges.

.. list-table::
   :header-rows: 1

   * - part
     - columns 1 to 3
     - column 0
   * - strip west of the program pair
     - 2.16 um, behind the value stores' pins, no rows
     - 18.65 um, 14.3 um of rows for the input stream's read side and the
       boundary selects
   * - gap
     - 19.13 um: release 1.3's east side, widened west over the strip
     - 15.73 um, from x 70.29 to 86.02 um
   * - east strip
     - 27.78 um (24.69 um in column 3, to the core's edge)
     - 14.65 um, 10.3 um of rows at column 1's value stores' pin front

Column 0's east strip holds column 1's boundary selects and forward
registers, so row pieces down to 10 um are kept (``row_min_width``), which
still drops the channels and side margins beside the tiles. The strips are
written to ``reports/strips.tsv``, and ``make p512-judge`` reports the cells,
rows and global-route congestion of each strip and gap and the tile
crossings against their budgets, at placement or, with
``P512_JUDGE_DB=groute``, at global route. ``make p512-insertion`` reports
the tiles' register clock against the spine's on the routed cluster. The
trials that set this floorplan are recorded in the p512 floorplan trial run
record.

.. figure:: images/lea_cluster_p512_placed.png
   :width: 100%

   The placed cluster of release 1.4, drawn by ``make GRADE=p512
   p512-picture``.

The sign-off configuration carries the entries of
``signoff/lea_cluster.common.toml`` itself, since that file's shift mode
reads the shared shift constraints, whose typical-only derate names
fakeram_256x128 and not fakeram7_256x256, and a mode cannot be named twice.

Spare cells (release 1.5)
-------------------------

From release 1.5, ``lea_cluster_p512`` carries islands of spare cells in its
spine, so that a late change can be made in metal alone. Under
``GRADE=p512`` the placement recipe runs ``flow/cluster/p512_spares.tcl``
after the shared ``place.tcl``. It chooses the islands' points, clears a
halo around each, adds the islands to the placed database, legalizes them
with detailed placement and writes ``placed.odb`` and ``placed.def`` again,
with ``reports/spares.rpt`` and ``reports/spares.tsv``. Synthesis never sees
the spares, so its cell counts exclude them.

An island put among placed cells packs its rows full, and the first layout
with spares left the islands near the control units inside the spine's
densest logic, where the known break's route found the spares' pins shut in
(runs/p512_eco_layout.rst). So each island's four rows, widened by
``spare_halo_slack`` (0.5 um) at each end, and a halo of ``spare_halo_x``
(1.5 um) and ``spare_halo_rows`` (two rows) around them are first blocked,
and the global placement goes on from where the cells stand
(``global_placement -incremental``), which moves them out of the blocked
boxes. The blockages of the islands' own rows are then removed, the islands
go in with ``spare_gap_sites`` (two) free sites between their cells, and the
halo stays blocked, row by row around the fixed taps and end caps, through
every later stage, so that neither legalization nor a repair or tree buffer
fills it. The halo holds no logic, so the wires over it are mostly the
islands' own ties, which a change that takes a spare reroutes anyway.

Each island holds the cells below, in RVT, and one of AO32x1, AND4x1 and
OR4x1 in turn, the spine's most used complex cells. ASAP7's library has no
2:1 multiplexer. BUFx2 and BUFx4 are the cells that the flow's hold repair
chooses, since the library's HB cells are on the dont_use list.

.. list-table::
   :header-rows: 1

   * - type in the name
     - cell
     - per island
     - inputs tied to
   * - nand2, nand3, and2
     - NAND2x1, NAND3x1, AND2x2
     - 1 each
     - TIELO
   * - nor2, nor3, or2
     - NOR2x1, NOR3x1, OR2x2
     - 1 each
     - TIEHI
   * - ao21, aoi22
     - AO21x1, AOI22x1
     - 1 each
     - TIELO
   * - oa21, oai22
     - OA21x2, OAI22x1
     - 1 each
     - TIEHI
   * - inv, xor2
     - INVx1, XOR2x2
     - 2, 1
     - TIELO
   * - buf12, hold2, hold4
     - BUFx12f, BUFx2, BUFx4
     - 1 each
     - TIELO
   * - ao32, and4, or4
     - AO32x1, AND4x1, OR4x1
     - 1 of the three
     - TIELO (or4: TIEHI)
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 1 each
     -
   * - dff
     - DFFHQNx1, SDFHx1 after the scan swap
     - 2
     - D to TIELO

Cells whose pull-up network is a series stack (the NOR and OR types) take
TIEHI, which holds that stack off, and the others take TIELO. Outputs are
left unconnected. Combinational spares and the ties carry dont_touch. The
flops carry none, because the tree builder stops on a dont_touch sink. Their
CLK is put on the port net of their clock, the ungated root, before the
tree is built, so that the builder balances them with the other registers,
and the scan stage swaps them for SDFHx1 and stitches them into the chains
of their clock by place, like every other flop. A change that takes a spare
flop then rewires only its D and QN.

An instance is named ``spare_island<N>_<type>_<k>`` with the island's number
N in order of x and the type of the table, for example
``spare_island12_dff_1``. ``reports/spares.tsv`` lists every spare with its
island, cell, clock (flops only) and origin as placed, and the ECO stage
writes the same list as routed to ``reports/spares_routed.tsv``.

Islands are placed at points chosen on the spine's rows: every eighth row,
at 2 um steps, 3 um in from the ends of each row piece. The registers of
each clock are found by tracing the clock from its port, as the scan stage
does, and gathered into 1 um bins. The islands are then chosen in this
order:

#. fabric_clk's registers are covered by a greedy cover at ``spare_cover``,
   and further islands are added at a quarter of that radius until
   ``spare_fabric_islands`` stand beside the AHB slave and the bridge's
   fabric side.
#. The register block (u_regs), the sequencer (u_sequencer) and the bridge
   (u_ahb_bridge) get core_clk islands at the points whose farthest unit
   centroid is nearest, at least ``spare_island_spacing`` apart, until each
   unit has ``spare_unit_islands`` islands within ``spare_unit_target`` of
   the centroid of its registers.
#. core_clk's registers are covered greedily at ``spare_cover``, with the
   unit islands counted in. An island chosen early whose registers all lie
   within reach of later ones is dropped again.
#. Islands are added where core registers lie farthest from a spare flop,
   until ``spare_islands`` stand.

The figures are set in ``flow/cluster/p512.tcl`` and derived below.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - derivation
   * - ``spare_reach``
     - 40 um
     - the reach that the check holds every register to, Manhattan, origin to origin
   * - ``spare_cover``
     - 37 um
     - the reach less 1 um for the register bins and 2 um for the flop's place in its island after legalization (the flops stand in the middle of the island's two middle rows)
   * - ``spare_unit_reach``, ``spare_unit_target``
     - 30 um, 27 um
     - from an island's centre (the mean origin of its cells) to the centroid of the unit's registers, less 3 um for legalization
   * - ``spare_islands``, ``spare_min_cells``
     - 24, 480
     - 504 cells, 2.9% of the spine's 17,182 at synthesis
   * - ``spare_island_radius``
     - 10 um
     - the farthest that a member may stand from its island's centre

The cover at 37 um keeps 23 islands, three of which were placed for the
control units, so the fill step adds one. The trials that set these figures
are recorded in the p512 spares run record.

.. figure:: images/lea_cluster_p512_spares.png
   :width: 100%

   The 24 islands over the placed spine, drawn by ``make GRADE=p512
   p512-spares-picture`` (``doc/images/lea_cluster_p512_spares.py``).

``make GRADE=p512 check-cluster-floorplan`` checks the islands on the placed
DEF: at least ``spare_min_cells`` spares, every island's mix, ties and
unconnected outputs, every member within ``spare_island_radius`` of its
island's centre and inside the spine off the macros, every register of each
clock within ``spare_reach`` of a spare flop of that clock, and at least
``spare_unit_islands`` islands within ``spare_unit_reach`` of each control
unit's register centroid. The spare flops' part of the scan chains is read
from the scan stage's ``scan.def`` and ``reports/scan_chains.tsv``: each
spare flop must be an SDFH, in a chain of its clock (0 to 15 for core_clk,
16 for fabric_clk) and with D on a tie, so the target depends on
``cts.odb``. ``check-cluster-floorplan-bad`` also runs the check on a copy
with ``spare_island0_dff_0`` moved to (480, 20) um, which must fail as over
10 um from its island's centre, and on a copy without island 0, which must
fail on the core_clk registers that it alone reached.

Hold at the ECO stage
---------------------

``lea_cluster_p512`` has a hold goal of at least 10 ps at FF, the margin
that a metal-only change on the layout may spend. The shared stages repair
hold with 10 ps of margin on estimated wires, and release 1.4's routed
cluster came out at +6.2 ps on the flow's extraction and +6.6 ps at
sign-off, its worst path a scan hop in the output stream buffer. Under
``GRADE=p512`` the ECO stage is ``flow/cluster/p512_repair.tcl``, the shared
``eco.tcl`` as it stood before the removal floor, with one difference:
hold counts as clean only from ``eco_hold_margin`` (15 ps) up, and the
repair aims at that margin on extracted wires. On the level's layout at
c09bbb4 the clears hold 26.6 ps of removal or more by the router's
extraction, above that floor, and sign-off's removal check judges them.
The 5 ps above the goal cover the rerouting of the repaired nets and flat
timing, which reads hold at the output ports against a tile's
register clock and came out 4.6 ps below the level's figure. The
stage also writes ``reports/spares_routed.tsv``, and ``make GRADE=p512
scan-cluster`` shifts through the ECO stage's netlist, which holds this
repair.

Known break: a metal-only ECO (release 1.5)
-------------------------------------------

``lea_cluster_p512_eco`` is built under ``GRADE=p512_eco`` from the routed
database of ``lea_cluster_p512`` in build/p512/cluster, which ``make
signoff-p512-eco`` builds first where it is missing. The patched RTL is
synthesized as the derivative's (build/p512_eco/cluster/synth), for the
plan's comparison and as sign-off's ``files.synth``; no stage places or
resizes a cell.

The plan (``make GRADE=p512_eco p512-eco-plan``) reads p512_eco/patch.txt,
the change written as the logic difference on the base. Names of the base
are resolved by function, never by a net's generated name: a register's
state, the net on a register's D pin, a net equal to an expression over
every combination of its leaves (at most 20), or a cut in a register's D
cone that stands for a named signal while a condition holds (the write
enables of PROG and IRQ_EN, inside the cones of break_mode and irq_en[3]).
A buffered copy of a found net serves as well. Each gate goes onto the free
spare of its type nearest to what it connects; a wider spare stands in with
its other inputs on its island's tie cells when that is 20 um nearer. The
plan writes the router's edit (plan/edit.tcl), the nets whose pins change
(plan/nets.txt, each marked as losing a pin or only gaining one), the spares
taken (plan/spares.tsv) and its check (plan/check.txt). It fails unless
every register, macro input and output port of the patched base agrees
with the synthesis of the patched RTL.

The layout stage (``make GRADE=p512_eco eco-cluster``) then runs in five
sessions. The first (``metal_eco_edit.tcl``) reads the routed base, rewires
it as the plan says (lifting a spare's dont_touch for the rewiring) and
removes the wiring of every net whose pins change. The second
(``metal_eco_hold.tcl``) reads that DEF and writes the held layout, as the
router cannot hold a net's wiring in place otherwise: every other routed net
becomes special, its shapes special wires. The third
(``metal_eco_route.tcl``) routes the touched nets on the held layout, up to
``P512_ECO_TOP_LAYER`` (M6), so that the clock trunks, M7 and the supply
grid keep their shapes. It runs in OpenROAD, whose detailed router brought
this route down to 3 markers where the flow's own router stopped with about
30, and stops after 12 iterations. The fourth (``metal_eco_mend.tcl``) goes
on from those wires with the flow's router, which reads more of the rules,
and mends what is left; the held nets stay special there too. Both routing
sessions are pinned to ``P512_ECO_ROUTE_THREADS`` (4) threads, since their
wires depend on the thread count. ``scripts/splice_routes.py`` takes the
touched nets' routing from the mended DEF into the rewired DEF, whose other
nets keep their wiring as it was, and the fifth session
(``metal_eco_finish.tcl``) reads the result, writes eco.odb, eco.def and the
netlists, checks the whole layout with the router's rules
(reports/metal_eco_final_drc.rpt, whose count off M9 the summary gives) and
times every new next state at SS and FF (reports/eco_paths.rpt).

On the base laid out with the reset synchronizer at commit c3a955e, whose
islands stand in cleared halos, the route closes, and the router's check of
the spliced layout finds only the base's 300 M9 markers between the supply
landing bars, which sign-off's routing check leaves to its DRC
(runs/reset_assertion.rst). The held clock nets lose their non-default
spacing in the routing sessions, so the finish session warns of 8 places
where a touched net runs at the normal spacing beside a clock wire. On
release 1.5's first layout, without halos, both routers stopped with 21 to
33 markers left (runs/p512_eco_layout.rst).
