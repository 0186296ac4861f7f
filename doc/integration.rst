Integration notes
=================

Matale-LEA is delivered as one hard macro, ``lea_cluster``, with its own
grid up to M9 and bump landing areas on M9. An accelerator places sixteen of
them. This note lists what chip integration needs beyond the interface
reference (Matale-LEA interface, Cluster ports).

Views
-----

``make handoff`` collects the views below under build/handoff/. Each is made
by the flow from the committed sources.

.. list-table::
   :header-rows: 1

   * - view
     - lea_cluster
     - lea_tile
   * - GDS
     - merged with the tile and the kit's cells
     - routed tile
   * - LEF abstract
     - yes
     - yes
   * - Liberty
     - SS, TT and FF, each written with one corner loaded
     - SS, TT and FF, each written with one corner loaded
   * - netlist
     - final, with scan
     - final, with scan
   * - SPEF
     - from the sign-off extraction, one file per corner
     - from the sign-off extraction, one file per corner
   * - SDC
     - constraints/lea_cluster.func.sdc and .shift.sdc
     - constraints/lea_tile.func.sdc and .shift.sdc

The SRAMs are the kit's fakeram abstracts. Their Liberty has a typical corner
only, so the constraints derate them by 10% both ways, and every figure that
rests on them is an estimate.

Clocks and resets
-----------------

core_clk (943 ps) and fabric_clk (2.5 ns) are asynchronous and enter at the
north edge's centre. The chip need not balance them against each other. The
cluster's port budgets are taken from the mean arrival of each clock at the
cluster's registers, so the chip's clock tree must deliver both clocks to the
pins with the latency that its own timing assumes for them.

core_rst_n and fabric_rst_n are asynchronous, active low, and must each be
held for at least 20 ns. A master on fabric_rst_n must hold the AHB bus IDLE
for two fabric cycles after the reset rises (Matale-LEA interface, Resets).

Test
----

In shift mode the tester drives both clock pins at 100 MHz, with scan_en and
test_mode at 1. scan_in[15:0] and scan_out[15:0] are the core chains, each
through one chain of two tiles and a spine segment. scan_in[16] and
scan_out[16] are the fabric chain. Every scan flop of ASAP7 passes its scan
input to QN, so a chain of *n* flops inverts the shifted data *n* times. The
chain lengths are in build/cluster/reports/scan_chains.tsv and
build/tile/reports/scan_chains.tsv.

Power
-----

VDD and VSS land on 16 x 16 um pads on M9 on a 50 um checkerboard over the
whole die, and the landing centres are in signoff/lea_cluster.landings.toml.
The static drop limit of 3% per rail at 1.25 times the peak workload's power
is shared with the tiles, as the specification's power grid section
derives. The chip's bump grid must feed every landing.

Exchange streams
----------------

xin_valid, xin_data, xin_ready, xout_valid and xout_data are registers at the
pins. xout_ready drives the output register's load and the output FIFO's read
directly, within its 470 ps input budget, so that the stream runs at one word
per cycle. The neighbour cluster's output must therefore meet the 470 ps
input and 510 ps output budgets across the chip's wire.
