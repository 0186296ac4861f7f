Release 1.2 run
===============

Release 1.2 adds break on unknown. With PROG[28] BREAK at 1, a run ends
after the first step that completes with an X or Z result, and STATUS[9]
BREAK tells software so (Matale-LEA specification, Break on unknown). With
BREAK at 0 the cluster runs exactly as release 1.0. ID reads revision 1.

The change was made as a functional ECO on release 1.0's routed cluster,
which chip integration holds, not by a new layout. The RTL and bench changes
stand as patches in eco/, applied to copies of rtl/, tb/ and model/ in
build/eco/src, so ``make signoff`` and ``make signoff-fast`` still build
releases 1.0 and 1.1. The tile is unchanged. The patched RTL is synthesized
and compared with the routed netlist, and the cones of the seven changed
registers and the four new ones are brought into the database, where every
cell of release 1.0 stays locked (eco_cluster.rst). The level is
``lea_cluster_eco``, with release 1.0's ``lea_tile`` run as its level. To
rebuild it, run ``make signoff-eco``, then ``make handoff-eco``.

The release was signed off in the working checkout, not in a fresh clone.
The build folder was a copy of the one in which release 1.1's run had built
and signed off releases 1.0 and 1.1 (commit a971075), so release 1.0's tile
and routed cluster were reused from it, with their input hashes unchanged.

Runs, in order, at 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``signoff run signoff/lea_tile.toml --release`` (release 1.0's tile, its own folder)
     - 9f40ffc, before the bench changed
     - 28 checks passed. lock failed: the copy of the new locked limits of lea_cluster_eco was not yet in the project. It was copied in at 2d0fdda, and the tile was not run again in whole at the release bars.
   * - ``signoff run signoff/lea_cluster.toml --release`` (release 1.0's cluster, its own folder)
     - 2d0fdda, before the regfile run was added
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/lea_cluster_fast.toml --only design,bench,mutants`` and the same for lea_cluster
     - with the regfile run
     - design, bench and mutants passed at both levels, 29 of 30 drawn and 20 of 20 control mutants caught
   * - ``signoff run signoff/lea_cluster_eco.toml --record --only bench,placement,power,slack,size,routing,exceptions,constrained``
     - f41a589
     - wrote the level's 17 figures to runs/signoff.csv (a release run compares with the record and cannot write it)
   * - ``make signoff-eco SIGNOFF_FLAGS=--release``
     - f41a589
     - lea_tile: SIGNOFF PASS (release 1.0's run, reused). lea_cluster_eco: SIGNOFF PASS at the release bars, 32 checks, with lea_tile as its level. 28 of 28 steps, every own check and its failing case.
   * - ``make handoff-eco``
     - e3f1e6b
     - 11 views for each of lea_tile and lea_cluster_eco, read back at SS, TT and FF, and both failing cases of the read-back failed as they must
   * - ``.ci/run`` in a fresh clone, 5 threads, beside the sign-off run
     - e3f1e6b
     - 28 passed, 0 failed

Commits between f41a589 and e3f1e6b changed documents, the record (which the
release run then compared and passed), the text of the test plan inside
eco/tb.patch, and the Makefile's hand-off read-back and CI steps. None of
them changes the ECO's sources, layout or sign-off configuration.

Figures of lea_cluster_eco (signoff/reports/lea_cluster_eco.txt), with the
target in parentheses where one is set:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's lea_cluster
     - lea_cluster_eco
   * - setup at SS (943 ps), hold at FF (met)
     - +37.3 ps, +9.0 ps
     - +36.2 ps, +11.0 ps
   * - flat timing across tiles and cluster, func
     - +39.3 ps SS, +8.4 ps FF
     - +39.1 ps SS, +8.4 ps FF
   * - IR drop of the cluster grid at peak power (at most 1.8%)
     - 1.29% on VDD
     - 1.29% on VDD, 1.18% on VSS
   * - worst tile instance and rail at 1.25 x peak (at most 3%)
     - 1.75%
     - 1.75%, tile (0, 0), VSS
   * - throughput with BREAK at 0 (128 per tile per cycle)
     - 128
     - 128
   * - power at the peak workload
     - 144.2 mW
     - 144.2 mW
   * - spine cells at synthesis
     - 11,499
     - 11,581
   * - cells added, removed, moved, resized; nets rerouted
     - none
     - 101, 34, 0, 0; 407 (goals 146, 34, 0, 0, 782)
   * - frozen against release 1.0's routed DEF (ports, pins, pin order, outline, placement, clock tree)
     -
     - passed, with the 34 removed cells and 4 new registers as named exceptions
   * - mutants, drawn and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20; the survivor is the saturated output word count
   * - SLVT share (routed netlist, at most 25%)
     - 7.7%
     - 7.7% (1,553 of 20,182 cells)

The 101 added cells are the plan's 79 and 22 hold buffers on scan inputs of
release 1.0 flops and on the fabric reset (runs/eco_cluster.rst). The drop report per tile instance is
signoff/reports/ir_per_instance_eco.txt, and the routed picture is
doc/images/lea_cluster_eco.png.

Bench
-----

The cluster bench gained two runs. ``regfile`` (in tb/ for every release)
writes and reads back every register file entry from every lane in every
tile, and catches the control mutant that survived in release 1.1's run.
``break`` (release 1.2's patch) tests breaks in the first, a middle and the
last step, a program without unknowns at PROG_LEN + 8 cycles per step, BREAK
at 0 with unknowns, STOP and STATUS[9] clears swept across the break cycle,
IRQ_EN[3] and a fabric reset with irq raised, a core reset in a break-mode
run, a second run after a break, and a break with both streams moving. The
hand-off views of every level are now read back as a chip flow reads them
(handoff_views.rst).

Open items
----------

Besides the runs listed below as not made, these stay open:

- The rerouted-nets goal was revised once after a trial layout (Design
  review, E3).
- The ECO's plan proves each reused net equal by exhaustive simulation, but
  finds changed endpoints by random simulation only. Sign-off's equivalence
  and rtl checks are what prove the final netlist.
- A break past STEP_COUNT's wrap at 65,536 is not tested.
- The saturated-count mutant of release 1.0 still survives, the synchronizer
  bypass is exercised only by scan shift, and hold at FF is +8.4 ps across
  the hierarchy.
- The hand-off read-back marks output slacks 8 to 45 ps below sign-off's,
  because the router and the sign-off take the reference register's clock
  arrival at the output budgets differently (handoff_views.rst). Nothing was
  changed for it.

Not run: ``make signoff`` and ``make signoff-fast`` with the strengthened
bench at the release bars, and ``signoff run --release`` for lea_tile_fast
and lea_cluster_fast; a run of ``make signoff-eco`` in a fresh clone with an
empty build folder.
