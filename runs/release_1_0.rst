Release 1.0 run
===============

Release 1.0 is commit be85f04. It was cloned afresh beside no build folder,
``build/`` was linked to an empty folder, and ``make signoff THREADS=8`` and
then ``make handoff THREADS=8`` were run in one command. CI (``.ci/run`` with
5 threads) ran on another fresh clone of the same commit at the same time and
passed, 22 steps in 20 min 15 s.

``make signoff`` printed::

    PASS  signoff-tile (614 s)
          lea_tile: SIGNOFF PASS lea_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  tile-landings (0 s)
    PASS  signoff-cluster (1707 s)
          lea_cluster: SIGNOFF PASS lea_cluster: 31 passed; not applicable: frozen, antenna, faults
    ...
    26 passed, 0 failed

and ``make handoff`` then copied 11 views for each level. The whole command
took 39 min 51 s.

Stages
------

Times are taken from the stage outputs in the build folder, each counted
from the end of the stage before. The tile's sign-off waits for the cluster's
placement, because its supply is fed at the cluster's landings.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - time
   * - lea_tile
     - synthesis, floorplan with scan swap and grid, placement
     - 10 s
   * - lea_tile
     - clock tree, routing, ECO (nothing to repair), GDS, views
     - 33 s
   * - lea_cluster
     - synthesis, floorplan and grid, placement, tile landings
     - 9 s
   * - lea_tile
     - whole sign-off
     - 558 s
   * - lea_cluster
     - scan and clock tree, routing, ECO (nothing to repair), GDS
     - 150 s
   * - lea_cluster
     - whole sign-off (drc and mutants take most of it)
     - 1,558 s
   * - both
     - own checks and their failing cases
     - 61 s
   * - both
     - cluster views and hand-off
     - 37 s

Figures
-------

Every figure of the README's targets table, as this run gave it.

.. list-table::
   :header-rows: 1

   * - figure
     - lea_tile
     - lea_cluster
   * - setup at SS (functional mode)
     - +53.2 ps
     - +37.3 ps
   * - hold at FF
     - +8.4 ps
     - +9.0 ps
   * - flat timing across both, functional mode
     - setup +39.3 ps at SS, hold +8.4 ps at FF
     -
   * - flat timing, shift mode
     - setup +5,653 ps at SS, hold +8.4 ps at FF
     -
   * - throughput, latency, reuse distance
     - 128 per cycle, 6 cycles, 3
     - 128 per cycle
   * - SLVT share
     - 0.6%
     - 7.7%
   * - die area (goal)
     - 8,432.6 um2 (at most 8,450), 111.9 x 75.3 um
     - 126,890 um2 (at most 127,000), 503.7 x 251.9 um
   * - utilization
     - 51.2%
     -
   * - channels between tiles
     -
     - 11.95 to 11.99 um
   * - static drop at peak power (limit)
     - 0.284% on VSS (0.6%)
     - 1.29% on VDD (1.8%)
   * - worst drop per tile instance at 1.25 times peak
     - 1.75%, tile (0, 0), VSS
     -
   * - clock insertion at SS, skew, port skew
     - 208 ps, 22.2 ps, 9.6 ps
     - 459 ps, 39.2 ps, 31.3 ps
   * - power on the workload
     - 10.55 mW
     - 144.2 mW
   * - DRC violations, router markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.6%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - scan chains
     - four of 829 flops
     - 16 of 1,865 or 1,866 flops, fabric chain of 136

The sign-off excerpts are in signoff/reports/, and the drop report per tile
instance and rail is signoff/reports/ir_per_instance.txt, both from this run.

Every figure equals that of the rehearsal made at commit f14776f the same
day (the same steps in a fresh clone), apart from the time of RTL simulation.
The rehearsal recorded the cluster's figures with ``--record`` after the tile
branch changed them, and this run's record check compared against them and
passed. Nothing failed in either run, so no class of violation needed work.
Before the rehearsal, a dry run of ``make -n signoff`` on an empty build
folder found that the tile's landings named ``eco.def``, which no rule makes;
they now depend on ``eco.odb``.

Not run: sign-off at the release bars (``signoff run --release``), and any
check of the hand-off views beyond their presence.
