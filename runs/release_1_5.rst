Release 1.5 work
================

Release 1.5 prices every cluster level at the peak window, puts spare cells
into a new layout of ``lea_cluster_p512`` and makes the known break
(Matale-LEA specification, Known break) as a metal-only ECO on that layout,
the level ``lea_cluster_p512_eco``. This record holds the runs that decided
something so far. The release run in a fresh clone has not been made.

Power at the peak window
------------------------

The locked limits of every cluster level now carry the window of steady
issue of the cluster bench's workload run (``[power] from_ns`` and
``to_ns``), and lea_cluster_lp's power goal is 143.1 mW there
(Matale-LEA specification, Lower-power build). The configurations of
releases 1.0 to 1.3 priced power and drop over the whole 12.5 us run before.

First the recorded power of each level was renewed from the power check at
the window (``signoff run signoff/NAME.toml --only power --record``, 4 to 5
minutes each), so that the record check compares with the window's figure.
Then each level was signed off again with ``--release`` in the working
checkout at commit d54c03a with the renewed record, which 8b4f14c commits,
one whole run at a time, 8 threads:
``make signoff-lp``, ``make signoff``, ``make signoff-fast`` and
``make signoff-eco``, each with ``SIGNOFF_FLAGS=--release``. Every own check
of the level ran in the same call, with the drop per tile instance and rail
(``make ir-instances``) now at the window.

.. list-table::
   :header-rows: 1

   * - level
     - verdict, steps
     - cluster power, whole run before / window now
     - cluster grid drop before / now (at most 1.8%)
     - worst tile instance at 1.25 x peak before / now (at most 3%)
   * - lea_cluster_lp
     - SIGNOFF PASS, 32 checks; 36 of 36 steps (3,631 s)
     - 135.13 / 141.73 mW (goal at most 143.1 mW at the window)
     - 1.25% / 1.30%
     - 1.75% / 1.76%, tile (0, 0), VSS
   * - lea_cluster
     - SIGNOFF PASS, 31 checks; 30 of 30 steps (2,847 s)
     - 144.17 / 151.26 mW
     - 1.29% / 1.36%
     - 1.75% / 1.77%, tile (0, 0), VSS
   * - lea_cluster_fast
     - SIGNOFF PASS, 31 checks; 30 of 30 steps (3,017 s)
     - 150.66 / 157.56 mW
     - 1.40% / 1.44%
     - 1.84% / 1.86%, tile (0, 0), VSS
   * - lea_cluster_eco
     - SIGNOFF PASS, 32 checks; 30 of 30 steps (2,910 s)
     - 144.18 / 151.27 mW
     - 1.29% / 1.36%
     - 1.75% / 1.77%, tile (0, 0), VSS

The layouts did not change, so setup, hold and the other recorded figures
are those of the record, which each run's record check confirmed. The tiles' sign-off runs were not repeated: their limits,
configurations, sources and bench did not change.

The tile levels keep the whole workload run, which is the sustained peak
apart from the reset and loading of its first cycles. Their power over the
window of steady issue (cycles 24 to 3017 of 3,026, ``make
tile-window-power``, which writes a configuration with the window to
build/window and runs the power check alone):

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - window
   * - lea_tile
     - 10.547 mW
     - 10.555 mW (+0.08%)
   * - lea_tile_fast
     - 11.007 mW
     - 11.016 mW (+0.08%)
   * - lea_tile_lp
     - 9.430 mW
     - 9.465 mW (+0.37%), under its 9.49 mW goal

These three figures first came from the same window in configurations
written before the make target existed. ``make tile-window-power
THREADS=3`` then ran in the working checkout at 9c4289c (26 minutes,
beside other runs) and gave the same three figures: 10.555, 11.016 and
9.465 mW.

Spare cells in lea_cluster_p512
-------------------------------

The new layout of the derivative (p512_spares.rst) has 24 islands of 21
spare cells, 504 in all (62.75 um2, 2.9% of the spine's cells), every
register within 38.2 um of a spare flop of its clock, and four or five
islands within 30 um of the register block, the sequencer and the bridge.
Its own repair stage (flow/cluster/p512_repair.tcl) takes hold at FF to
+15.5 ps at the level and +10.9 ps flat, against the 10 ps goal, with
setup +65.4 / +60.9 ps.

A whole sign-off, ``make signoff-p512 SIGNOFF_FLAGS=--record THREADS=12`` in
the working checkout at e84ae25, gave SIGNOFF PASS with 31 checks (record
written, not compared) and 25 of 25 steps, every own check with its failing
case, the spares' floorplan check among them (signoff/reports/lea_cluster_p512.txt).
Power at the window is 148.45 mW (release 1.4: 148.51 mW), the cluster grid
drops 1.33% and the worst tile instance 1.81%, and mutants are 27 of 30 and
19 of 20. Control survivor 102 of this draw holds off the reset of the whole
step marker (stage_valid, stage_first and stage_last); it is read as
unobservable by the same flush as control 103, which ``make
formal-stage-first`` proves for stage_first alone, so this reading is not
proved.

The known break
---------------

RTL, bench and model
~~~~~~~~~~~~~~~~~~~~

The RTL change is p512_eco/rtl.patch, applied after release 1.4's patches
by ``make p512-eco-sources``. The bench and model patches were written from
the specification alone, apart from the RTL change (p512_eco_bench.rst). All twelve runs pass on the RTL; coverage 716 of 718
lines and 276 of 277 branches; mutants 27 of 30 and 19 of 20 in control,
with release 1.4's survivors.

Plan
~~~~

The change is written as the logic difference on the routed base in
p512_eco/patch.txt and mapped by scripts/spare_patch.py (``make
GRADE=p512_eco p512-eco-plan``). Every net of the base that the patch reads
is found by function: equal over every combination of its leaves (the core
reset, the settled term of the read ahead, the all-clear of the unknown
flags, PROG's read select, STATUS's offset and write decode), or as a cut
in a register's cone where that cone equals a stated function with the cut
free (PROG's and IRQ_EN's write enables, in the cones of break_mode and
irq_en[3]). The new terms join the old next states of run_active,
read_ahead, the irq register and read data bits 4, 8, 9, 10 and 29, and
three spare flops take the new registers.

The plan then simulates every register, macro input and output of the
patched base against the synthesis of the patched RTL on random values;
every one of the 13,535 endpoints agrees, and 5 of the 11 changed next
states also agree over every combination of their leaves (the others have
more than 20). Sign-off's equivalence checks are the proof and have not run
on a layout yet. The failing case (``make GRADE=p512_eco
p512-eco-plan-bad``) reads ID's new revision bit at PROG's offset and fails
on read data bit 9.

By spare type the patch takes 5 AND2, 4 AO21, 2 AOI22, 6 INV, 1 NAND2,
2 NAND3, 4 NOR2, 1 NOR3, 2 OA21 and 5 OR2 (one more AND2 as a stand-in on
an AND4 with its other inputs tied high), and 3 core_clk flops: 36 of the
504 spares. The five islands within 30 um of the control units hold at most
five of each simple type, so AND2 and OR2 are used up there: the islands
near the control logic hold the patch, but not with room to spare for those
two types (design review M1).

Layout
~~~~~~

On the first layout with spares the route did not close: with every other
net held as special wiring, 33 markers stayed around islands 13 and 14
(p512_eco_layout.rst has the trials). Two changes closed it
(p512_eco_layout.rst, The route closed):

* The base keeps each island's rows and a halo of 1.5 um and two rows
  round them free of logic (flow/cluster/p512_spares.tcl, commit 5540711),
  and fills the halos only at its last fill (flow/cluster/p512_repair.tcl,
  commit 7c21eed), since sign-off's lvs failed on 72 n-wells that the empty
  halos cut off from the taps.
* The touched nets are routed in OpenROAD, whose detailed router brought
  the held route down to 3 markers, and the flow's router and
  ``finish_route`` mend the rest on its wires
  (flow/cluster/metal_eco_route.tcl, metal_eco_mend.tcl; tools/README.rst
  says why OpenROAD stands in there).

In the release clone at commit 7c21eed the stage left no marker but the
base's 300 on M9, sign-off's routing and lvs checks passed, and the held
nets are equal to the base's. The touched nets change M2 to M6 and V1 to
V5, and M7 loses one touched net's 8.5 um; 36 of the 504 spares are taken.

The second layout of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base with halos was signed off once with ``--release`` in the release
clone at commit 5540711 (``make signoff-p512``), before its halos were
filled: SIGNOFF FAIL on lvs (the wells above) and record, since its setup
at sign-off, +31.1 ps, lies more than 2% of the period from the first
layout's recorded +65.4 ps; every other check passed, and so did all 25 own
checks but the cluster's sign-off step. Its figures beside the first
layout's:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (record at e84ae25)
     - with halos (release clone, 5540711)
   * - setup / hold at the level
     - +65.4 / +15.5 ps
     - +31.1 / +16.1 ps
   * - flat setup at SS / hold at FF
     - +60.9 / +10.9 ps
     - +24.8 / +13.5 ps
   * - flat crossing margins: bundle, reset, west, east
     - see p512_spares.rst
     - +105.6, +147.6, +127.0, +82.6 ps
   * - power at the window
     - 148.45 mW
     - 148.51 mW

Setup fell because the placement that clears the halos goes on without
timing; hold and the flat hold stay above the 10 ps goal. The layout with
filled halos has not had a whole sign-off yet: ``signoff --only lvs`` passed
on it in the working checkout, and the fill changes no wire.

Control mutant 103
------------------

The surviving control mutant 103 of lea_cluster_lp is now proved
unobservable (release_1_3.rst, Control mutant 103 proved): ``make
formal-stage-first`` compares every output of lea_sequencer with and
without the reset of stage_first, from arbitrary start states, with reset
pulses of 21 cycles or more, and proves them equal by PDR in about a
minute. Its failing case (``make formal-stage-first-bad``) gives a
counterexample.

The same proof now runs on each derivative's own sequencer, whose ports
differ: a 10-bit prog_len and imem_half_next in both, and the known break's
known_break and step_known_break in lea_cluster_p512_eco. It covers
lea_cluster_p512_eco's control survivor 103, the same fault on its sources.
A second fault holds off the reset of the whole marker, as the earlier draw's
control survivor 102 of lea_cluster_p512 did. Compared in every cycle, that
fault fails in reset: running and count_error differ from the first edge of
a reset pulse, because the marker keeps its bits there. No output differs
out of reset, and none of the SRAM ports differs in any cycle. Both outputs
go only to lea_regs, and every register there that they reach is cleared by
the same reset, except core_resp_rdata, which is reloaded at every edge and
taken by the bridge only with core_resp_valid. That reading of lea_regs is
not proved, and the proof stops at the sequencer.

.. list-table::
   :header-rows: 1

   * - target
     - fault, sources
     - result
   * - ``make formal-stage-first-p512``
     - stage_first's reset, lea_cluster_p512
     - proved in 64 s
   * - ``make formal-stage-first-p512-eco``
     - stage_first's reset, lea_cluster_p512_eco
     - proved in 107 s
   * - ``make formal-stage-marker-p512``
     - the whole marker's reset, lea_cluster_p512, running and count_error
       compared out of reset only
     - proved in 74 s; every output in every cycle: counterexample in reset

Each has a failing case (the same target with ``-bad``), in which the marker
takes bundle_last and the proof ends in a counterexample. Reset pulses are
21 cycles or more in each. CI runs the lea_cluster_p512_eco proof, which
covers a survivor of the sign-off at HEAD. The marker proof and the failing
cases of both stay outside CI, to keep its time near the goal.

The proofs must run one at a time. The checker's schedule gives each output
a time limit and moves on when it expires, so its search follows the load
of the machine. Run beside the five others with ``make -j``, the
lower-power proof, 71 s alone, reached no verdict within its 600 s limit
twice. In CI at d6141ec the base proof ran out of time in the first lane
while the second lane ran its own proofs, and the lea_cluster_p512_eco proof
took 444 s there. Since 88afc50 every proof step closes the second lane,
one after another. The script also keeps the checker out of a make
jobserver, whose slots it would otherwise wait for.

CI
--

``.ci/run`` passed in a fresh clone of e84ae25 with an emptied environment:
1 and 34 steps in 1,350 s, the second lane the longer (the cluster's
mutants took 827 s in the first). Once the route closed it passed again in
a fresh clone of a4c027c, with an emptied environment and a sign-off run
beside it: 1 and 34 steps in 1,165 s. The known break's sources, lock, design
and bench take 127 s of it, and the stage_first proof and its failing case
72 s.

Release run, so far
-------------------

A fresh clone of 9d0a2d8 was made under /work with an empty build folder
(build linked to an empty folder under /var/cache), and targets ran in it
one after another, beside other work on the machine. Later commits were
pulled into the same clone before the later targets; none of them changed a
file that releases 1.0 to 1.3 hash.

.. list-table::
   :header-rows: 1

   * - command, commit
     - result
     - seconds
   * - ``make signoff-lp SIGNOFF_FLAGS=--release THREADS=8``, 9d0a2d8
     - release 1.0's tile and cluster built first; lea_tile_lp SIGNOFF PASS (30 checks), lea_cluster_lp SIGNOFF PASS (32 checks, 141.73 mW at the window), 36 of 36 steps
     - 5,282
   * - ``make signoff SIGNOFF_FLAGS=--release THREADS=8``, 9d0a2d8
     - lea_tile SIGNOFF PASS (29 checks), lea_cluster SIGNOFF PASS (31 checks, 151.3 mW), 30 of 30 steps
     - 3,706
   * - ``make signoff-p512 SIGNOFF_FLAGS=--release THREADS=8``, 5540711
     - the base with halos: lea_cluster_p512 SIGNOFF FAIL on lvs and record (above, The second layout of the base); 24 of 25 steps
     - 3,128
   * - ``make signoff-p512-eco SIGNOFF_FLAGS=--record THREADS=10``, bcc912a
     - lea_cluster_p512_eco SIGNOFF FAIL on electrical, 30 checks passed (p512_eco_layout.rst, The first whole sign-off); 23 of 24 steps
     - 2,669
   * - ``make signoff-p512-eco SIGNOFF_FLAGS=--record THREADS=10``, a4c027c
     - the plan with the reset copies' fix: lea_cluster_p512_eco SIGNOFF PASS, 31 checks, record written (signoff/reports/lea_cluster_p512_eco.txt); 24 of 24 steps, every own check with its failing case
     - 3,449
   * - ``make handoff-p512-eco``, a4c027c with the read-back fix of the next commit
     - 11 views of lea_tile_lp and of lea_cluster_p512_eco written and read back at SS, TT and FF, with the failing cases of the read-back. The first call failed: the read-back counted the spares' outputs, which drive no net, as 375 drivers that the SPEF leaves unannotated; scripts/read_handoff.tcl now leaves out a driver with no net, as it did a driver whose net reaches nothing
     - 24

Every recorded figure of the four levels that passed equals runs/signoff.csv
at its recorded digits (signoff/reports/release_1_5_run.txt, written by
scripts/run_summary.py). Two earlier starts of ``make signoff-p512-eco``
in the clone were stopped: one with ``--release``, which would have failed
record for want of the level's row, and one that stopped on building a
floorplan for the level's tile landings, which commit bcc912a mends.

Not done yet
------------

* lea_cluster_p512 with filled halos has no whole sign-off that passed: it
  needs a run with ``--record`` (its figures moved with the halos), then
  the release run with ``--release``. lea_cluster_p512_eco passed with
  ``--record`` in the clone and needs its ``--release`` run; its hand-off
  was written and read back from the ``--record`` run.
* In the release clone: lea_cluster_eco, lea_tile_fast and lea_cluster_fast
  with ``--release``, and lea_cluster_p512's hand-off.
