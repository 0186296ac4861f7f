Design review
=============

The Matale-LEA specification went through two reviews before design work.
Each finding below came with a failing case, and the specification was
corrected for every one. The tables give the fix, the tests and runs that
cover it, and how far those were run.

The runs referred to below are those of release 1.0: one ``make signoff``
in a fresh clone of commit be85f04 with an empty build folder
(runs/release_1_0.rst). Both levels end in SIGNOFF PASS there. Each level's
sign-off runs the testbench, gate simulation of the synthesized and the
routed netlist from three random starts and from all ones, coverage and
mutants (signoff/reports/ holds excerpts). The same run then made the
project's own checks named below (the floorplan and placed checks of both
levels, equivalence, scan shift, the four-state reset check, flat timing,
the IR report per tile instance and the SLVT share), and all but the
cluster's scan check also on a failing case. "In full" means that every
test named was run and passed. "In part" names what was not run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 29 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - R1
     - PROG_LEN 8, and the next step waits one cycle for an exchange word. Row 1's write of pc 7 then lands with row 0's read of pc 4 and gives a false collision.
     - high
     - Every gap in issue lasts at least seven cycles, so the tiles drain.
     - cluster bench runs gaps (late last word, STOP and restart) and reset_core (restart after a core reset)
     - in full
   * - R2
     - PROG_LEN 2 and IN_COUNT 2. The next step is admitted on words that the running step still owes, and then underflows.
     - medium
     - Admission counts the words present less those owed to bundles already issued.
     - cluster bench run admission
     - in full
   * - R3
     - PROG_LEN 16, OUT_COUNT 8 and exports at pc 8 to 15. FIFOs of eight words stall back-to-back steps.
     - medium
     - Both FIFOs hold 16 words, and IN_COUNT and OUT_COUNT are at most 8.
     - cluster bench runs workload (``FIGURE tile_evals_per_cycle``, a goal of the cluster's sign-off) and admission
     - in full
   * - R4
     - A registered xout_ready cannot reload the output register at the edge that transfers the current word.
     - medium
     - xout_ready drives the output register's load and the FIFO read directly.
     - cluster bench run stream, and the cluster's setup check at SS, which times xout_ready against its 470 ps input budget
     - in full
   * - R5
     - The first write of an entry that reset does not clear compares against X or a random value, so flag_changed is unknown.
     - medium
     - A written bit per entry forces the changed flag on the first write.
     - tile bench run first_write, the four-state reset check (``make xcheck``) and gate simulation from random starts at both levels
     - in full
   * - R6
     - The two program SRAMs' read pins lie 20 to 70 um apart in x, while both tile rows share one bundle pin site.
     - medium
     - The program SRAMs face each other across a routing gap under the bundle pins, row 0's in S and row 1's in N.
     - cluster floorplan check (``make check-cluster-floorplan``), placed timing of the bundle paths and the cluster's sign-off timing
     - in full
   * - R7
     - Two clock latency groups in the spine put the exchange pin registers 95 to 125 ps from the mean, and need thousands of hold cells.
     - high
     - Every core register and SRAM clock pin in the spine is clocked at the tiles' pin arrival plus the tile's insertion delay.
     - the cluster's sign-off clocks check (port skew at most 47 ps) and hold at FF, and the hold buffer count in the run records (Cluster back end)
     - in full
   * - R8
     - The SRAM Liberty views already give about 3.0 mW, so adding 4.0 and 1.5 mW doubles the SRAM power.
     - medium
     - 1.0 mW is added to each 256 x 128, and the 256 x 32 is analysed at its Liberty figure.
     - the cluster's sign-off power and IR checks, which take the added 1.0 mW from the limits, and the IR report per tile instance (``make ir-instances``)
     - in full
   * - R9
     - A 90 x 60 um tile reaches 52% with the scan netlist alone, and 56 to 65% after the tree and repair.
     - medium
     - The tile, first planned at about 97 x 65 um, was sized once from the scan netlist at 45% placed and 52% routed, and its core is fixed in sites and rows (Matale-LEA specification, Floorplan).
     - the floorplan stage's check of the scan netlist's share and the routing stage's check of the routed share, both in the rebuild at commit 2948ebb (44.9% and 51.2%), and the tile floorplan check in ``make ci`` and ``make signoff``
     - in full
   * - R10
     - The export path from tile (1, *c*) to the value plane SRAM is at least 143 um, not 100 um.
     - low
     - 160 um of channel and spine wire is budgeted, and the tile's east output budget is derived from it.
     - placed timing and flat timing across the hierarchy (``make flat-timing``), both modes at SS and FF
     - in full
   * - R11
     - The tile's M6 between the cluster's M7 landings is counted in neither IR run.
     - low
     - The tile's own run is fed at the M7 landing points.
     - the tile's sign-off IR check, fed at the landings of signoff/lea_tile.landings.toml, and the IR report per tile instance
     - in full

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 29 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - S1
     - PROG_LEN 16, bundle 15 writes r3 and the next step's bundle 0 reads it. Back to back it reads the old r3, after a gap the new one. The value store and the forward registers behave alike.
     - high
     - The specification gives program rules at step boundaries (Matale-LEA specification, Program rules at step boundaries), which the compiler must enforce. The hardware is unchanged.
     - The cluster bench checks every program against the rules before loading it, and its model runs every step both back to back and after a drained gap, which must agree. The gaps run drives both timings through the hardware.
     - in part. The compiler lies outside this design, and its enforcement of the rules is not tested.
   * - S2
     - The last bundle's value store write lands in cycle 6, when an AHB access to that store is already allowed. MBIST and a run could also start together.
     - medium
     - Stopped means that issue has ended and every write has landed. MBIST_START is refused unless the sequencer is stopped, and START unless MBIST is idle.
     - cluster bench runs access and mbist
     - in full
   * - S3
     - BUF r1 from a never-written r0 exports the power-up contents, so flag_unknown depends on the power-up state.
     - medium
     - A read of an entry whose written bit is 0 gives the all-X word.
     - tile bench runs opcodes and reset, and gate simulation from random starts
     - in full
   * - S4
     - Both column 0 tiles select the west neighbour in one cycle, and the specification does not say whether they get one word or two.
     - medium
     - Row 0 takes the head and row 1 the next word, with two pops, and IN_COUNT counts popped words.
     - cluster bench run sharing
     - in full
   * - S5
     - MUX2 with A = 1, B = 1 and C = X gives 1 under one reading and X under another.
     - medium
     - The specification gives truth tables for MUX2 and MAJ3. An unknown select gives the common value when A and B are known and equal.
     - tile bench run opcodes
     - in full

Review of the release 1.2 ECO
-----------------------------

The change (break on unknown, Matale-LEA specification, Break on unknown and
Release 1.2 ECO) was reviewed before it was made. The runs referred to are
the ECO's (runs/release_1_2.rst): the cluster bench with the break run on
the patched RTL, and the sign-off of ``lea_cluster_eco`` with its own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 29 12

   * - id
     - failing case
     - severity
     - fix
     - tests and runs
     - run
   * - E1
     - A break taken from the tiles' flag pins straight into admission adds a gate to paths that reach the program SRAM addresses and the owner registers across the die, where the ECO cannot move the locked cells. A break read from STEP_FLAGS alone refuses the first step of a run started after a break, because START does not clear them.
     - high
     - The break is taken in the cycle after completion from the registered step flags, qualified by a registered completion (``step_done``), and feeds only run control and the read-ahead register. ``admit`` is unchanged.
     - break run (a second break-mode run after a break, with the old unknown flags still standing, admits its first step); flat timing of the changed cluster at SS and FF; equivalence and rtl checks of sign-off
     - in full
   * - E2
     - Timing repair after detailed routing leaves new buffers without wires and resized cells over locked neighbours.
     - high
     - Each ECO round repairs and legalizes with every cell of release 1.0 locked and kept from repair, then removes the wires of the nets whose pins changed, routes them (global, then detailed) and fills. Nothing is repaired after a round has routed.
     - sign-off's routing, lvs, placement, frozen and slack checks of lea_cluster_eco
     - in full
   * - E3
     - Size goals read off the ECO's own run bound nothing.
     - high
     - The goals are derived from the plan of the synthesized patch (Release 1.2 ECO). The first statement of the rerouted-nets goal (391) had no allowance for neighbours that the router moves. A trial layout's frozen check then read 407, and the allowance was added at one neighbour for each changed net (782), so this one goal was revised after a layout had been seen.
     - frozen check and goals of lea_cluster_eco
     - in part: the revision of the rerouted-nets goal followed a trial layout
   * - E4
     - The exchange FIFOs cannot hold the state after the breaking step, because the streams keep running.
     - medium
     - The specification promises only that the breaking step popped and pushed its words and that no later step did.
     - break run, part break_stream (both streams random, break in step 6 of an endless run, words checked against the model)
     - in full
   * - E5
     - STEP_COUNT wraps at 65,536 in an endless run, so a break past it reads a small count.
     - low
     - The specification states the wrap and how software finds a break in a longer run.
     - none: a test past the wrap takes about 618 us of simulation in break mode, beyond the bench's time budget
     - not run

Review of the power recovery plan
---------------------------------

The plan of the lower-power build was reviewed by reading it with the
records of releases 1.0 to 1.2, with no run. Each finding below names the
run that tests it (runs/release_1_3.rst, runs/power_recovery.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 29 12

   * - id
     - failing case
     - severity
     - fix
     - tests and runs
     - run
   * - P1
     - At 943 ps the cluster's side of the boundary path takes 608.8 ps against the tile's 550 ps budget, and of the export path 604.0 ps against 600 ps. Flat timing passes only because the tile's west-port paths use 191.2 ps, and sizing recovery that spends them to the tile's +20 ps goal would leave flat slack at 913 - 608.8 - 343 = -38.8 ps after the tile is frozen.
     - high
     - lea_tile_lp's budgets were rederived at 943 ps from release 1.2's flat crossing slack before any power work (Matale-LEA flow, Budgets at 943 ps): 605, 610, 675 and 645 ps for bundle, reset, west and east.
     - flat timing of lea_tile_lp in lea_cluster_lp at SS and FF in both modes, failing under +20 ps setup or +8 ps hold (make flat-timing GRADE=lp)
     - in full
   * - P2
     - A changed tile tree moves the cluster's balance in BUFx8 steps of 29.8 ps (SS) and 15.8 ps (FF), which can take flat hold under +8 ps or move the insertion that the integration notes give to the chip.
     - high
     - The cluster's insertion must stay within 10 ps of 459, 327 and 252 ps. The lower-power tile's tree is 10 ps deeper, the balance's step was not taken, and on the released layout the tiles' registers' mean clock arrival is 19 ps (SS) and 25 ps (FF) after the spine's; finer steps that moved the insertion were rejected. Insertion 461.0, 328.1 and 252.3 ps, flat hold +9.3 ps.
     - make insertion GRADE=lp (sign-off's mean arrival and port skew at SS, TT and FF, failing more than 10 ps off), flat hold at FF
     - in full
   * - P3
     - The cluster goal was not the sum of its parts: 8 x 9.49 + 59.8 = 135.7 mW, with nothing for the rebuilt spine.
     - medium
     - The cluster goal is 136.0 mW, which leaves 0.3 mW for the spine.
     - the power figures of both levels, with the spine's own power (power less macro power) beside release 1.2's in the release record
     - in full
   * - P4
     - Downsizing against a fixed outline can take the tile below 49% utilization.
     - medium
     - Clock, gating and wire levers came first, and no bulk downsizing was done. The routed tile stays in the 49% to 55% band.
     - make check-routed-tile GRADE=lp on the routed tile, with its failing case
     - in full
   * - P5
     - Clock gates at the leaves raise power at the peak workload, since the buffers behind a gate then switch every cycle.
     - low
     - No gate was moved to the leaves. Each new gate drives a group of 11 to 64 registers from the tree's upper levels, as the register file's do.
     - the clock network of the breakdown before and after (runs/power_recovery.rst)
     - in full

Review of the deep-program derivative
-------------------------------------

The plan of ``lea_cluster_p512`` (Matale-LEA specification, Deep-program
derivative) was reviewed by reading it with the released design's
documents and RTL and the kit's views of fakeram7_256x256, with no run.
Each finding below names the tests and runs that cover it
(runs/p512_floorplan_trial.rst, runs/release_1_4.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 29 12

   * - id
     - failing case
     - severity
     - fix
     - tests and runs
     - run
   * - D1
     - PROG_LEN 2, steps back to back. The row is read for bundle 0 with ce_in at 1, and an early plan let rd_out hold for bundle 1 with ce_in at 0. The kit's model of the macro gives X on rd_out after every edge with ce_in at 0, so bundle 1 of every step would issue an unknown opcode and operands, and MBIST, which reads in the cycle after each read, would not see it.
     - high
     - The row is read once, in the even bundle's cycle. rd_out[255:128] is loaded into a 128-bit hold register beside the SRAM at the end of that cycle, and the odd bundle comes from it through a multiplexer with a registered half select. rd_out is never used after an edge without a read.
     - The bench's fakeram7_256x256 gives X after an edge without a read. The workload run (four steps of PROG_LEN 512 back to back, every odd bundle's result in an output word), admission (PROG_LEN 2 back to back, eight steps) and break (a break from bundle 511) check the odd bundles; gate simulation of the synthesized and routed netlists repeats every run
     - in full in the working checkout at 26e32b7 and in the release run in a fresh clone of 6b9eeb6 (runs/release_1_4.rst)
   * - D2
     - The boundary word crossing has 675 ps, fixed with the reused tile, and the cluster's side used 629.6 ps in release 1.2. Its worst path runs from the input FIFO's count through column 0's boundary selects, which sat within 30 um of the west pins in the strip that the wider program SRAMs close. Moved to column 0's east strip they would lie at least 98 um from the pins.
     - high
     - Column 0's program pair moves east, off centre under the bundle pins, to open a strip of 18.65 um (14.3 um of rows) for the input FIFO's read side and column 0's boundary selects. The floorplan trials showed that column 0's east strip must keep 10 um of rows too, for column 1's boundary selects and forward registers at its value stores' pins.
     - flat crossing slack at every placement trial (make p512-judge) and on the routed and extracted layout (make crossing-slack GRADE=p512), flat timing at SS and FF in both modes (make flat-timing GRADE=p512)
     - in full in the working checkout at 26e32b7 and in the release run of 6b9eeb6; flat crossings +167.8 and +125.7 ps
   * - D3
     - The fallback of growing the spine broke the outline: the 110 um2 of room under the 127,000 um2 goal is 0.22 um of height, less than one row, and a taller spine would move a row of tiles, the exchange pins and the bump landings out of the chip's slot.
     - low
     - The fallback is dropped. The outline is fixed, and every shortage is solved inside it.
     - sign-off's frozen check against release 1.0's routed DEF (ports, pins, pin order, outline) and the die area goal
     - in full in the working checkout at 26e32b7 and in the release run of 6b9eeb6

Review of the peak window, spare cells and metal-only ECO plan
--------------------------------------------------------------

The plan for release 1.5 (Matale-LEA specification, Known break; the power
grid section for the window) and the corrected power goal were reviewed by
reading them with the released design's documents, records and RTL and the
sign-off manual, with no run. Each finding below names the tests and runs
that cover it (runs/release_1_5.rst, p512_spares.rst, p512_eco_bench.rst).
Release 1.5 is not released, so no finding has been run in a fresh clone.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 24 29 12

   * - id
     - failing case
     - severity
     - fix
     - tests and runs
     - run
   * - M1
     - Release 1.2's break change, the nearest precedent, copied the changed registers' cones: 75 new cells. This change touches run_active, read_ahead, irq and five read data bits and adds three registers, whose cones reach back through admission into both step word compares, so 110 to 150 spares would be needed, most from islands up to 250 um away.
     - high
     - The change is written as the logic difference (p512_eco/patch.txt): the old logic stays and new terms join existing signals at registered points, on spares that scripts/spare_patch.py chooses and records. The islands' mix follows the spine's netlist, and the control units have at least four islands within 30 um. The patch was counted by type before the base was routed.
     - ``make GRADE=p512_eco p512-eco-plan``: every endpoint of the patched base against the synthesis of the patched RTL, and its failing case; the count by type (36 spares and 3 flops) against the islands near the control units, which hold five of each simple type, so AND2 and OR2 are used up there; sign-off's equivalence and frozen checks on the ECO layout
     - in part: the plan passes, and on the level's first whole sign-off (release clone, bcc912a) equiv, frozen and the goals of no cell added, removed, moved or resized passed; that run failed electrical, which the plan of a4c027c mends: with it the level passed a whole sign-off with --record (release clone). AND2 and OR2 stay used up near the control units
   * - M2
     - Release 1.4's layout signs off at +6.6 ps hold at FF, and release 1.2's ECO round, from +9.0 ps, left 22 endpoints below 3 ps and took 22 hold buffers, because the router moves neighbouring nets and the clock trunks. A metal-only ECO has few hold buffers within reach.
     - medium
     - The base keeps at least 10 ps of hold at FF at the level and flat (a goal in its limits), the ECO level at least 8 ps, and the ECO routes only the touched nets with every other net held as special wiring.
     - hold at FF of the base at the level and flat (``--only slack`` and ``make flat-timing``); the held route and the ECO level's hold
     - in part: the base with filled halos holds +17.0 ps at the level and +0.9 ps flat (lea_cluster_p512, SIGNOFF PASS with --record at f2aea1e), so the flat goal of 10 ps is missed; the held route closes on it (OpenROAD, then the flow's router), every held net equal to the base's, and the ECO level holds +17.0 ps at FF at the level and +1.6 ps flat (lea_cluster_p512_eco, SIGNOFF PASS with --record at 232aee7)
   * - M3
     - The changed flag compares each write with the entry's previous content, so a program that reuses a register entry within a step sets STEP_FLAGS[8] in every step although its network is stable, and a break on stable never fires.
     - medium
     - The ECO's function is a break when every result is known (PROG[29] KNOWN_BREAK, STATUS[10] KNOWN, IRQ_EN[4]), which reads the unknown flags only. A net at Z counts as unknown. With both break modes set a run ends after its first step.
     - bench runs: an initialization from X that ends itself with every changed flag set, a floating net that runs to STEPS, a reused entry, both modes, a first step already known, STOP while a step waits, the clearing write in the event's cycle, irq by IRQ_EN[4], each reset in a known-break run; sign-off's design, bench, coverage and mutant checks
     - in full on the RTL in the working checkout (p512_eco_bench.rst); gate simulation waits for the layout
   * - M4
     - 8 x 9.49 + 33.81 + 24.32 + 8.76 = 142.81 mW, above the first proposal of 142.8 mW, and the 0.3 mW spine allowance was dropped, so a rebuild with tiles at 9.49 mW and release 1.0's spine and SRAMs would fail the goal.
     - low
     - The goal is 143.1 mW at the window, release 1.3's derivation with release 1.0's figures at the window.
     - lea_cluster_lp signed off with ``--release`` at the window: 141.73 mW
     - in full in the working checkout at d54c03a
   * - M5
     - With PROG[29] at 0, a write of 0xFFFF_FFFF to IRQ_EN reads back 0x1F where release 1.4 gives 0xF, and two checks of release 1.2's bench patch expect release 1.4's values.
     - low
     - The exception names reads of ID and of IRQ_EN[4], and the ECO's bench patch updates those checks.
     - the bench's register field checks of IRQ_EN, PROG and ID on the ECO level's RTL
     - in full on the RTL (p512_eco_bench.rst)
