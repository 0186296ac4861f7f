Matale-LEA flow
===============

The tile ``lea_tile`` is hardened once and placed eight times in
``lea_cluster``. Its flow takes the RTL through synthesis, floorplan, scan,
power grid, placement, clock tree, routing and ECO to GDS, abstract and
timing views, and the whole sign-off. Each stage saves a database and a DEF
of its own under ``build/tile/``. Every figure of the layout is set in
``flow/tile/settings.tcl``, which every stage script reads. The tool that
runs each stage is named in the tools reference (Tools, flow steps).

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
   * - ``synth-tile``
     - synthesis at the slow corner
     - ``tools/synth.tcl``
     - ``synth/synth.v``, ``synth/stages/``, ``synth/reports/``
   * - ``floorplan-tile``
     - outline, taps and pins
     - ``flow/tile/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
   * -
     - scan swap
     - ``flow/tile/scan_swap.tcl``
     - ``scan.odb``, ``scan.def``
   * -
     - power grid
     - ``flow/tile/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``
   * - ``place-tile``
     - global placement, scan stitching, repair, detailed placement
     - ``flow/tile/place.tcl``, which sources ``flow/tile/scan_stitch.tcl``
     - ``placed.odb``, ``placed.def``, ``placed.v``, ``reports/scan_chains.tsv``
   * - ``cts-tile``
     - port buffers, clock tree, scan_en tree, repair at SS and FF
     - ``flow/tile/cts.tcl``
     - ``cts.odb``, ``cts.def``
   * - ``route-tile``
     - global routing and repair, detailed routing, fill
     - ``flow/tile/route.tcl``
     - ``groute.odb``, ``final.odb``, ``final.def``, ``final.v``
   * - ``eco-tile``
     - repair on the routed tile, or a copy of it
     - ``flow/tile/eco.tcl``
     - ``eco.odb``, ``eco.def``, ``eco.v``
   * - ``gds-tile``
     - GDS stream with the kit's cells, in KLayout
     - ``flow/tile/gds.py``
     - ``final.gds``
   * - ``views-tile``
     - timing views, one session for each corner, and the abstract
     - ``flow/tile/views.tcl``
     - ``views/lea_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``views/lea_tile.lef``
   * - ``tile-landings``
     - supply feed points from the placed cluster
     - ``scripts/tile_landings.py``
     - ``landings.toml``
   * - ``signoff-tile``
     - the whole sign-off, and its verdict
     - ``signoff/lea_tile.toml``, ``scripts/verdict.sh``
     - ``build/signoff/lea_tile/``, ``logs/signoff.log``

Stage reports are written to ``build/tile/reports/`` and logs to
``build/tile/logs/``. A stage runs again only when the hash of its inputs
changes (the scripts, the settings, the constraints, the RTL and the previous
stage's result). Dates are not compared, so a fresh checkout with an existing
build redoes nothing. ``THREADS`` (4 by default) sets the thread count of
every tool. The landings are taken from the placed cluster, so the cluster is
synthesized and placed on the tile's views before the tile is signed off.

Speed grades
~~~~~~~~~~~~

Every target also builds the 1.12 GHz grade when make is given
``GRADE=fast``. The grade's levels are ``lea_tile_fast`` and
``lea_cluster_fast``, its stages run in ``build/fast/tile/`` and
``build/fast/cluster/``, and its sign-off runs in
``build/signoff/lea_tile_fast/`` and ``build/signoff/lea_cluster_fast/``.
Each stage script reads ``flow/tile/settings.tcl`` and then, for a grade,
``flow/tile/fast.tcl``, which replaces the settings that differ. The tile's
grade sets the core period, the four port budgets and a hold margin of 16 ps.

The grade's functional SDC and design file are written by
``scripts/grade_files.py`` from release 1.0's, with the figures named in the
grade's ``sdc_figures``, and are committed. Synthesis of a grade and
``make grade-files`` fail when a committed file differs from what the
script writes, and ``make grade-files-bad`` sees that check fail on a copy
whose settings were changed. The shift SDC is the same in both grades.

The checks below run on the placed tile, and the picture on the routed one.
Each of the first five also has a target ending in ``-bad``, which runs the
check on a doctored input and must see it fail on the fault planted: the
check's output must hold the failure that the fault causes (a pin on the
wrong edge, a constraint that matches nothing, "not equivalent", the short
chain's wrong bits, the SLVT share), so that a check that could not run, for
a missing tool, file or variable, fails its failing case too. Every other
failing case of the project's own checks is held to the same rule.

.. list-table::
   :header-rows: 1

   * - make target
     - check
     - script
   * - ``check-floorplan``
     - outline, utilization, pins, supply layers and scan chains
     - ``scripts/check_tile_floorplan.tcl``
   * - ``check-placed-tile``
     - constraints, endpoints and supplies in both modes
     - ``flow/check_placed.tcl``
   * - ``equiv-tile``
     - equivalence of the placed netlist to the RTL
     - ``tools/equiv.sh``
   * - ``scan-tile``
     - scan shift through every chain of the placed netlist
     - ``tests/scan/lea_tile_scan_tb.sv``
   * - ``slvt-tile``
     - SLVT share of the placed and the ECO netlist
     - ``scripts/slvt_share.py``
   * - ``early-tile``
     - early sign-off of the placed DEF
     - ``signoff/lea_tile.toml``
   * - ``picture-tile``
     - picture of the routed tile
     - ``doc/images/lea_tile.tcl``

Synthesis
---------

Synthesis reads the slow corner (SS) in the order RVT, LVT, SLVT, so that
the flops and the clock buffers are RVT. It keeps every register under its
RTL name and polarity and every instantiated clock gate (``lea_clock_gate``,
ICGx1), and fails if SLVT cells exceed the specification's share. Flops
are mapped to DFFHQN cells, since DFFHQx4 has no scan twin. Scan cells,
latches, flops with an asynchronous reset and the platform's congested cells
(``*x1p*``, ``*xp*``) are barred. The stages folder that synthesis writes
serves the equivalence check as hints.

Floorplan
---------

The core is fixed in sites and rows in ``flow/tile/settings.tcl``, as
derived in the Matale-LEA specification (Floorplan), inside a margin of
1.08 um (4 rows) to the die edge. The floorplan stage measures the scan
netlist, which is the synthesized netlist with every flop counted at the
area of its scan twin, and fails when its share of that core leaves the
bounds given in the specification. The outline itself does not follow the
netlist. The figures below come from the floorplan of the rebuild at commit
2948ebb, and the share at placement from the first placement at RF_DEPTH 20.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized cells (RF_DEPTH 20)
     - 22,609, 3,364 um2
   * - scan netlist
     - 3,606 um2, 44.9% of the core
   * - core
     - 2,033 sites x 271 rows, 109.782 x 73.170 um
   * - die
     - 111.942 x 75.330 um
   * - taps and endcaps
     - 546 and 542, at most 25 um apart
   * - cells at placement
     - 48.9% of the core

Signals route on M2 to M6. M1 carries only the cells' own pins and the
rails, and nothing routes above M6, which the cluster uses.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - core_clk
     - south
     - M5
     - middle of the edge
   * - bundle_data[63:0]
     - south
     - M5
     - west of core_clk, 0.192 um pitch, bit 0 westmost
   * - bundle_data[127:64], bundle_valid
     - south
     - M5
     - east of core_clk, 0.192 um pitch
   * - scan_in[3:0], scan_en, core_rst_n
     - south
     - M5
     - 4.8 um west of the bundle pins
   * - scan_out[3:0]
     - south
     - M5
     - 4.8 um east of the bundle pins
   * - bnd_word[63:0]
     - west
     - M4
     - southern half, evenly spread, bit 0 southmost
   * - exp_fwd, exp_valid, exp_write, exp_addr, exp_word, flag_unknown, flag_changed
     - east
     - M4
     - southern half, evenly spread, in this order from the south

The bundle pins are centred on the south edge under the program SRAMs' read
pins, and the clock splits them into halves of 64 and 65 pins. Every pin lies
on a routing track of its layer.

Power grid
----------

The grid has M1 and M2 rails of 18 nm on every row edge, M5 straps of
0.12 um at a pitch of 5.472 um for each net, and M6 straps of 0.544 um at a
pitch of 5.504 um for each net. The supply pins are the M6 straps. VDD and
VSS straps alternate evenly. M3 and M4 carry only the via stacks from the
rails to the M5 straps, and no strap, because the register file's read buses
need those layers.

The grid is sized for the current density of the register file at 1.25
times the peak workload's power. It was sized before any workload power
existed, from an estimate on the placed netlist at the typical corner
(TT, 0.7 V) with every net toggling 0.5 times a cycle (tile flow run 7).
That estimate gave 22.4 mW for the tile, of which 0.30 mW falls on an
average 100 um2 and 0.50 mW on 100 um2 of the register file. With 20% added
for the clock tree and repair, the register file draws 6.0 uW/um2, which is
8.6 uA/um2 at 0.7 V and 10.7 uA/um2 (J) at 1.25 times peak. The tile's
sign-off run later measured 10.55 mW at TT on the workload run.

Sheet resistances are taken from the platform's layer figures, with the
rails together at 27.9 ohm/um, M5 at 0.463 ohm per square and M6 at
0.380 ohm per square. The grid is fed where the cluster's M7 straps land on
the M6 straps, and the landings of each net must lie at most 20 um apart
along every M6 strap. Each level of the grid collects current over its pitch
and carries it between two feeds of the level above, so its drop at the
middle is J x band x R x length squared / 8.

.. list-table::
   :header-rows: 1

   * - part
     - band
     - resistance
     - length
     - drop at 1.25 x peak
   * - M6 straps
     - 5.504 um
     - 0.699 ohm/um
     - 20 um between M7 landings
     - 2.06 mV
   * - M5 straps
     - 5.472 um
     - 3.86 ohm/um
     - 5.504 um between M6 straps
     - 0.86 mV
   * - M1 and M2 rails
     - 0.54 um
     - 27.9 ohm/um
     - 5.472 um between M5 straps
     - 0.60 mV
   * - via stack M2 to M5
     -
     - 20 ohm
     - 32 uA for each stack
     - 0.64 mV
   * - sum
     -
     -
     -
     - 4.16 mV

The sum is 0.59% of 0.7 V at 1.25 times peak. The tile's share of the drop
(Matale-LEA specification, Power grid) leaves about 1 mV beyond it for the
vias between M5 and M6 and for hot spots inside the register file. The M6
term binds, and with landings 40 um apart it alone would be 8.2 mV. The
straps take about 23% of the M6 tracks and 7% of the M5 tracks.

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers
(``at_mean_arrival``), in ps. The spine clocks its SRAMs and registers at
the tiles' pin arrival plus the tile's insertion delay, so an SRAM edge and
the tile's mean register edge coincide, and each budget is the cluster's
part of one cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input max
     - output max
     - min
   * - bundle_valid, bundle_data, core_rst_n
     - func
     - 600
     -
     - 0
   * - bnd_word
     - func
     - 550
     -
     - 0
   * - exp_*, flag_*
     - func
     -
     - 600
     - 0
   * - scan_in, scan_out
     - func
     - 283 (30%)
     - 283 (30%)
     - 0
   * - every port but core_clk and scan_en
     - shift
     - 3,000 (30%)
     - 3,000 (30%)
     - 0

The bundle leaves the program SRAM 240 ps after its clock, derated
(Matale-LEA specification, Budgets), and reaches the tile's south pins
through the spine. A budget of 600 ps gives the spine 360 ps for that wire,
its repeaters and the clock skew between the SRAM and the tile. It leaves
the tile 313 ps after the 30 ps of uncertainty, which the buffer tree of
core_rst_n across the tile needs most. core_rst_n comes from the cluster's
reset synchronizer and takes the same budget.

The boundary word leaves the value store at 240 ps, passes the boundary
select and up to 100 um of channel, and gets 550 ps, so the west port
register keeps 363 ps. The exports leave flops at the east pins and cross up
to 160 um of channel and spine wire to the value store's write pins (setup
50 ps, 55 ps derated) and the forward registers. A budget of 600 ps leaves
the tile 313 ps for its clock to output and output buffer. The minimum
delays are 0, the fastest that the outside can be. In shift mode the tester
drives and samples every port at 30% of the 10 ns period.

The sign-off configuration holds the same budgets as port entries, and flat
timing across the hierarchy checks them against the cluster.

Budgets at 893 ps
~~~~~~~~~~~~~~~~~

The 1.12 GHz grade (``lea_tile_fast``) leaves 863 ps for each crossing
after the uncertainty, and its budgets were rederived from the layout of
release 1.0 timed at 893 ps. Each crossing's slack was read twice: in flat
timing across both levels at SS, and in the tile alone with the 1.0
budgets. The tile uses 863 ps less its budget less its own slack, the
cluster uses what the flat slack leaves of the rest, and the new budget
splits the flat slack evenly between the two.

.. list-table::
   :header-rows: 1

   * - ports
     - flat slack
     - tile slack at the 1.0 budget
     - tile uses
     - cluster uses
     - budget at 893 ps
   * - bundle_valid, bundle_data
     - 165.7
     - 53.6 (600)
     - 209.4
     - 488.0
     - 570
   * - core_rst_n
     - 56.3
     - 3.3 (600)
     - 259.7
     - 547.0
     - 575
   * - bnd_word
     - 63.0
     - 121.8 (550)
     - 191.2
     - 608.8
     - 640
   * - exp_*, flag_*
     - 36.8
     - 40.8 (600)
     - 222.2
     - 604.0
     - 620

The reset gets a budget of its own, since its buffer tree across the tile
sets the tile's worst input, while the bundle has room on both sides. The boundary word now takes more than the bundle, because
the spine's boundary select starts from the input fifo's count and uses
most of the cycle. Slacks are in ps, and the worst flat path through a
group need not be the tile's worst path from it, so the split is
approximate. Flat timing of the grade checks the sum. The budgets are set
in ``flow/tile/fast.tcl`` and in the grade's sign-off configuration.

Budgets at 943 ps, lower-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's budgets left the cluster over its share of the boundary and
export crossings, and flat timing passed only because the tile's port paths
were fast. Before any power work, the budgets of ``lea_tile_lp`` were
rederived in the same way as those at 893 ps, from release 1.2's routed
cluster with release 1.0's tile at 943 ps (913 ps for each crossing after
the uncertainty). ``make crossing-slack ECO=1`` reads both slacks at SS
(flow/crossing_slack.tcl). Each budget is rounded down to 5 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - flat slack
     - tile slack at the 1.0 budget
     - tile uses
     - cluster uses
     - budget at 943 ps
   * - bundle_valid, bundle_data
     - 194.5
     - 103.6 (600)
     - 209.4
     - 509.1
     - 605
   * - core_rst_n
     - 80.3
     - 53.3 (600)
     - 259.7
     - 573.0
     - 610
   * - bnd_word
     - 92.2
     - 171.8 (550)
     - 191.2
     - 629.6
     - 675
   * - exp_*, flag_*
     - 86.8
     - 90.8 (600)
     - 222.2
     - 604.0
     - 645

The budgets are set in ``flow/tile/lp.tcl`` and in the level's sign-off
configuration. The west port keeps 238 ps for the tile, of which its hold
buffers take about 125 ps at SS, so the boundary word's compare (Matale-LEA
specification, Lower-power build) is made a byte at a time to keep that path
short.

Scan
----

After the floorplan, every flop but a synchronizer stage (``*sync_stage*``)
is replaced by its scan twin of the same drive and Vt (DFFHQNx1 by SDFHx1,
x2 by x2, x3 by x3), with SE on scan_en. The tile has no synchronizer, so
all 3,316 flops are swapped. SDFH has only QN, as DFFHQN has, so the function
is kept pin for pin. A flop with Q (DFFHQx4, which synthesis does not use)
would get an inverter behind its twin's QN.

After global placement the scan flops are stitched into four chains by
location, 829 flops each at RF_DEPTH 20. The core is cut into four bands of
equal flop count from west to east. Chain *i* runs up the western half of
band *i* and down its eastern half, snaking across groups of four rows, from
scan_in[*i*] to scan_out[*i*]. SI of each flop is driven by QN of the one
before, so every flop inverts the shifted value. A bit at scan_in[*i*]
reaches flop *k* inverted *k* + 1 times and scan_out[*i*] inverted 829 times.
The RTL ties scan_out low through a tie cell and a port buffer. The stitch
removes the tie cell and feeds the port buffer from the chain's last flop.
The chains are listed in ``reports/scan_chains.tsv`` in shift order, with
their places.

Clock gates have their test enable on scan_en, so shift mode opens every
gate. Functional mode holds scan_en at 0 and shift mode at 1 by case
analysis.

Placement
---------

Global placement is timing driven at a target density of 0.60, with the
clock ideal. The scan chains are stitched next, then ``repair_design`` fixes
slew, capacitance and fan-out, and detailed placement legalizes every cell.
Timing at placement is reported at the slow corner with the 5% derates of
the constraints and ideal clocks, in ``place_setup.rpt``, ``place_hold.rpt``,
``place_wns.rpt``, ``place_tns.rpt`` and ``place_worst_paths.txt``. The last
gives the ten worst endpoints with their logic depth.

The floorplan check reads the placed DEF, the chain list and the settings.
It fails unless all of these hold:

* the utilization lies between 42% (the scan netlist's share less its
  tolerance) and the routed target of 52%,
* the outline is within 5% of 3:2,
* every pin is on its planned edge and layer, and the west and east pins on
  the southern half,
* no supply wire lies on M3 or M4 beyond a via landing,
* the routing layers are within M1 to M6,
* the four chains hold every scan flop once, with lengths within 2%.

``make check-floorplan-bad`` runs it on a copy of the placed DEF with
bnd_word[0] moved to the south edge and expects it to fail there.

Clock tree
----------

The tree is built on the placed tile from core_clk at the middle of the
south edge. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``), the layer that carries the trunk, because the platform's default
clock wire has over twice M5's resistance and would size the tree for a
slower wire. The tree uses RVT buffers (BUFx8, BUFx12 and BUFx16f, with a
BUFx12 at the root), the flavour of the flops. Its leaves aim at a clock
slew of 60 ps at the slow corner, so that the typical corner stays well
under sign-off's limit of 60 ps for ASAP7.

.. list-table:: Clock tree in the tile's sign-off run
   :header-rows: 1

   * - item
     - target
     - routed tile
   * - insertion delay, mean register arrival at SS
     - at most 240 ps
     - 208 ps
   * - insertion delay at TT and FF
     -
     - 147 ps and 112 ps
   * - skew between registers at SS
     - at most 30 ps (``-max_skew``)
     - 22 ps
   * - register clock slew at TT
     - at most 60 ps
     - 38 ps

The skew target keeps every port register well inside sign-off's bound of
5% of the period (47 ps) from the mean arrival, so that the port budgets
hold at every register. The insertion delay follows from the tree's depth.
Each of the twenty register file entries has its own clock gate behind the
root and one buffer, and two buffer levels lie behind each gate. A register
of the register file therefore sits five cells behind the pin, at about
40 ps each at SS, and the tree balances every other register to it. The
cluster reads the delay from the tile's timing view and clocks its spine
registers and SRAMs at the tiles' pin arrival plus that delay.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that every port budget counts from the mean register arrival
(``at_mean_arrival``). Setup is then repaired at the slow corner and hold at
the fast one, in one session with both loaded, each with 10 ps of margin.
The hold margin covers the few picoseconds by which flat timing at the
cluster reads hold inside the tile worse than the tile's own run.

scan_en reaches every scan flop and clock gate through a tree of buffers and
inverters. Both modes hold scan_en constant, and repair leaves constant nets
alone, so the case analysis is lifted while slew and load are repaired, with
10% of each slew limit kept in hand for the routed wires. Before the tree is
built, an input port that reaches logic other than a register, buffer or
inverter gets a BUFx2 at the port (bundle_valid, which feeds an AND gate),
since sign-off asks for a buffer at every switching port.

Routing
-------

Global routing uses M2 to M6 for signals and M4 to M6 for clocks, with 25%
of each layer's capacity held back. It must leave no real overflow, so the
markers in its congestion report are edges over the adjusted capacity alone.
On the global routes the stage repairs design rules with scan_en freed, as
after the tree, then setup and hold with the same margins, and legalizes the
result.

The routed utilization is fixed at this point, since only fill follows. The
stage measures the cells without fill against the core and fails when their
share leaves the bounds given in the Matale-LEA specification (Floorplan).
Detailed routing then runs on M2 to
M6. The antenna check finds nothing by construction, because the platform's
technology LEF has no antenna rules, and no diode is inserted. Fill uses the
fillers and decaps of all three threshold flavours, since their implants
differ. The layout is written before extraction, because the router's
patches are lost there, and timing is then reported on extracted wires at
both corners.

ECO
---

The ECO stage extracts the routed tile and counts setup and hold slack and
slew and load violations, with scan_en free for the last two. When nothing
is violated it copies the routed database, DEF and netlist through unchanged,
as it did in run 12 of the tile's back end and in the rebuild at commit
2948ebb. Otherwise it removes the
fill, repairs as the routing stage does, strips the wires of every net whose
pins changed, routes them again from new guides, fills and checks the result.
``reports/eco_summary.txt`` gives the figures before and after.

Layout and views
----------------

The GDS is streamed from the ECO DEF in KLayout, with the kit's cells taken
from their own GDS and kept as instances. The views are written from the ECO
database with extracted wires, one session for each corner (slow, typical and
fast), because with several corners loaded every view would take the slow
corner's clock to output and hide hold at the cluster. They use the tile's
view constraints, which are the functional constraints without
``set_driving_cell``. The abstract LEF is written in the slow session.

Supply landings and sign-off
----------------------------

The tile's own IR analysis is fed where the cluster's M7 straps cross the
tile's M6 straps. ``make tile-landings`` finds those points on corner tile
(0, 0) of the placed cluster and fails unless they equal the committed
``signoff/lea_tile.landings.toml``, which the sign-off configuration
includes as its feed points.

``make signoff-tile`` runs the whole sign-off on the GDS, the ECO DEF, the
synthesized netlist and the landings. A failed run leaves its report, and
``scripts/verdict.sh`` reads the verdict from the log on every call. Only
SIGNOFF PASS passes, so make fails until the inputs change and a run passes.
