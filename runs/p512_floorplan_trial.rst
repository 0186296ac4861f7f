Floorplan trials of lea_cluster_p512
====================================

Release 1.4 puts a fakeram7_256x256 (33.25 x 84 um, 523 signal pins on one
M4 edge, read pins in the lower 37 um) in place of each 16.72 um wide
fakeram_256x128, inside release 1.0's outline with its tiles, pins and column
pitch. Each program SRAM grows 16.5 um away from its pair's gap, so the
spine's strips shrink: behind the value stores of columns 1 to 3 from 23.8
to 7.3 um, and in each column's east logic strip from 44.3 to 27.8 um (24.7
um in column 3, to the core's edge). The trials below were judged at
placement with ``make GRADE=p512 p512-judge``: cells and rows of every strip
and gap, gcell edges that a global route of the placed design marks with
congestion allowed, and the worst path into each tile's bundle and boundary
pins, its arrival against the tile's input budgets (605 and 675 ps) and its
slack with the tile's timing view, which stands in for the flat slack. All
runs used the same netlist (both versions of p512/rtl.patch so far give it),
8 threads pinned, the shared placement script and its density of 0.60, and
one seed.

The netlist has 17,206 cells with the eight tiles and sixteen SRAMs, so the
cluster's own cells number 17,182 (4,640 registers), within 1.1% of the
estimate of about 17,000 and half the ceiling of 34,000. Release 1.3's spine
had 11,489 at synthesis.

Trials
------

Trial 1 read the plan as given: release 1.3's gap edge on the east side of
each pair, the gap widened west over the dead strip behind the value stores
to 2.16 um of clearance (19.13 um gaps, rows 14.8 um wide), and column 0's
pair moved east by 11 um so that 14 um of rows lie between it and its value
stores. The row cutter left none there: it trims each piece to whole sites
inside the halos and counts the width left after the end caps, so the
14.008 um piece fell under ``row_min_width``. Column 0's east strip (11.6 um)
had no rows either, so all of column 0's logic and its input stream went to
gap 0 (67.6%) and spilled into column 1, whose gap reached 63.7%:

::

  west_0      18.33      0.0      0.0       0   0.0%       0       0      0
  gap_0       19.13   1310.3    866.3    5766  67.6%       1       3      3
  gap_1       19.13   1310.3    815.0    7030  63.7%     918    1423     10
  g_tile[4].u_tile ... west   arrival  984.9 margin -309.9 slack -250.8 (bnd_word[16] from u_xin_fifo.read_ptr[1]$_DFF_P_/QN)

The global route overflowed on 10,973 gcell edges (42,519 tracks), most of
them over SRAM 5 and in gap 1 (the router's own routability check foretold
47,270 detailed-route violations, the worst at x 197 um, y 153 um on SRAM 5's
write pins). The strip is now sized for the end caps and two sites more
(``strip_for_rows`` in ``flow/cluster/p512_floorplan.tcl``).

Trial 2, with column 0's west strip holding 1,267 um2 of rows, routed with
78 marked edges and lost 95 ps less, but the boundary crossing of column 1
failed by 188 and 220 ps against the budget: column 1's boundary selects and
64-bit forward registers, which release 1.3 placed at x 124 to 130 um at the
value stores' pin front, had no rows there (column 0's east strip, 11.25 um)
and sat in gap 1 at x 180 to 193 um, 50 um from the value stores and the
tiles' west pins.

Trial 3 keeps 10 um of rows in column 0's east strip (``column0_east_rows``,
with ``row_min_width`` lowered to 10 um, which still drops the 7.7 um
channels and 6.8 um side margins beside the tiles) and gives gap 0 the rest,
15.73 um. Column 1's boundary logic went back to the pin front, setup at
placement came within 3 ps, and every flat crossing estimate was positive.
This floorplan was kept.

Trial 4 tried to hold the input stream's read pointer, even index and count
and column 0's boundary selects in column 0's west strip with the placement
script's ``port_regions``, since the worst crossing of trial 3 starts at
take_west in gap 1 and at the count beside the sequencer. The region fences
the strip to its 20 registers: the stream's storage and the boundary muxes
left it (4.8% of its rows used) and the crossing got 200 ps worse. It was
taken back.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - trial 1
     - trial 2
     - trial 3 (kept)
     - trial 4
   * - column 0: west strip, gap, east strip (um)
     - 18.33, 19.13, 11.57
     - 18.65, 19.13, 11.25
     - 18.65, 15.73, 14.65
     - as trial 3
   * - rows used: west 0, gap 0, east 0, gap 1
     - none, 67.6%, none, 63.7%
     - 42.4%, 33.2%, none, 51.2%
     - 42.2%, 37.0%, 25.2%, 29.8%
     - 4.8%, 55.8%, 62.3%, 39.2%
   * - rows used: east 1, gap 2, east 2, gap 3, east 3
     - 45.1, 35.1, 11.5, 39.0, 20.9%
     - 34.4, 30.3, 15.8, 48.1, 13.2%
     - 29.8, 30.3, 17.1, 47.2, 11.8%
     - 26.0, 33.3, 17.2, 48.8, 11.2%
   * - marked gcell edges (tracks over)
     - 10,973 (42,519)
     - 78 (82)
     - 2 (2)
     - 927 (959)
   * - setup WNS, TNS (SS, ideal clocks)
     - -250.8, -14,139.8 ps
     - -155.5, -3,121.7 ps
     - -3.0, -4.8 ps
     - -169.3, -2,685.6 ps
   * - boundary word: worst margin, worst slack with the view
     - -309.9, -250.8 ps (tile 4)
     - -219.5, -155.5 ps (tile 5)
     - +10.6, +65.8 ps (tile 4)
     - -195.9, -116.6 ps (tile 0)
   * - bundle: worst margin, worst slack with the view
     - -149.9, -33.7 ps (tile 4)
     - +53.2, +155.2 ps (tile 7)
     - -30.7 (tile 7), +110.9 ps
     - +45.1, +168.3 ps (tile 7)

Release 1.3's placement, judged the same way, had -55.9 ps of setup, 1,897
marked edges (1,944 tracks, none more than 3 over) and a worst boundary
margin of +58.4 ps; it routed with no real overflow. Trial 1's edges were up
to 13 tracks over.

In trial 3 the bundle margin of tile (1, 3) is -30.7 ps on bundle_valid, a
register at the spine's centre that drives all eight tiles; the path meets
with the tile's view by 110.9 ps, so repair leaves its slow buffers. The
output stream's registers went to gap 3 (166 um2), column 3's strip (86 um2)
and column 2's (72 um2); gap 3 is the fullest gap at 47.2%, and column 3's
strip holds 11.8%.

The kept layout
---------------

The kept floorplan went on through the clock tree, routing, the ECO stage
(nothing to repair, copied through), GDS and views in build/p512/cluster.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - setup +40.8 ps, hold +10.0 ps; spine mean less tile mean -0.4 ps SS, +1.8 ps FF (placement estimates)
   * - global route
     - no real overflow, 32 edges over the adjusted capacity (release 1.3: 1,417); setup +13.4 ps before repair, +48.1 ps after, hold +11.9 ps
   * - detailed route
     - setup +69.2 ps, hold +6.2 ps on extracted wires; 300 router markers, all M9 spacing at the bump landings, as release 1.3's routed cluster has; sign-off's drc group passes (3 of 3 items, on 266 of the die's 1,326 windows)
   * - sign-off groups run with --only (lock, design, size, placement, frozen, macros, grid, routing, slack, clocks, electrical, corners, sdc, constrained, exceptions, parasitics, rebuilt)
     - all pass; 17,182 cells at synthesis, 3,750.5 um2 of spine cells, die 126,890 um2; setup +71.2 ps SS, hold +6.6 ps FF; core_clk insertion 455.2, 324.1, 250.3 ps at SS, TT, FF (release 1.0: 459, 327, 252), port skew 13.3 ps
   * - flat timing on sign-off's parasitics, func
     - setup +69.2 ps SS, hold +6.7 ps FF (release 1.3: +45.6, +9.3 ps)
   * - flat crossing slack at SS, bundle and boundary word
     - +167.8 and +125.7 ps (release 1.3: +220.7 and +124.3 ps), the tile alone +79.9 and +26.9 ps
   * - tiles' registers less the spine's, routed and extracted
     - +20.0 ps SS, +18.9 ps FF (release 1.3 by the same script: +19.8, +23.7 ps)

At global route gap 3 carries 9 of the 32 marked edges, the other gaps 8,
column 3's strip 1 and the rest lie over the macros. The bundle crossing
lost 53 ps of flat slack against release 1.3, inside the 96 ps that the
specification gives the multiplexer and the wider SRAM.

Pictures: doc/images/lea_cluster_p512_trial1_placed.png (trial 1),
doc/images/lea_cluster_p512_placed.png (trial 3) and
doc/images/lea_cluster_p512.png (routed).

Not checked
-----------

The bench, coverage, mutants, gate simulation, equivalence, RTL, structure,
crossings, power, IR, LVS, antenna, levels, goals and faults groups of
sign-off were not run, nor scan-cluster, ir-instances or the hand-off and its
read-back. The flat hold of +6.7 ps at FF
is below release 1.3's own floor of 8 ps, which this level's limits do not
hold it to. Only one placement seed was run for each trial.
