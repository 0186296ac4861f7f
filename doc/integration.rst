Integration notes
=================

``lea_cluster`` is one hard macro of 503.7 x 251.9 um with its own grid up
to M9 and supply landings on M9. It contains eight hardened ``lea_tile``
instances and sixteen SRAMs. Signals route on M2 to M7 inside it, and M8 and
M9 carry supply only. The port list and the register map are in the
interface reference (Matale-LEA interface, Cluster ports). The figures below
come from the release run named in the README.

Pins
----

Every input is timed with a BUFx4 driver and every output with a 4 fF load.
Budgets are external delays, minimum and maximum, counted from each clock's
mean arrival at the cluster's own registers (see Clocks).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - clock
     - budget in functional mode
   * - north, centre
     - core_clk, fabric_clk, 2 um apart
     - M5
     -
     -
   * - north
     - ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hready, ahb_haddr, ahb_hwdata
     - M5
     - fabric_clk
     - input 0 to 1.0 ns
   * - north
     - ahb_hrdata, ahb_hreadyout, ahb_hresp, irq
     - M5
     - fabric_clk
     - output 0 to 1.1 ns
   * - north
     - fabric_rst_n
     - M5
     - asynchronous
     - see Resets
   * - west, over the spine
     - xin_valid, xin_data
     - M4
     - core_clk
     - input 0 to 470 ps
   * - west, over the spine
     - xin_ready
     - M4
     - core_clk
     - output 0 to 510 ps
   * - east, over the spine
     - xout_valid, xout_data
     - M4
     - core_clk
     - output 0 to 510 ps
   * - east, over the spine
     - xout_ready
     - M4
     - core_clk
     - input 0 to 470 ps
   * - south
     - core_rst_n
     - M5
     - asynchronous
     - see Resets
   * - south
     - scan_en, test_mode
     - M5
     - static
     - 0 in functional mode
   * - south
     - scan_in[16:0], scan_out[16:0]
     - M5
     - core_clk, fabric_clk for chain 16
     - 30% of the period, in both modes

xout_ready drives the output register's load and the output FIFO's read
without a register, so the neighbour cluster's output and the chip's wire
between them must fit the 470 ps input budget. In shift mode every port has
30% of the 10 ns shift period in and out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - shift period
     - insertion delay at SS, TT, FF
   * - core_clk
     - 943 ps
     - 10 ns
     - 459, 327, 252 ps
   * - fabric_clk
     - 2.5 ns
     - 10 ns
     - 140, 96, 73 ps

The insertion delay is the mean arrival from the pin at the cluster's own
registers, as the cluster's sign-off measures it. The tiles' registers are
balanced to them when the tree is built, in steps of one buffer (about 30 ps
at SS and 16 ps at FF), and end within 15 ps of them at SS and FF by the
clock tree stage's estimate. The two clocks are asynchronous and
need not be balanced against each other. The chip's tree must deliver each
clock to its pin at the latency that the chip's timing of these budgets
assumes. Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C).

Resets
------

core_rst_n and fabric_rst_n are asynchronous and active low. Each must be
held low for at least 20 ns, which covers assertion and release in both
domains. Each is synchronized inside the cluster on both edges, so the ports
take their reset values at the third or fourth edge of their clock after the
pin falls (Matale-LEA interface, Resets). The two are independent, and either may be
asserted while the other domain runs (Matale-LEA interface, Resets). A master on fabric_rst_n must hold the AHB bus IDLE for two fabric_clk
cycles after the reset rises. SRAM contents survive both resets.

Scan
----

In shift mode the tester drives core_clk and fabric_clk at 100 MHz with
scan_en and test_mode at 1. Every ASAP7 scan flop passes its scan input to
QN, so a chain of *n* flops inverts the shifted data *n* times.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 4c + i (c, i = 0 to 3)
     - scan_in[4c+i] to scan_out[4c+i]
     - core_clk
     - 1,865 for chains 0 and 8, 1,866 for the others: 829 in each of chain i of tiles (0, c) and (1, c), and a spine segment
   * - 16
     - scan_in[16] to scan_out[16]
     - fabric_clk
     - 136

Supply
------

VDD and VSS land on M9 pads of 16 x 16 um on a 50 um grid over the whole
die, the two nets alternating in a checkerboard, 25 landings on each net.
Their centres are listed in signoff/lea_cluster.landings.toml. The chip's
bump grid must feed every landing.

The static drop limit of 3% per rail at 1.25 times the peak workload's power
is held from the landings to the cells, the tiles' own grids included, as
the specification derives (Matale-LEA specification, Power grid). Every
cluster level prices its power and drop over the peak window of its
workload run (from release 1.5; releases 1.0 to 1.3 were signed off again
there). The worst tile instance reaches 1.77% (tile (0, 0), VSS) at 1.25
times peak, so 1.23% of the 3% is not used. Drop above the landings, in the bumps and the chip's own grid, is not
part of the analysis and must be budgeted by the chip.

Views
-----

``make handoff`` copies the views below into build/handoff/lea_cluster and
build/handoff/lea_tile, and fails when any is missing.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner
   * - layout
     - NAME.gds (the cluster merged with the tile's layout and the kit's cells)
     - 
   * - abstract
     - NAME.lef
     -
   * - timing
     - NAME_SS.lib, NAME_TT.lib, NAME_FF.lib, each written with one corner loaded
     - SS, TT, FF
   * - netlist
     - NAME.v, final, with scan
     -
   * - parasitics
     - NAME_SS.spef, NAME_TT.spef, NAME_FF.spef, from the sign-off extraction
     - SS, TT, FF
   * - constraints
     - NAME.func.sdc, NAME.shift.sdc
     - functional and shift mode

The constraints source the sign-off installation's ``sdc.tcl``
(/opt/signoff/sdc.tcl), which refers each port budget to a register at the
clock's mean arrival. A chip flow without that file must give the same
reference pins.

After the copy, ``make handoff-read`` reads each level's views back in the
router as a chip flow would, in two sessions for each corner (SS, TT and FF).
The first reads the kit's technology and cell LEFs, for the cluster also the
SRAMs' LEFs and the tile's hand-off LEF, then the level's LEF, the corner's
Liberty (with the SRAMs' and the tile's hand-off Liberty for the cluster),
the netlist linked at its top module, the corner's SPEF and the functional
SDC, and times the level with propagated clocks. The second places the
level's Liberty view of the corner in a shell with the same ports and times
it with the same SDC. A session fails when a view is missing or can't be
read, when the netlist can't be linked, when a signal pin of the LEF is not
a port of the netlist's top module or a pin of the Liberty cell, or the
reverse, when a pin's direction differs between them, when VDD or VSS of the
LEF is no pg_pin of the Liberty cell, or when the SPEF leaves a driver
unannotated whose net reaches a load. The netlist has no supply ports, so
supply pins are compared with the Liberty cell only. ``make
handoff-read-bad`` must fail on a copy of the tile's LEF with bnd_word[0]
renamed and on a slow Liberty view without scan_en.

Each level's report (LEVEL.read/report.txt beside the copy) sets setup and
hold at each corner, the slacks at the output budgets and each clock's mean
arrival beside the sign-off run's figures, and marks a difference above
2 ps. A difference is recorded and never fails the target. The router's
level slacks lie within 1.5 ps of the sign-off's wherever an internal or
input path is the worst. At an output budget the router takes the
reference register's early arrival with a reconvergence credit, where the
sign-off's timer takes its late arrival, so the router's output slacks are
8 to 45 ps lower (record Hand-off views read back). OpenROAD gives the
sign-off figures exactly from the same views.

The budgets count from the mean arrival at the level's own registers. A
chip that reads the Liberty view with the clock propagated to the pin and
applies the functional SDC unchanged counts them from the pin instead, so
every port slack moves by about that arrival. Output setup at SS then reads
-118.9 ps for lea_tile and -402.6 ps for lea_cluster. Such a chip must move
each budget by the clock's insertion delay (see Clocks), or time the real
paths to its own registers.

The 1.12 GHz grade
------------------

``lea_cluster_fast`` and ``lea_tile_fast`` (release 1.1) have the pins,
layers, resets, scan chains, supply landings and outline of release 1.0,
and the same budgets in absolute time: 1.0 and 1.1 ns at the AHB-Lite
port, and 470 ps in and 510 ps out at the exchange streams. Only the core
clock and its insertion differ.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - shift period
     - insertion delay at SS, TT, FF
   * - core_clk
     - 893 ps
     - 10 ns
     - 464, 334, 260 ps
   * - fabric_clk
     - 2.5 ns
     - 10 ns
     - 140, 97, 73 ps

Port skew at SS is 25.1 ps, against the 44.7 ps that 5% of the period
allows. The worst tile instance drops 1.84% at 1.25 times peak power at
893 ps (tile (0, 0), VSS), and the cluster's power at the peak workload is
150.7 mW against 144.2 mW in release 1.0.

``make handoff-fast`` copies the views of the table in Views into
build/fast/handoff/lea_cluster_fast and build/fast/handoff/lea_tile_fast,
each named after its level (lea_cluster_fast_SS.lib and so on). The
functional SDC of each level is the grade's own
(``constraints/LEVEL_fast.func.sdc``), and the shift SDC is release 1.0's.
Release 1.0's views and the grade's must not be mixed in one chip: the tile
views of one grade belong with the cluster views of the same grade.

The lower-power build
---------------------

``lea_cluster_lp`` and ``lea_tile_lp`` (release 1.3) carry release 1.2's
function with the pins, pin order, layers, resets, scan chains, supply
landings, outline, budgets at the cluster's ports and core clock of release
1.0. Sign-off checks the ports, pins, pin order and outline of each level
against release 1.0's routed DEF. To use them, a chip exchanges the views
of the table in Views for the lower-power ones, those of both levels
together, and changes nothing else: the floorplan, the bumps, the clock
tree's balance and the timing budgets stay as they are.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - shift period
     - insertion delay at SS, TT, FF
   * - core_clk
     - 943 ps
     - 10 ns
     - 461, 328, 252 ps
   * - fabric_clk
     - 2.5 ns
     - 10 ns
     - as release 1.0

Inside the cluster the tiles' tree is about 10 ps deeper than release
1.0's, and the cluster's balance, which moves in steps of about 30 ps, was
left as it was. Flat over the released layout, the mean clock arrival of
the tiles' registers is 19 ps (SS) and 25 ps (FF) after that of the
spine's. The chip sees only the cluster's pins, and flat timing across both
levels checks the crossings with that offset (setup +45.6 ps at SS, hold
+9.3 ps at FF). The new power and drop figures are
in the release record (runs/release_1_3.rst). ``make handoff-lp`` copies
the views into build/lp/handoff, named after the levels. Views of the
lower-power build and of earlier releases must not be mixed in one chip:
the tile views belong with the cluster views of the same release.

The deep-program derivative
---------------------------

``lea_cluster_p512`` (release 1.4) takes the same floorplan slot as
``lea_cluster_lp``: its ports, pins, pin order, layers, outline, resets,
scan chains, supply landings and budgets at the ports are release 1.0's,
and sign-off checks the ports, pins, pin order and outline against release
1.0's routed DEF. Its tiles are ``lea_tile_lp``, so a chip that takes the
derivative uses release 1.3's tile views with it. Software sees the
registers of the interface reference's last section (PAGE, PROG_LEN to 512,
ID 0x0108_0114).

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - shift period
     - insertion delay at SS, TT, FF
     - port skew
   * - core_clk
     - 943 ps
     - 10 ns
     - 455.2, 324.1, 250.3 ps (release 1.3: 461.0, 328.1, 252.3 ps)
     - 21.3 ps
   * - fabric_clk
     - 2.5 ns
     - 10 ns
     - as release 1.0
     -

Flat over the routed layout, the tiles' registers are clocked 20.0 ps (SS)
and 18.9 ps (FF) after the spine's (release 1.3: 19.8 and 23.7 ps by the
same script), and flat timing across both levels gives setup +69.2 ps at SS
and hold +6.7 ps at FF. ``make handoff-p512`` copies the views into
build/p512/handoff. The power at the peak workload is in the release record
(runs/release_1_4.rst).

Not checked
-----------

* The SRAMs are the kit's fakeram abstracts. Their Liberty has a typical
  corner only, which the constraints derate by 10% both ways, so every
  timing, power and drop figure that rests on them is an estimate. Their
  layout is an abstract, so DRC and LVS see no SRAM contents.
* The reset synchronizers' bypass in test_mode is exercised only by the scan
  shift check, not in capture or functional operation.
* The kit has no antenna rules, so no antenna check was made.
* The hand-off read streams no GDS, reads no shift SDC and does not compare
  the LEF's pin shapes with the layout.
* Drop above the landings, current density and electromigration were not
  analysed.
* One mutant of the cluster's RTL survives the testbench. It changes a
  saturated word count in a way that no output shows while counts above 8
  are refused. In the 1.12 GHz grade's run a second one
  survives too, a lane's write of one register file entry in one tile held
  off, which the bench's probes did not show.
