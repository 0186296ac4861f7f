Release 1.2 run
===============

Release 1.2 (break on unknown, made as a functional ECO on release 1.0's
routed cluster) was signed off in the working checkout, not in a fresh
clone. The build folder was a copy of the one in which release 1.1's run
had built and signed off releases 1.0 and 1.1 (commit a971075), so
release 1.0's tile and routed cluster were reused from it, with their
input hashes unchanged.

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

Figures of lea_cluster_eco (signoff/reports/lea_cluster_eco.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's lea_cluster
     - lea_cluster_eco
   * - setup at SS, hold at FF
     - +37.3 ps, +9.0 ps
     - +36.2 ps, +11.0 ps
   * - flat timing across tiles and cluster, func
     - +39.3 ps SS, +8.4 ps FF
     - +39.1 ps SS, +8.4 ps FF
   * - IR drop of the cluster grid at peak power
     - 1.29% on VDD
     - 1.29% on VDD, 1.18% on VSS
   * - worst tile instance and rail at 1.25 x peak
     - 1.75%
     - 1.75%, tile (0, 0), VSS
   * - power at the peak workload
     - 144.2 mW
     - 144.2 mW
   * - spine cells at synthesis
     - 11,499
     - 11,581
   * - cells added, removed, moved, resized; nets rerouted
     - none
     - 101, 34, 0, 0; 407 (goals 146, 34, 0, 0, 782)
   * - mutants, drawn and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20; the survivor is the saturated output word count
   * - SLVT share (routed netlist)
     - 7.7%
     - 7.7% (1,553 of 20,182 cells)

Not run: ``make signoff`` and ``make signoff-fast`` with the strengthened
bench at the release bars, and ``signoff run --release`` for lea_tile_fast
and lea_cluster_fast; a run of ``make signoff-eco`` in a fresh clone with an
empty build folder.
