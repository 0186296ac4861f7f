Known break bench
=================

The known break of ``lea_cluster_p512_eco`` (Matale-LEA specification,
Known break (release 1.5 ECO)) is checked on the RTL by the cluster
testbench with p512_eco/tb.patch and p512_eco/model.patch. Both were written
from the specification and the interface reference (Matale-LEA interface,
Known break), without the RTL change. The known break's tests follow
release 1.4's access, break, reset_core, reset_fabric and reset_both runs,
so the level keeps twelve runs, the most that sign-off takes. The programs,
the tests and what each checks are listed in the cluster testbench's README
(Known break (release 1.5)).

Release 1.4's runs needed only the register reads that the interface
changes: ID 0x0108_0214, PROG with bit 29 after a write of ones, and IRQ_EN
with bit 4 (0x1F after a write of ones, 0x18 after 0xFFFF_FFF8). Run
unchanged on the level, they failed on exactly those reads and on no other
check. Every run now also compares KNOWN with the model, which keeps it at
0 while PROG[29] is 0.

Runs
----

Sign-off's design and bench checks ran with
``signoff run signoff/lea_cluster_p512_eco.toml --only design,bench --out
build/signoff/pe_bench -j 4`` at commit 96e8a19, the bench of this record.
Both passed, every run printed BENCH PASS, and the workload run gave the
figures of release 1.4.

::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 99 s
           note: the runs took 106 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_tile_evals_per_cycle=128 bench_cycles=2048 bench_workload_from_ns=6.832e+05 bench_workload_to_ns=6.8513e+05

The machine was running other jobs at a load average of about 14 on its 15
cores, so the seconds below are longer than on an idle machine. Release
1.4's columns are from a CI run of its twelve runs, also on a shared
machine. Simulated time does not depend on load.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4, us
     - release 1.4, s
     - known break, us
     - known break, s
   * - access
     - 51
     - 4.6
     - 53
     - 3.0
   * - workload
     - 709
     - 43.4
     - 709
     - 34.7
   * - stream
     - 15
     - 1.9
     - 15
     - 1.3
   * - gaps
     - 78
     - 7.4
     - 78
     - 4.5
   * - admission
     - 26
     - 2.0
     - 26
     - 1.2
   * - sharing
     - 390
     - 28.3
     - 390
     - 20.0
   * - mbist
     - 27
     - 1.7
     - 27
     - 1.2
   * - reset_core
     - 66
     - 3.5
     - 68
     - 4.5
   * - reset_fabric
     - 47
     - 2.9
     - 49
     - 2.5
   * - reset_both
     - 52
     - 3.0
     - 55
     - 2.6
   * - regfile
     - 271
     - 14.6
     - 271
     - 12.8
   * - break
     - 207
     - 13.2
     - 339
     - 18.7
   * - all twelve
     - 1,939
     - 126
     - 2,080
     - 106

The known break adds 7% of simulated time, 132 us of it in the break run,
whose sweeps of STOP, STATUS clears and START take most of it. Release 1.4's
twelve runs took about 81 s on an idle machine, and the same runs with the
known break should take about 87 s there, the break run about 22 s. The
workload run is unchanged and remains the longest, near the 40 s that
sign-off advises for all runs together.

Coverage and mutants
--------------------

``signoff run signoff/lea_cluster_p512_eco.toml --only coverage,mutants
--out build/signoff/pe_mutants -j 4`` at the same commit took 34 minutes
and passed both checks at sign-off's bars. The same run at commit 4963676,
before the forwards without an export were added to the settle program,
gave the same figures and verdicts.

::

   PASS  coverage     3 of 3 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 1815 s
   mutants all: 27 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control: 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - lea_cluster_p512 (release 1.4)
     - lea_cluster_p512_eco
   * - lines covered
     - 712 of 714
     - 716 of 718
   * - branches covered
     - 276 of 277
     - 276 of 277
   * - drawn mutants caught
     - 27 of 30
     - 27 of 30
   * - control mutants caught
     - 19 of 20
     - 19 of 20

The lines not covered are the AHB slave's two of every release
(rtl/cluster/lea_ahb_slave.sv, lines 82 and 83), and the branch is the same
case default. Every line and branch of the known break is reached.

The draw comes from each expression's text, and the RTL change moved it
little. Two mutants fell in the known break's register logic. Drawn 27, an
address bit stuck in the PROG read word, was proved equivalent by sign-off,
and control 91, the IRQ_EN write enable (now five bits) held off, was
caught. No mutant fell in the known break's run control, so the draw says
little about the new tests. A second draw with ``--seed 2`` was run for
that reason (Second draw below).

The four survivors are release 1.4's, at the same places, with control
102 renumbered 103 because its line moved by one. No test was added for
them, because each was read at release 1.3 as a change that no port shows
(Release 1.3 run, Mutants and Tests added after the release). None of these
readings is proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - drawn 10
     - tile 5's boundary byte compare stuck at 1 (lea_tile.sv, line 78)
     - operands that read the boundary word load at every issue, which
       changes only power
   * - drawn 12
     - the output word count saturating at 13 instead of 15
       (lea_step_words.sv, line 48)
     - every saturated count already exceeds OUT_COUNT
   * - drawn 24
     - read_updated[9] stuck at 1 in tile 5's read_load (lea_regfile.sv,
       line 101)
     - the operand reloads the value that it holds, which changes only power
   * - control 103
     - the reset condition of the step status's stage_first held off
       (lea_step_status.sv, line 56)
     - the register empties within six edges of any reset, and the
       shortest reset gives more than twenty

Second draw
-----------

``signoff run signoff/lea_cluster_p512_eco.toml --only mutants --seed 2
--out build/signoff/pe_mutants_seed2 -j 4`` drew another 50 mutants from the
same sources. It put seven mutants in the register block, the sequencer and
the bridge, all caught, but again none in the known break's run control or
status logic. At commit 4963676 it passed both bars with 27 of 30 drawn and
18 of 20 control mutants caught. Control 102 showed a gap of the earlier
releases' tests, which commit 96e8a19 closed in the settle program (forwards
without an export), and the draw at that commit caught it in the break run,
27 of 30 and 19 of 20, in 25 minutes. No test was added for the other four
survivors, which lie in logic of earlier releases.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading (not proved)
   * - drawn 7
     - the test enable of the clock gate of tile 2's hold register stuck at 1
     - the hold register loads in every cycle, and its content is used only
       in the cycle after an even bundle, which changes only power
   * - drawn 14
     - '!write' stuck at 1 in the AHB slave's read_done (lea_ahb_slave.sv,
       line 94)
     - not examined
   * - drawn 18
     - OVERFLOW from a double push whose second word finds the output FIFO
       full held off (lea_xout_fifo.sv, line 56)
     - a bench gap: no test pushes two words into a FIFO with one free entry
   * - control 102, caught at 96e8a19
     - tile 4's registered exp_en stuck at 1 (lea_tile.sv, line 51)
     - exp_en gates only the forward, and no bundle of tile 4 set exp_fwd
       with exp_en at 0 and had its forward read by tile 5
   * - control 109
     - the fabric domain's copy of the core reset taken from the pin, as in
       test_mode (lea_reset_sync.sv, line 25)
     - the bench holds test_mode at 0 and does not time the bypass (Cluster
       testbench, Known gaps)

Bad input
---------

The known break's parts alone (``+test=known_NAME``) were run in the
simulator on release 1.4's RTL, which has no known break. All five failed:
access on ID and PROG[29] (8 errors), and the break and reset parts at their
first known-break run, which never stopped (``run did not stop``), each
stopping at 12 to 20 errors.

To show that the known break's own comparisons fail on a wrong reference,
the break part was run against two altered copies of the model. With tile
3's unknown flag left out of the known decision, it failed only where tile 3
settles last (STEP_COUNT 8 against the model's 7, 4 errors). With
known-break steps back to back, it failed at the 512-bundle run and stopped
at 20 errors. A copy of the RTL with every tile's exp_en held at 1 failed
the break part at the initialization run (32 output words against the
model's 16).

Open
----

* STOP that lands while a run's first step waits for its input word is
  allowed 9 to 11 offsets, because the specification does not time that
  wait to the cycle. The runs that end after step 2, which waits for its
  predecessor's flags, span exactly 10.
* KNOWN and DONE are timed as BREAK is in release 1.2's tests, by sweeps and
  the spacing of output words, never against the core domain's cycle count.
* The sweeps and the mid-run resets use the two-bundle probe program. The
  512-bundle known-break run has neither STOP nor reset.
* Gate-level simulation of the bench (sign-off's gatesim check) was not
  run, because the level has no netlist yet, and neither were the layout
  checks.
* The second draw's survivors 14 and 18 point at gaps in the tests of
  earlier releases, which this work did not close.
* No suspected RTL fault: every check of the known break passed on the RTL
  at its first run, so no failure was rechecked against the specification.
