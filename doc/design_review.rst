Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part
in it and received only the requirements and the plan. Each finding below was
shown with a concrete failing case. The plan and the specification were
corrected for every one, and the last column names the test or run that
covers it. A run named there that has not been made yet is listed as open in
the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - PROG_LEN 8, the next step waits one cycle for an exchange word: row 1's write of pc 7 lands with row 0's read of pc 4, giving a false collision
     - high
     - every gap in issue lasts at least seven cycles, so the tiles drain
     - cluster bench run gaps (late word, stop and restart)
   * - R2
     - PROG_LEN 2, IN_COUNT 2: the next step is admitted on words that the running step still owes, then underflows
     - medium
     - admission counts the words present less those owed to issued bundles
     - cluster bench run admission
   * - R3
     - PROG_LEN 16, OUT_COUNT 8, exports at pc 8 to 15: eight-word FIFOs stall back-to-back steps
     - medium
     - both FIFOs hold 16 words; IN_COUNT and OUT_COUNT are at most 8
     - cluster bench run workload (FIGURE tile_evals_per_cycle)
   * - R4
     - a registered xout_ready cannot reload the output register at the edge that transfers the current word
     - medium
     - xout_ready drives the output register's load and the FIFO read directly
     - cluster bench run stream; slow-corner timing of the xout_ready paths
   * - R5
     - the first write of an unreset entry compares against X or a random value, so flag_changed is unknown
     - medium
     - a written bit per entry forces the changed flag on the first write
     - tile bench run first_write; the four-state reset check; gate simulation from random starts
   * - R6
     - the two program SRAMs' read pins lie 20 to 70 um apart in x, while both tile rows share one bundle pin site
     - medium
     - the program SRAMs face each other across a routing gap under the bundle pins, row 0's in S and row 1's in N
     - cluster floorplan check; placed timing of the bundle paths
   * - R7
     - two clock latency groups in the spine put the exchange pin registers 95 to 125 ps from the mean and need thousands of hold cells
     - high
     - every core register and SRAM clock pin in the spine is clocked at the tiles' pin arrival plus the tile's insertion delay
     - sign-off clocks check at the cluster; fast-corner hold; hold buffer count in the run records
   * - R8
     - the SRAM Liberty views already give about 3.0 mW, so adding 4.0 and 1.5 mW doubles the SRAM power
     - medium
     - 1.0 mW is added to each 256 x 128; the 256 x 32 is analysed at its Liberty figure
     - cluster sign-off power and the per-instance IR report
   * - R9
     - a 90 x 60 um tile reaches 52% with the scan netlist alone, and 56 to 65% after the tree and repair
     - medium
     - the tile is planned at about 97 x 65 um and the outline is set from the first placement
     - tile floorplan check in CI; routed utilization in make signoff
   * - R10
     - the export path from tile (1, c) to the value plane SRAM is at least 143 um, not 100 um
     - low
     - 160 um of channel and spine wire is budgeted, and the tile's east output budget is derived from it
     - placed and flat timing of the export paths
   * - R11
     - the tile's M6 between the cluster's M7 landings is counted in neither IR run
     - low
     - the tile's own run is fed at the M7 landing points
     - the per-instance IR report

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - PROG_LEN 16: bundle 15 writes r3 and the next step's bundle 0 reads it; back to back it reads the old r3, after a gap the new one. The value store and forward registers behave alike
     - high
     - the specification states program rules at step boundaries (Steps, program rules), which the compiler enforces; the hardware is unchanged
     - cluster bench run gaps runs every program with both timings
   * - S2
     - the last bundle's value store write lands in cycle 6, when an AHB access to that store is already allowed; MBIST and a run could also start together
     - medium
     - stopped means issue ended and every write landed; MBIST start is refused unless stopped, and a run start unless MBIST is idle
     - cluster bench runs access and mbist
   * - S3
     - BUF r1 from a never-written r0 exports the power-up contents, so flag_unknown depends on the power-up state
     - medium
     - a read of an entry whose written bit is 0 gives the all-X word
     - tile bench runs opcodes and reset; gate simulation from random starts
   * - S4
     - both column 0 tiles select the west neighbour in one cycle, and the plan does not say whether they get one word or two
     - medium
     - row 0 takes the head and row 1 the next word, with two pops; IN_COUNT counts popped words
     - cluster bench run sharing
   * - S5
     - MUX2 with A = 1, B = 1 and C = X gives 1 under one reading and X under another
     - medium
     - the specification gives MUX2 and MAJ3 truth tables; an unknown select gives the common value when A and B are known and equal
     - tile bench run opcodes
