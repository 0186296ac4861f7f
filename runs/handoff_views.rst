Hand-off views read back
========================

Both releases' hand-off copies were read back in the router as a chip flow
reads them, with ``make handoff-read`` in build/handoff (release 1.0,
lea_tile and lea_cluster) and with GRADE=fast in build/fast/handoff (release
1.1, lea_tile_fast and lea_cluster_fast), 4 threads. Each level took two
sessions at each of SS, TT and FF. One read the LEFs, the corner's Liberty,
the netlist, the SPEF and the functional SDC and timed the level. The other
placed the level's own Liberty view in a shell of the same ports and timed
it with the same SDC. The cluster was timed with the tile's hand-off LEF and
Liberty and the SRAMs' views. Every view of the four levels was read, and
every signal pin of each LEF matched the netlist's ports and the Liberty
cell at all three corners. A release took 14 s.

Each SPEF left some drivers unannotated whose nets reach no load. They are
reported and do not fail: two unused tile inputs (bundle_data[112] and
[113]), and in the cluster ahb_htrans[0], the unused carry outputs of seven
full adders (six in lea_cluster_fast) and the eight tiles' exp_valid. The
SPEF files of the three corners are the same file, since one set of RC rules
serves all three.

Timing from the views
---------------------

Slacks in ps from the hand-off netlist, SPEF and functional SDC, in the
router and, once by hand, in OpenROAD, beside the sign-off run's figures.
Output setup and hold are the worst slacks at the output budgets, from the
sign-off run's ``output_setup`` and ``output_hold`` items.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - router
     - OpenROAD
     - sign-off
     - router less sign-off
   * - lea_tile
     - setup at SS
     - 53.3
     - 53.2
     - 53.2
     - +0.1
   * -
     - hold at FF
     - 8.4
     - 8.4
     - 8.4
     - 0.0
   * -
     - output setup at SS
     - 90.8
     - 109.9
     - 109.9
     - -19.1
   * -
     - output hold at FF
     - 27.7
     - 43.0
     - 43.0
     - -15.3
   * - lea_cluster
     - setup at SS
     - 36.8
     - 37.3
     - 37.3
     - -0.5
   * -
     - hold at FF
     - 9.2
     - 9.2
     - 9.2
     - 0.0
   * -
     - output setup at SS
     - 79.7
     - 98.2
     - 98.2
     - -18.5
   * -
     - output hold at FF
     - 55.8
     - 66.6
     - 66.6
     - -10.9
   * - lea_tile_fast
     - setup at SS
     - 29.2
     - 29.2
     - 29.2
     - 0.0
   * -
     - hold at FF
     - 8.7
     - 8.2
     - 8.2
     - +0.6
   * -
     - output setup at SS
     - 44.4
     - 70.1
     - 70.1
     - -25.7
   * -
     - output hold at FF
     - 27.4
     - 42.4
     - 42.4
     - -15.1
   * - lea_cluster_fast
     - setup at SS
     - 51.5
     - 50.8
     - 50.8
     - +0.7
   * -
     - hold at FF
     - 7.8
     - 7.7
     - 7.7
     - +0.1
   * -
     - output setup at SS
     - 91.1
     - 123.7
     - 123.7
     - -32.6
   * -
     - output hold at FF
     - 25.5
     - 52.5
     - 52.5
     - -27.0

OpenROAD reproduces every sign-off figure from the views to within 0.004 ps,
so the copies are the views that were signed off. The mean clock arrivals
from the router lie within 0.1 ps of the sign-off's at every corner. The
router's setup and hold lie within 1.5 ps wherever an internal or input path
is the worst, the rest being its own delay calculation. TT and the other
corners are in each level's report. In lea_cluster_fast at TT and FF an
output path (xin_ready) is the worst, so the level's setup reads 14.8 ps
(TT) and 19.6 ps (FF) below the sign-off's there.

The output budgets differ because the two timers read a reference pin
differently. The sign-off's timer takes the reference register's late
arrival for the required time of an output setup check, with no
reconvergence credit. The router takes the early arrival and credits the
shared part of the tree. For exp_word[21] of lea_tile at SS::

    OpenROAD   224.56 1167.56   clock network delay (propagated)
                 0.00 1137.56   clock reconvergence pessimism
    router     191.60 1134.60   clock network delay (propagated)
                13.88 1118.48   clock reconvergence pessimism

which is 224.6 against 205.5 ps, or 19.1 ps. Output hold moves the same way.
The router's reading is the pessimistic one, and every output slack stays
positive in it (25.5 ps at the least). The budget helper's two branches, one
for each timer, also pick different reference registers
(u_regfile.g_entry[17].content_q[3] and g_lane[2].u_lane.b_q[30] in
lea_tile), whose late arrivals lie 0.2 ps apart.

Liberty views
-------------

The Liberty view of each level, in a shell with the clock propagated to its
pins and the functional SDC unchanged, counts the budgets from the pin
rather than from the mean arrival inside. Every port slack then moves by
about that arrival, as the abstract's arcs carry the insertion delay.

.. list-table::
   :header-rows: 1

   * - level
     - output setup at SS, Liberty view
     - the same from the netlist
     - core_clk mean arrival at SS
   * - lea_tile
     - -118.9
     - 90.8
     - 207.9
   * - lea_cluster
     - -402.6
     - 79.7
     - 458.9
   * - lea_tile_fast
     - -159.7
     - 44.4
     - 206.8
   * - lea_cluster_fast
     - -377.9
     - 91.1
     - 464.1

At the outputs' setup the difference matches the arrival to within 7 ps,
except for lea_cluster at SS (23 ps). At the inputs it exceeds it by 9 to 35
ps for setup and falls short by 10 to 54 ps for hold, the cluster's input
hold at SS being the farthest. The worst ports of the view and of the
netlist were not matched one by one, so this part is recorded only. The
Integration notes (section Views) state what a chip must do with the
budgets.

Bad views
---------

``make handoff-read-bad`` failed, as it must, on a copy of lea_tile.lef with
bnd_word[0] renamed bnd_word_in[0] and on lea_tile_SS.lib without the
scan_en pin group::

    FAIL: pin bnd_word_in[0] of lea_tile.lef is not in lea_tile.v
    FAIL: pin bnd_word[0] of lea_tile.v is not in lea_tile.lef
    FAIL: pin bnd_word_in[0] of lea_tile.lef is not in lea_tile_SS.lib
    FAIL: pin scan_en of lea_tile.lef is not in lea_tile_SS.lib

By hand, a Liberty view cut short, a LEF with one misspelt statement, a
missing SPEF and the fast grade's SPEF under release 1.0's tile each failed
their session (``can't be read: STA-0164``, ``can't be read: ODB-0292``,
``is missing``, 27,602 drivers unannotated).

Not checked
-----------

The GDS was not streamed, and the shift SDC was not read. The LEF's pin
shapes were not compared with the layout. The timing differences are
recorded and do not fail the target. The OpenROAD column was run once by
hand at SS and FF and is not part of the target. The bad cases cover the
tile only.
