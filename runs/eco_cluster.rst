Release 1.2 ECO on the routed cluster
=====================================

Break on unknown (Matale-LEA specification, Break on unknown and Release 1.2
ECO) was made as a functional ECO on release 1.0's routed cluster,
build/cluster/eco.odb as ``make eco-cluster`` rebuilds it from the frozen
scripts. ``make ECO=1 eco-cluster`` runs the stages below in build/eco.

Plan
----

The patched sources (eco/rtl.patch on a copy of rtl/ in build/eco/src) were
synthesized with release 1.0's script, constraints and tile views, and
``scripts/eco_cones.py`` compared the result with release 1.0's routed
netlist at all 10,169 endpoints (register data and clock pins, clock gate
enables, macro inputs and output ports) by random simulation, with register
outputs, ports, macro outputs and clock gate outputs as named leaves.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - endpoints changed
     - 7: run_active, read_ahead, the bridge's irq register, read data bits 3, 8, 9 and 28
   * - registers added
     - 4: break_mode, break_bit, irq_en[3], step_done
   * - cells of the new cones
     - 75
   * - routed nets reused by the new cones
     - 120
   * - cells of the old cones removed
     - 34
   * - routed nets whose pins change
     - 178, and 3 for each new register (clock, scan enable, chain)

Before the plan was run against the routed netlist, it was run against
release 1.0's own synthesis netlist, where it found no changed endpoint, and
against that netlist with one AND gate turned into an OR gate, where it
found 8.

The first plan reused any routed net whose 4,096 random values equalled a
new net's. Sign-off's equivalence check then failed on break_mode and
irq_en[3]: a net of the new enable logic differed from the reused one only
when the PROG write decode was true, which random values hardly reach. A
routed net is now reused only when both cones have the same leaves, at
most 20, and agree on every combination of them. That took the new cells
from 56 to 75, and the equivalence and rtl checks then passed.

Layout
------

``flow/cluster/eco_function.tcl`` reads the routed database, removes fill,
applies the plan (new cells at the mean place of the pins that they join,
new registers as SDFH scan flops beside a register of the same clock, on its
leaf clock net and scan enable, and ahead of it in its chain), and then runs
rounds. A round times with extracted parasitics, repairs slew, setup and
hold with every cell of release 1.0 locked and marked do-not-touch,
legalizes, removes the wires of every net whose pins changed, routes them
globally and in detail, fills and times again. Hold is repaired below 3 ps,
not release 1.0's 10 ps, so that release 1.0's own paths between 3 and
10 ps stay as they are. The first plan with release 1.0's 10 ps margin
inserted 79 hold buffers on unchanged paths in a trial, and was not kept.

One round closed it, in under two minutes at 8 threads.

.. code-block:: text

   round 1: 262 nets routed again, setup 35.3 hold 11.2 slew 0 capacitance 0
   cells added 101, removed 34, resized 0, moved 0, nets with changed pins 262

The 22 hold buffers are not on the new registers' hops. A comparison of the
two routed DEFs puts 21 of them on scan inputs of release 1.0 flops in the
input and output stream fifos and in two tiles' boundary selects, and one
(hold15078) ahead of rebuffer22 on the fabric reset. Hold repair in the
round placed them wherever the incremental timing showed a miss. An earlier
version of this record said they were on the new hops, which was wrong. The break_bit and break_mode
registers both joined chain 7 ahead of collision_bit, so the chain listing
holds them in the order of insertion, and chain 7 grew from 1,866 to 1,870
flops. The first listing held only the second of the two and failed the
scan shift check (962 bits wrong); it was corrected and the check passed on
all 17 chains.

The added and re-connected cells are marked on the routed cluster in
doc/images/lea_cluster_eco_changes.png (Matale-LEA cluster flow, Release 1.2 ECO).

Checks on the ECO level
-----------------------

The sign-off of ``lea_cluster_eco`` compares the final layout with release
1.0's routed DEF ([frozen]: ports, pins, pin order, outline, placement and
the clock tree), with the 34 removed cells and the four new registers as
named exceptions, and holds the targets of the specification as goals.
In a trial with ``--only frozen,goals`` the figures were 101 cells added,
34 removed, 0 moved, 0 resized and 407 nets rerouted: the router reroutes
neighbours of the changed nets too, which the first statement of the goal
(391) did not allow for (Design review, E3).
