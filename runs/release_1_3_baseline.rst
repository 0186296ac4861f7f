Release 1.3 baseline: releases 1.0 to 1.2 at the release bars
=============================================================

Before any change for power, commit bbd2d8a (release 1.2's sources with the
lower-power levels' locked limits copied in) was cloned afresh, ``build/``
was linked to an empty folder, and these ran one after the other with
``THREADS=8 SIGNOFF_FLAGS=--release``: ``make signoff``, ``make
signoff-fast``, ``make signoff-eco``, then ``make handoff``, ``make
handoff-fast`` and ``make handoff-eco``. Every level was thus built from
nothing and signed off at the release bars with the bench as it now stands
(the regfile and break runs included).

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - make signoff (lea_tile, lea_cluster)
     - SIGNOFF PASS at both levels; 30 of 30 steps
     - 2,340 s
   * - make signoff-fast (lea_tile_fast, lea_cluster_fast)
     - SIGNOFF PASS at both levels; 30 of 30 steps
     - 2,592 s
   * - make signoff-eco (lea_cluster_eco on lea_tile)
     - SIGNOFF PASS; 30 of 30 steps
     - 2,138 s
   * - make handoff, handoff-fast, handoff-eco
     - 11 views of each level, read back at SS, TT and FF
     - 26, 25 and 24 s

.. code-block:: text

   lea_tile: SIGNOFF PASS lea_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   lea_cluster: SIGNOFF PASS lea_cluster: 31 passed; not applicable: frozen, antenna, faults
   lea_tile_fast: SIGNOFF PASS lea_tile_fast: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   lea_cluster_fast: SIGNOFF PASS lea_cluster_fast: 31 passed; not applicable: frozen, antenna, faults
   lea_cluster_eco: SIGNOFF PASS lea_cluster_eco: 32 passed; not applicable: antenna, faults

The sign-off of lea_cluster took 1,618 s, of lea_cluster_fast 1,810 s and of
lea_cluster_eco 2,009 s; the make targets' times include the builds.

Against the releases' records
-----------------------------

Every figure below equals its release's record to the digits that the
record gives. The layouts were rebuilt from nothing and came out the same.

.. list-table::
   :header-rows: 1

   * - level
     - setup, hold (ps)
     - power (mW)
     - drop
     - insertion, port skew (ps)
     - mutants
   * - lea_tile (1.0)
     - +53.2, +8.4
     - 10.547
     - 0.284%
     - 208.0, 9.6
     - 30 of 30, 20 of 20
   * - lea_cluster (1.0)
     - +37.3, +9.0
     - 144.169
     - 1.29%
     - 458.9, 31.3
     - 29 of 30, 20 of 20
   * - lea_tile_fast (1.1)
     - +29.2, +8.2
     - 11.007
     - 0.349%
     - 206.8, 7.4
     - 30 of 30, 20 of 20
   * - lea_cluster_fast (1.1)
     - +50.8, +7.7
     - 150.663
     - 1.40%
     - 464.1, 25.1
     - 29 of 30, 20 of 20
   * - lea_cluster_eco (1.2)
     - +36.2, +11.0
     - 144.176
     - 1.29%
     - 458.9, 31.3
     - 29 of 30, 20 of 20

The ECO's frozen figures are those of its record: 101 cells added, 34
removed, none moved or resized, 407 nets rerouted. Release 1.1's control
mutants were 19 of 20 in its own run. With the regfile run added since,
20 of 20 are caught, and the one cluster survivor of every release (a
saturated word count) still stands.

Findings
--------

Nothing failed. Release 1.0's tile, which failed only the lock at the
release bars in release 1.2's review because a new limits file had not been
copied in, passes with the lock. The fast levels pass at the release bars
for the first time. The hand-off read-back repeats release 1.2's record,
output slacks from the Liberty views included.
