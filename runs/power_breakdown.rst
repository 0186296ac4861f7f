Power breakdown of release 1.0's tile
=====================================

This breakdown was made before the first change of the lower-power build
(release 1.3). It reads the sign-off run of lea_tile in the fresh clone of
commit bbd2d8a that re-signed release 1.0 (runs/release_1_3_baseline.rst):
the per-instance power table and the workload's activity of that run, at the
typical corner in func mode over the sustained peak run's window, and the
routed netlist that the run timed. ``make power-breakdown`` runs
scripts/power_breakdown.py on them and writes build/power_breakdown.json.

Each cell is put in one part. Cells on the clock's way from core_clk to the
register clock pins are the clock network. A flop's clock pin share is the
internal power of a flop of the same cell whose output does not toggle in the
window (1.28 uW for SDFHx1 to x3 RVT), scaled by its clock pin's toggle rate.
The rest of a flop's power goes to its unit, and each combinational cell to
the unit of the registers that its output reaches first.

The tile draws 10.547 mW, the same figure as release 1.0's record.

.. list-table:: Clock network
   :header-rows: 1

   * - part
     - cells
     - mW
   * - flop clock pins
     - 3,316 flops
     - 2.941
   * - tree buffers (60 leaf BUFx8 on the free tree draw 0.895)
     - 168
     - 1.385
   * - clock gates (register file entries)
     - 20
     - 0.028
   * - all
     -
     - 4.354

.. list-table:: Flop clock pins by unit
   :header-rows: 1

   * - unit
     - flops
     - clock pins, mW
     - rest of the flop, mW
   * - lane operands (a, b and c of four lanes)
     - 768
     - 0.984
     - 0.310
   * - lane results and write selects
     - 340
     - 0.440
     - 0.699
   * - register file entries, behind their gates
     - 1,280
     - 0.325
     - 0.437
   * - decode read selects
     - 240
     - 0.307
     - 0.018
   * - export
     - 207
     - 0.264
     - 0.184
   * - input registers (slots, boundary word, header)
     - 191
     - 0.244
     - 0.046
   * - resolve
     - 116
     - 0.153
     - 0.014
   * - decode, other
     - 86
     - 0.110
     - 0.009
   * - lane controls (function, destination, issue)
     - 68
     - 0.087
     - 0.015
   * - register file control
     - 20
     - 0.026
     - 0.000

.. list-table:: Combinational power by unit
   :header-rows: 1

   * - unit
     - cells
     - mW
   * - lane gate functions
     - 5,446
     - 1.538
   * - register file write (entry data and compare)
     - 4,018
     - 1.408
   * - register file read and operand select
     - 10,431
     - 0.897
   * - resolve
     - 2,291
     - 0.309
   * - export, and output ports
     - 537
     - 0.239
   * - input ports
     - 655
     - 0.054
   * - decode and lane controls
     - 661
     - 0.019

Of the combinational cells, the repair buffers (rebuffer, hold and the like,
by name) draw 1.158 mW. Leakage is 0.007 mW in all (RVT 0.0041, SLVT 0.0024,
LVT 0.0008), so Vt recovery has nothing to recover at the typical corner.

Clock gates and register activity
---------------------------------

The twenty entry gates of the register file are enabled in 33.1% of the
cycles for entries 0 to 11 and in 0.03% or none for entries 12 to 19. In the
workload each lane reads its a operand from one of three rotating entries,
and its b and c operands from entry 12 or 13 or from the boundary word, which
stays the same. The operand and select registers still load every cycle:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - clocked
     - output toggles per clock
   * - lane a operands
     - 256
     - every cycle
     - 0.250
   * - lane b and c operands
     - 512
     - every cycle
     - 0.002
   * - decode read selects
     - 240
     - every cycle
     - 0.017
   * - boundary word
     - 64
     - every cycle
     - 0.001
   * - lane and decode functions
     - 88
     - every cycle
     - 0.001
   * - lane results
     - 256
     - every cycle
     - 0.497

The b and c operand registers, the read selects and the functions thus load
a value that they already hold in nearly every cycle, and their clock pins
draw about 1.0 mW with their share of the leaf buffers. This is the largest
cause that the RTL can remove without changing a cycle at the ports.

The spine
---------

The cluster's power is its spine's logic plus each macro at its own run's
figure. Less the macros (eight tiles at 10.547 mW and sixteen SRAMs at
55.865 mW), the spine draws:

.. list-table::
   :header-rows: 1

   * - release
     - cluster
     - macros
     - spine's logic
   * - 1.0 (lea_cluster)
     - 144.169 mW
     - 140.238 mW
     - 3.931 mW
   * - 1.2 (lea_cluster_eco)
     - 144.176 mW
     - 140.238 mW
     - 3.938 mW

The 1.2 figures are from its release record's run. With tiles at the 9.49 mW
goal, the cluster would draw 8 x 9.49 + 55.865 + 3.938 = 135.7 mW.
