Release 1.3 run
===============

Release 1.3 is the lower-power build of the 1.06 GHz block: levels
``lea_tile_lp`` and ``lea_cluster_lp``, with release 1.2's function (break
on unknown, ID revision 1), release 1.0's outline, pins, pin order, bumps,
grid, SRAMs, modes and clocks, and the tile's RTL change for power in
lp/rtl.patch (Matale-LEA specification, Lower-power build). Its power
breakdown is in power_breakdown.rst, each attempt in power_recovery.rst, and
the baseline of releases 1.0 to 1.2 at the release bars in
release_1_3_baseline.rst. ``make signoff-lp`` and ``make handoff-lp`` build
and sign off both levels in build/lp.

Before the release run
----------------------

The record of both levels was written by whole sign-off runs with
``--record``, since a release run compares with the record and cannot write
it: ``make signoff-lp THREADS=8 SIGNOFF_FLAGS=--record`` in the working
checkout at commit 140eee9, with an empty build folder.

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - lea_tile_lp
     - SIGNOFF PASS, 29 checks, 16 figures written
   * - lea_cluster_lp
     - SIGNOFF FAIL on frozen alone (30 checks passed): 210 pins stood
       elsewhere than in release 1.0's routed DEF and 170 in another order,
       for example ahb_haddr[0] at x 249.6 um on the north edge instead of
       248.4 um (the check names the first five of each)

The spine's netlist is release 1.2's, not release 1.0's, and the pin placer
orders the pins in each region by the cells that they drive, so the same
regions gave another order. The cluster's earlier lower-power layouts had
been judged with ``--only`` runs that left frozen out. The fix (commit
14ab561): with ``pin_reference`` set in flow/cluster/lp.tcl, the floorplan
places each signal pin on the layer and rectangle of release 1.0's routed
DEF, and stops on a pin that is missing there, lands elsewhere, or that the
design lacks. On a copy of the DEF without ahb_haddr[0] the floorplan
stopped with "pin ahb_haddr[0] is not in build/cluster/eco.def", as it
must. The cluster was laid out again from its floorplan; the tile was not
touched.

.. list-table::
   :header-rows: 1

   * - lea_cluster_lp
     - with the pin placer's pins
     - with release 1.0's pins
   * - frozen (ports, pins, pin order, outline)
     - 2 of 4
     - 4 of 4
   * - setup at SS, hold at FF (sign-off)
     - +51.5, +8.4 ps
     - +51.4, +9.3 ps
   * - flat timing, func, setup SS, hold FF
     - not run on this layout
     - +45.6, +9.3 ps
   * - insertion at SS, TT, FF, port skew at SS
     - 457.9, 329.2, 255.8 ps
     - 461.0, 328.1, 252.3 ps; 13.2 ps
   * - spine cell area, wire
     - 2,900.6 um2, 635,965 um
     - 2,723.4 um2, 628,996 um
   * - power at the workload
     - 135.17 mW
     - 135.13 mW

The cluster's figures were then recorded by ``signoff run
signoff/lea_cluster_lp.toml --record --only
bench,placement,power,slack,size,routing,exceptions,constrained`` and
committed at aa6b263, with frozen, clocks and flat timing run on the same
layout beside it.

The release run
---------------

Commit b49f9fa was cloned afresh, ``build/`` was linked to an empty folder,
and the targets below ran one after the other with ``THREADS=8
SIGNOFF_FLAGS=--release``, from 02:05 to 06:30 UTC on 2026-12-25, with
nothing else running on the machine but a CI run (``.ci/run`` at 4 and 2
threads, lowered in priority) in its first half hour. Commit b49f9fa is
the layouts' and record's commit aa6b263 with: the Makefile's export of
FLOW_HOME, CI in two lanes, failing cases of the own checks that pass only
on the failure of the fault planted (with the equivalence wrapper telling a
proved difference from no answer), and documents, report excerpts and
records. No layout script, constraint, RTL, patch, locked file or sign-off
configuration changed, and every level's recorded figures came out equal to
runs/signoff.csv. The summary of the run, written by scripts/run_summary.py
from its make logs and reports, is signoff/reports/release_1_3_run.txt.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - make signoff
     - lea_tile SIGNOFF PASS (29 checks), lea_cluster SIGNOFF PASS (31 checks); 30 of 30 steps
     - 4,616 s
   * - make signoff-lp
     - lea_tile_lp SIGNOFF PASS (30 checks), lea_cluster_lp SIGNOFF PASS (32 checks); 34 of 34 steps, among them check-routed-tile (53.2%) and insertion (461.0, 328.1, 252.3 ps) with their failing cases
     - 4,949 s
   * - make signoff-fast
     - lea_tile_fast SIGNOFF PASS (29 checks), lea_cluster_fast SIGNOFF PASS (31 checks); 30 of 30 steps
     - 3,530 s
   * - make signoff-eco
     - lea_tile SIGNOFF PASS (its run reused), lea_cluster_eco SIGNOFF PASS (32 checks); 30 of 30 steps
     - 2,598 s
   * - make handoff, handoff-lp, handoff-fast, handoff-eco
     - 11 views of each of the eight level runs (seven levels, lea_tile twice) written and read back at SS, TT and FF; each target's failing cases of the read-back failed as they must
     - 43, 44, 42 and 32 s

Each sign-off ran with ``--release``, and each level's report says so.
The own checks' figures equal those of the levels' records: flat timing in
func mode +39.3 / +8.4 ps (1.0), +45.6 / +9.3 ps (1.3), +35.6 / +7.8 ps
(1.1) and +39.1 / +8.4 ps (1.2), setup at SS and hold at FF; worst drop
per tile instance and rail at 1.25 times peak 1.75%, 1.75%, 1.84% and
1.75%, each at tile (0, 0), VSS. Every failing case failed on its planted
fault.

An earlier run of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before it, commit 14ab561 was cloned afresh and ``make signoff`` ran there
(lea_tile and lea_cluster SIGNOFF PASS, 30 of 30 steps, about 4,930 s);
the clone was then moved to aa6b263, which added only lea_cluster_lp's
record rows, a paragraph of the cluster flow reference and two pictures,
and ``make signoff-lp`` (34 of 34 steps, 5,131 s), ``make signoff-eco``
(30 of 30, 3,579 s), handoff-lp, handoff and handoff-eco passed there.
``make signoff-fast`` and ``make handoff-fast`` were not run in that clone,
for want of session time, so that run did not meet the release's
"same clone" condition; the run above replaces it. CI at 4853443 passed 29
of 29 steps in 2,262 s beside it. Its failing cases then passed on any
failure of their check, including a tool that could not run: with an
emptied environment scan-tile failed for a missing FLOW_HOME and
scan-tile-bad still passed. Both are mended at b49f9fa.

CI at b49f9fa (``.ci/run`` in a fresh clone, in two lanes at 4 and 2
threads, lowered in priority, beside the first half hour of the release
run) passed 1 and 28 steps in 1,699 s; the cluster's mutants took 1,406 s
at 4 threads. At 5f3a37d, after the release run, ``.ci/run`` in a fresh
clone with an emptied environment and nothing else running, at its own 10
and 5 threads, passed 1 and 28 steps in 777 s (the cluster's mutants 724 s).

Figures against the goals
-------------------------

Each figure is from the reports of the earlier run at aa6b263
(signoff/reports/lea_tile_lp.txt, lea_cluster_lp.txt,
ir_per_instance_lp.txt) and the own checks' logs of that run; the release
run at b49f9fa gave the same figures (signoff/reports/release_1_3_run.txt). The goals are the specification's (Lower-power build, Targets).

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.3
     - release 1.0 / 1.2
   * - tile power at the workload
     - at most 9.49 mW
     - 9.4295 mW (internal 5.18, switching 4.23, leakage 0.015; clock network 1.49)
     - 10.547 mW
   * - cluster power at the workload
     - at most 136.0 mW
     - 135.13 mW
     - 144.17 / 144.18 mW
   * - setup at SS, tile / cluster / flat
     - at least +20 ps
     - +24.0 / +51.4 / +45.6 ps
     - +53.2 / +37.3 / +39.3 ps (1.0)
   * - hold at FF, tile / cluster / flat
     - at least +8 ps
     - +13.5 / +9.3 / +9.3 ps
     - +8.4 / +9.0 / +8.4 ps (1.0)
   * - flat timing in shift mode, setup SS / hold FF
     - met
     - +6,113.4 / +9.3 ps
     - met
   * - cluster insertion at SS, TT, FF; port skew at SS
     - within 10 ps of 459, 327, 252; skew at most 47.2 ps
     - 461.0, 328.1, 252.3 ps; 13.2 ps
     - 458.9 ps at SS; 31.3 ps
   * - tile insertion (mean of port registers at SS), port skew
     - skew at most 47.2 ps
     - 218.9 ps, 11.1 ps
     - 208.0 ps, 9.6 ps
   * - tile routed utilization
     - 49% to 55%
     - 53.2% (4,274.3 um2 in 8,032.7 um2)
     - 51.2%
   * - static drop, tile / cluster grid
     - at most 0.6% / 1.8%
     - 0.379% / 1.25%
     - 0.284% / 1.29%
   * - worst drop per tile instance and rail at 1.25 times peak
     - at most 3%
     - 1.75%, tile (0, 0), VSS
     - 1.75%, tile (0, 0), VSS
   * - SLVT share, tile (routed) / cluster
     - at most 25%
     - 1.4% / 7.3%
     - 0.6% / 7.7%
   * - cells at synthesis, tile / spine
     - estimates
     - 23,675 / 11,489
     - 22,609 / 11,581 (1.2)
   * - throughput, latency, reuse distance
     - 128, at most 6, exactly 3
     - 128, 6, 3
     - 128, 6, 3
   * - outline, ports, pins, pin order against release 1.0's routed DEF
     - no change
     - no change at either level
     - not applicable
   * - mutants, drawn and control, tile / cluster
     - at least 85% and 70%
     - 30 of 30, 17 of 20 / 27 of 30, 17 of 20
     - 30 of 30, 20 of 20 / 29 of 30, 20 of 20

The tile's power fell by 1.12 mW (10.6%) and the cluster's, against
release 1.2's 144.18 mW, by 9.05 mW (6.3%), of which 8.94 mW come from the
eight tiles and 0.11 mW from the spine. Hold at each level and flat stays above +8 ps, and the thinnest
margin of the release is again flat hold at FF (+9.3 ps).

The spine
---------

The cluster's power is its spine's logic plus each macro at its own run's
figure (power_breakdown.rst, The spine). Less eight tiles at 9.4295 mW and
the sixteen SRAMs at 55.864 mW (131.300 mW of macros), the spine draws
3.829 mW, against release 1.2's 3.938 mW. Its cells take 2,723.4 um2
against release 1.2's 2,881.6 um2: with release 1.0's pins, placement and
repair put fewer buffers on the spine than either earlier layout did.

Mutants
-------

The mutants are drawn from the RTL, so release 1.3 draws other mutants than
release 1.0 and 1.2. Both levels pass sign-off's bars; the survivors are
listed here because the bench is locked as released and gains no test in
this release.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - reading (not proved)
   * - tile, control 95
     - read_load's term 'read_updated | pending' stuck at 1
     - the operand loads on every issue; it then loads the value that it would have held, so only power changes
   * - tile, control 102
     - pending[3] stuck at 1
     - as 95, for one port
   * - tile, control 110
     - stale_q[9] stuck at 1 in pending
     - as 95, for one port
   * - cluster, drawn 9
     - the boundary byte compare stuck at 1 in tile 5
     - operands that read the boundary word load on every issue; only power changes
   * - cluster, drawn 11
     - output word count saturating at 13
     - the survivor of every release (Cluster testbench, Known gaps)
   * - cluster, drawn 24
     - read_updated[9] stuck at 1 in tile 5's read_load
     - as tile control 95
   * - cluster, control 91
     - tile 4's select_load ignores a change of the boundary select alone
     - a read that switches between the boundary word and an entry with the same other select bits could keep the old select: a function change that the cluster bench does not reach
   * - cluster, control 103
     - a reset condition in the step status's stage_first held off
     - the bench does not observe stage_first straight after reset
   * - cluster, control 108
     - stale_q[9] inverted in tile 6's pending
     - after a write to the selected entry while the lane is idle, the next issue could keep the old operand: a function change that the cluster bench does not reach

Control mutants 91 and 108 show that the cluster bench does not exercise
the lower-power operand and select gating with the sequences that would
expose a fault in it. The tile bench, which drew other control mutants,
caught all 30 of its drawn mutants. Neither reading above was proved, and
the three tile survivors were not proved equivalent by sign-off.

Tests added after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lp/tb.patch`` adds three kinds of test to the lower-power build's cluster
bench, inside its existing runs, and a run of its own for the step count's
wrap. The RTL did not change.

* regfile gains an operand program. Every read port of every lane switches
  between the boundary word and an address with the same other select bits,
  the boundary word changes while the lanes are idle, and an entry that
  every port reads is written by two lanes while the other two are idle,
  then read again with the same selects.
* reset_core, reset_fabric and reset_both check the first step straight
  after each reset (STEP_COUNT, STEP_FLAGS, DONE, and BREAK in break mode)
  against the model.
* ``+test=wrap`` (``make wrap``) runs in break mode with STEPS at 0 and
  PROG_LEN 2 until an unknown input word breaks step 65,537. BREAK and DONE
  are set and STEP_COUNT reads 1, as Break on unknown gives. It takes about
  16 s, too long for sign-off's bench, and ``make wrap-bad`` fails on a
  planted count.

The bench and mutant checks of both levels were run again with
``signoff run --only bench,mutants``, in build/signoff/lp_tests_cluster and
lp_tests_tile (commit cf384c6's sources).

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - drawn mutants
     - control mutants
   * - lea_tile_lp (bench unchanged)
     - 10 runs pass
     - 30 of 30
     - 17 of 20, the release's survivors 95, 102 and 110
   * - lea_cluster_lp
     - 12 runs pass, 128 evaluations per tile per cycle
     - 27 of 30, the release's survivors 9, 11 and 24
     - 19 of 20 (release: 17): 91 and 108 caught, 103 survives

Control 91 is caught on tile 4, lane 0, port C and control 108 on tile 6,
lane 3, port A, both by the operand program. Control 103 removes the reset
of the step status's ``stage_first``. That register only shifts in the
issue stage's ``bundle_first``, which reset clears at its first edge, so
six reset edges empty it, and the shortest reset that the specification
allows (20 ns) gives more than twenty. No port can show the mutant. This
reading was not proved, and the bench README lists it under Known gaps.

Release 1.4's run (release_1_4.rst, Release run) signed lea_cluster_lp off
again with these tests, with ``--release`` in a fresh clone of 6b9eeb6:
SIGNOFF PASS, every recorded figure equal, mutants 27 of 30 and 19 of 20,
with the same survivors.

Control mutant 103 proved
~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal-stage-first`` proves that control mutant 103 changes no output
of ``lea_sequencer``. It builds two copies of the sequencer from the patched
sources in build/lp/src. One is as patched, and in the other
``lea_step_status`` shifts ``stage_first`` in reset as it does out of it.
tests/formal/stage_first/run.sh makes that copy from the RTL file, taking
the shift from the file and putting it in place of the reset, and stops if
it does not change exactly one line. Both copies take the same inputs, with
no constraint on any of them but rst_n, and start from unrelated arbitrary
register values. rst_n is assumed low in the first cycle, and every low
pulse lasts at least 21 cycles, the whole core cycles in the shortest core
reset (Matale-LEA specification, Resets: 20 ns at 0.943 ns). SymbiYosys
proves the miter unbounded with ABC's PDR on one thread, in work folder
build/lp/formal/stage_first.

Every output of the sequencer is compared in every cycle after the first,
in reset as well, because the SRAMs are never reset and take the
sequencer's enables, addresses and data in reset too (lea_cluster.sv, the
program SRAM and value store muxes). The cluster's other users of these
outputs take core_reset_n, as the sequencer does.

.. list-table::
   :header-rows: 1

   * - outputs compared
     - used in the cluster by
   * - running, run_done, count_error, collision, step_count, step_flags, step_break
     - lea_regs (STATUS, STEP_COUNT, STEP_FLAGS, irq), reset by core_reset_n
   * - bundle_valid
     - the tiles and lea_boundary, reset by core_reset_n
   * - vs_hit
     - lea_boundary, reset by core_reset_n
   * - imem_ce, imem_addr
     - the program SRAMs, never reset
   * - vs_ce, vs_we, vs_addr, vs_wdata
     - the value stores, never reset

Only the first cycle goes unchecked. There the copies still hold their
unrelated start values, and the original's outputs are as arbitrary as the
mutant's. The mutant changes only the next value of ``stage_first``, so
from a common state the first cycle's outputs are equal as well. After the
first reset edge every output is reset, or derived from reset registers and
the inputs.

The miter encloses the whole sequencer because ``lea_step_status`` alone
does differ at its ports. Its pop_first and export_first carry the marker,
which the mutant fills in reset, and with free inputs its step_flags would
differ after a bundle_last without an earlier bundle_first. In the
sequencer, ``lea_issue`` clears bundle_first in reset and raises it (at
admission) at least a cycle before the same step's bundle_last.

.. list-table::
   :header-rows: 1

   * - control mutant 103
     - before
     - now
   * - lea_cluster_lp
     - survives, read as unobservable, not proved
     - survives, proved to change no output of the sequencer

The release's reading was right that no port shows the mutant, but not for
its reason. The proof holds as well with every low pulse one cycle long
(``make formal-stage-first FORMAL_RESET_CYCLES=1``), so it holds for every
reset that the cluster can see, and the six reset edges play no part. A
``stage_first`` bit that survives a reset edge sits in a slot whose
``stage_valid`` and ``stage_last`` reset has cleared, and it shifts with
them. In ``lea_step_words`` such a bit moves no word count, since it comes
with valid and last at 0. In ``lea_step_status`` it restarts the running OR
of the step flags, which the first export of the next step restarts again
before that step's last export loads STEP_FLAGS.

``make formal-stage-first-bad`` runs the same proof on the mutant with its
marker taking bundle_last in place of bundle_first, and passes only when the
proof ends in a counterexample. A shorter reset cannot serve as the failing
case, because the mutant stays proved with it. PDR's search runs on time-outs
for each output, so the counterexample differs from run to run. In one, reset lasts 21 cycles, START comes in cycle 22, and a step
of two bundles is admitted in cycle 23. The mutant marks the step's last
bundle as its first, so STEP_FLAGS, loaded when the step completes,
differs in cycle 32. Other runs ended on bundle_valid in cycles 27 and 34,
and on step_break in cycle 35.

::

  PASS stage_first: every output of lea_sequencer equal with and without stage_first's reset, reset pulses of 21 or more cycles, proved by PDR (60 s)
  FAIL stage_first --bad: counterexample, step_flags differs in step 32 (trace build/lp/formal/stage_first_bad/stage_first/engine_0/trace.vcd)
  the proof failed on a marker that takes bundle_last, as it must

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make formal-stage-first``
     - proved, pulses of at least 21 cycles
     - 52 to 66 s (115 s without dc2 and scorr)
   * - the same with ``FORMAL_RESET_CYCLES=1`` and ``2``
     - proved
     - 55 and 52 s
   * - ``make formal-stage-first-bad``
     - counterexample, ending in cycle 27 to 35 in four runs
     - 12 s

The times were taken on one thread with the machine under a load of about
12 on its 15 cores, and they vary by about 20% from run to run. Neither
target runs in CI or in ``make signoff-lp``. The proof is two-state, so it
does not cover how a four-state simulation of the mutant carries unknowns.
The failing case's counterexamples use settings that lea_regs refuses,
such as IN_COUNT 15, which the proof allows because it leaves the inputs
free.

Power over the whole workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's sign-off configurations of releases 1.0 to 1.3 set no power
window, so sign-off prices each cluster level's power over the whole
workload run of the bench (12.5 us), of which the peak that the
specification names (Power grid), between the run's ``workload_from_ns``
and ``workload_to_ns`` figures, is the last 0.72 us. The rest loads
programs and value stores over the bus while the spine and the SRAMs idle.
Each tile counts with its own run's power, whose workload is the sustained
peak throughout. This was found while the derivative's power was set up
(release_1_4.rst). Two power runs of the released layouts with the window
set (``signoff run --only power`` with a copy of each level's
configuration that adds ``[power] from_ns`` and ``to_ns``, build/signoff/
l10_power_window and lp_power_window) give:

.. list-table::
   :header-rows: 1

   * - level
     - whole run (recorded)
     - peak window
     - spine, 256x128 SRAMs with 1.0 mW added, 256x32 SRAMs at the window
   * - lea_cluster (release 1.0)
     - 144.17 mW
     - 151.26 mW
     - 8.76, 33.81, 24.32 mW
   * - lea_cluster_lp (release 1.3)
     - 135.13 mW
     - 141.73 mW
     - 8.19, 33.79, 24.31 mW

At the peak, release 1.3 draws 9.53 mW (6.3%) less than release 1.0, as
recorded over the whole run, but 141.73 mW is above the cluster's goal of
136.0 mW, which was derived from release 1.0's whole-run figures for the
SRAMs (55.9 mW) and the spine (3.9 mW). The same derivation from the peak
figures gives 8 x 9.49 + 58.1 + 8.8 = 142.8 mW. The configurations of
releases 1.0 to 1.3 were not changed, and their levels were not signed off
again with the window. Until they are, release 1.3's power goal is met only
as measured over the whole run.

The drop limits hold at the window. Runs of sign-off's power and ir checks
with the window (build/signoff/l10_ir_window and lp_ir_window), and the
report of drop per tile instance (scripts/ir_per_instance.py) on them,
give:

.. list-table::
   :header-rows: 1

   * - level
     - cluster grid, recorded / at the window (at most 1.8%)
     - worst tile instance and rail at 1.25 x peak, recorded / at the window (at most 3%)
   * - lea_cluster (release 1.0)
     - 1.29% / 1.36%
     - 1.75% / 1.77%, tile (0, 0), VSS
   * - lea_cluster_lp (release 1.3)
     - 1.25% / 1.30%
     - 1.75% / 1.76%, tile (0, 0), VSS
