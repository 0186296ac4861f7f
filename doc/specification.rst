Matale-LEA specification
========================

Matale-LEA is one four-state logic evaluation cluster of a hardware simulation
accelerator. It evaluates gate-level netlists for 32 simulation instances at
once, in ASAP7 at a core clock of 1.06 GHz (943 ps). The cluster contains eight
copies of one hardened tile, ``lea_tile``, and a top level, ``lea_cluster``,
whose spine feeds the tiles from sixteen SRAMs. An accelerator carries sixteen
clusters, which exchange signal words over the chip's inter-cluster network.

Ports, registers and the outcome of every access are given in the interface
reference (Matale-LEA interface, all sections). This document gives the
function, the timing of the pipelines, the clocks, the floorplan and the
budgets.

Signal word
-----------

A signal word is 64 bits. Bits 31:0 are the value plane and bits 63:32 the
unknown plane, one bit of each for each simulation instance. Instance *i* is
carried by the pair (bit 32+i, bit i).

.. list-table::
   :header-rows: 1

   * - unknown, value
     - state
   * - 0, 0
     - 0
   * - 0, 1
     - 1
   * - 1, 0
     - Z
   * - 1, 1
     - X

The all-X word is ``64'hFFFF_FFFF_FFFF_FFFF`` and the all-Z word is
``64'hFFFF_FFFF_0000_0000``.

Bundle
------

A bundle is 128 bits: four gate slots in bits 111:0 (slot *k* at bits
28k+27:28k) and a header in bits 127:112. Slot *k* is evaluated by lane *k*.

.. list-table:: Slot fields
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 0
     - the lane issues
   * - opcode
     - 4:1
     - gate function, from the opcode table
   * - src_a
     - 10:5
     - operand A
   * - src_b
     - 16:11
     - operand B
   * - src_c
     - 22:17
     - operand C
   * - dst
     - 27:23
     - destination register

An operand field whose bit 5 is 1 selects the boundary word, and bits 4:0 are
then ignored. Otherwise bits 4:0 address a register. A register address at or
above ``RF_DEPTH`` reads as the all-X word, and so does an entry that has not
been written since reset. Operand fields that the opcode does not use are
ignored.

.. list-table:: Header fields
   :header-rows: 1

   * - field
     - bits
     - codes
   * - bnd_src
     - 113:112
     - 0 none (all-Z word), 1 value store, 2 west neighbour, 3 reserved (all-X word)
   * - vs_op
     - 115:114
     - 0 none, 1 read, 2 write, 3 reserved (no access)
   * - vs_addr
     - 123:116
     - value store address
   * - exp_lane
     - 125:124
     - lane whose result is exported
   * - exp_en
     - 126
     - the bundle exports a word
   * - exp_fwd
     - 127
     - the export is forwarded east; ignored when exp_en is 0

Gate functions
--------------

Each lane evaluates its gate for all 32 instances independently. At the
logic inputs of a gate Z is read as X. The output of every gate but the four
tristate buffers and PASS is 0, 1 or X.

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - inputs
     - result
   * - 0
     - BUF
     - A
     - A
   * - 1
     - NOT
     - A
     - not A
   * - 2
     - AND3
     - A, B, C
     - A and B and C
   * - 3
     - NAND3
     - A, B, C
     - not (A and B and C)
   * - 4
     - OR3
     - A, B, C
     - A or B or C
   * - 5
     - NOR3
     - A, B, C
     - not (A or B or C)
   * - 6
     - XOR2
     - A, B
     - A xor B
   * - 7
     - XNOR2
     - A, B
     - not (A xor B)
   * - 8
     - XOR3
     - A, B, C
     - A xor B xor C
   * - 9
     - MAJ3
     - A, B, C
     - majority of A, B, C
   * - 10
     - MUX2
     - A, B, C
     - B when C is 1, A when C is 0
   * - 11
     - BUFIF0
     - A data, B enable
     - A when B is 0, Z when B is 1
   * - 12
     - BUFIF1
     - A data, B enable
     - A when B is 1, Z when B is 0
   * - 13
     - NOTIF0
     - A data, B enable
     - not A when B is 0, Z when B is 1
   * - 14
     - NOTIF1
     - A data, B enable
     - not A when B is 1, Z when B is 0
   * - 15
     - PASS
     - A
     - A unchanged, Z kept

The logic functions follow the Verilog primitive tables. A 0 at any input of
AND3 or NAND3 decides the output, as a 1 does for OR3 and NOR3. Otherwise an
unknown input gives X. XOR2, XNOR2 and XOR3 give X when any input is unknown.
MAJ3 gives 1 when two inputs are 1 and 0 when two inputs are 0, whatever the
third, and X otherwise. These truth tables for MUX2 and MAJ3 are the
specification's own, since Verilog has no primitive for either.

.. list-table:: MUX2, select C
   :header-rows: 1

   * - C
     - result
   * - 0
     - A (Z read as X)
   * - 1
     - B (Z read as X)
   * - X or Z
     - A when A and B are both 0 or both 1, X otherwise

.. list-table:: Tristate buffers, enable B
   :header-rows: 1

   * - enable
     - BUFIF1, NOTIF1
     - BUFIF0, NOTIF0
   * - 1
     - A or not A (Z read as X)
     - Z
   * - 0
     - Z
     - A or not A (Z read as X)
   * - X or Z
     - X
     - X

An unknown enable gives X, where the Verilog tables would give L or H, because
the signal word has no code for a weak or partial value.

Tile
----

The tile accepts one bundle per cycle on its south edge and the boundary word
one cycle later on its west edge. It presents the export word and the lane
flags on its east edge. A bundle presented in cycle 0 moves through the stages
below. Stage *n* registers its results at the clock edge that ends cycle *n*.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - port
     - bundle and valid registered at the south port
   * - 1
     - decode
     - slots decoded, register addresses and selects registered; boundary word registered at the west port
   * - 2
     - operand
     - twelve register file reads, boundary select, operand registers
   * - 3
     - evaluate
     - each lane evaluates its gate over 32 instances
   * - 4
     - resolve
     - lanes with equal dst merged, flags computed, results written to the register file
   * - 5
     - export
     - export lane selected, east port registers loaded
   * - 6
     - east port
     - export word and flags visible

The latency is 6 cycles from the south port and 5 from the west port. The
register file is written at the end of cycle 4, so the bundle presented three
cycles later reads the new value in its cycle 2, and the two bundles between
read the old value. The reuse distance is therefore exactly 3, and there is no
bypass. The loop from operand read through evaluate and resolve back to the
register file is three stages and cannot take a fourth.

A bundle with bundle_valid at 0 is a bubble. It issues no lane, writes no
register, and leaves exp_valid, exp_fwd, exp_write and every flag at 0 in its
cycle 6. The export word and address hold their last values through a bubble.

Resolve
~~~~~~~

Valid lanes whose dst fields are equal drive one net. Resolve merges their
results per instance as a Verilog wire does: Z yields to the other driver,
equal values stand, and a conflict of 0 and 1, or any X, gives X. The merge is
associative and commutative, so every lane of a group carries the same merged
word, and the destination is written once with it. A lane that does not issue
joins no group and its result is the all-Z word.

A lane whose dst is at or above ``RF_DEPTH`` merges in the same way, but
nothing is written and its changed flag is 0.

Flags
~~~~~

For each lane the tile presents two flags with the export of its bundle.

.. list-table::
   :header-rows: 1

   * - flag
     - set when
   * - flag_unknown[k]
     - lane *k* issues and any instance of its merged result is X or Z
   * - flag_changed[k]
     - lane *k* issues, dst is below ``RF_DEPTH``, and either the entry has not been written since reset or the merged result differs in any bit from the entry's content before this write

Both flags are 0 for a lane that does not issue. The comparison is made at
each register entry against its own flops, so it needs no extra read port.

Register file
~~~~~~~~~~~~~

The register file holds ``RF_DEPTH`` entries of 64 flip-flops, with twelve read
ports (three for each lane) and four write ports. ``RF_DEPTH`` is 20. The
permitted range is 12 to 20, and 20 comes nearest the tile's estimate of
24,000 cells at first synthesis (22,609 cells; see the run records). Each
entry has its own clock gate, enabled by a write to it, and a written bit
that reset clears. The contents are not reset. A read of an entry whose
written bit is 0 gives the all-X word, so that no result or flag depends on
the power-up state.

Export
~~~~~~

For a valid bundle, exp_word carries the merged result of lane exp_lane (the
all-Z word if that lane does not issue), and exp_addr carries vs_addr.
exp_valid is exp_en, exp_fwd is exp_en and exp_fwd together, and exp_write is
1 when vs_op is write. The value store write therefore stores the result of
lane exp_lane whether or not the bundle exports it to the network.

Cluster
-------

The cluster holds eight tiles in two rows of four, with the spine between
them. Tile (*r*, *c*) is row *r*, column *c*, with column 0 at the west, and its
index is 4r + c. Row 0 lies north of the spine and row 1 south of it, mirrored,
so that every tile's south edge faces the spine.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lea_ahb_slave``
     - fabric
     - AHB-Lite slave, word accesses only
   * - ``lea_ahb_bridge``
     - both
     - request and response handshake between fabric and core
   * - ``lea_regs``
     - core
     - control and status registers, SRAM window access
   * - ``lea_sequencer``
     - core
     - steps, bundle issue, value store arbitration, step status and flags
   * - ``lea_imem`` (8)
     - core
     - one 256 x 128 program per tile (fakeram_256x128)
   * - ``lea_vstore`` (4)
     - core
     - committed state of column *c*, 256 words, value and unknown planes (two fakeram7_256x32)
   * - ``lea_boundary`` (8)
     - core
     - boundary select and forward register of one tile
   * - ``lea_xin_fifo``, ``lea_xout_fifo``
     - core
     - exchange stream buffers, 16 words each
   * - ``lea_mbist``
     - core
     - March C- on all sixteen SRAMs

Steps
~~~~~

The sequencer runs steps. A step issues bundles 0 to PROG_LEN-1 to all eight
tiles in lock step, one per cycle, with the same pc in every tile. PROG_LEN is
even, from 2 to 256. Each tile's bundle at pc *p* is entry *p* of its own
program SRAM. The SRAM is read at the edge that starts cycle 0, and its output
is the tile's bundle_data in cycle 0.

A step starts only when both of these hold:

* the exchange input FIFO holds IN_COUNT words beyond those still owed to
  bundles already issued, and
* the exchange output FIFO has OUT_COUNT free entries that no earlier step has
  reserved.

IN_COUNT and OUT_COUNT are at most 8. A step that holds the conditions in the
cycle after its predecessor's last bundle issues follows back to back, with
no gap. Otherwise issue pauses for at least seven cycles, and the step starts
in the first cycle after those seven in which the conditions hold. Every gap
in issue, whether a step that cannot follow back to back, a stop or a
restart, therefore lasts at least seven cycles, and the tiles have drained
before the next bundle. No stall occurs inside a step.

A step completes when the exports of its last bundle are visible, six cycles
after that bundle issues. The step counter, the step flags and the count check
are updated then. The sequencer delays its step marker by the tile latency,
so that flags and exchange words count to the step of their bundle.

A run starts with the START command and ends after STEPS steps, or after the
step in progress when STOP is written. The sequencer is stopped when no run
is in progress and the last bundle's writes and exports have all landed.

Break on unknown (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds this subsection, the PROG, STATUS, IRQ_EN and ID fields that
it names in the interface reference (Matale-LEA interface, Registers), and
the section Release 1.2 ECO below. Nothing else in this document changes, and
with BREAK at 0 the cluster behaves exactly as release 1.0 does: every step,
gap, figure and the throughput of 128 evaluations per tile per cycle are
unchanged.

PROG[28] BREAK selects break mode for the runs that follow. PROG cannot be
written while the sequencer is running, so BREAK is constant through a run.
In break mode:

* Each step is admitted only after its predecessor has completed and the
  predecessor's flags have been registered. A step that completes in cycle
  *t* (cycle 6 of its last bundle) is followed by a step whose program read
  is made in cycle *t* + 2 at the earliest and whose first bundle issues in
  cycle *t* + 3. Every step but the first of a run therefore follows a gap of
  eight cycles, and a run that the exchange FIFOs never hold takes
  PROG_LEN + 8 cycles per step. The FIFO conditions of Steps apply as
  before, and a step that they hold waits longer.
* A step that completes with any of STEP_FLAGS[7:0] set, that is with an X
  or Z result in any issuing lane of any tile, breaks. The break is taken in
  cycle *t* + 1 from the registered step flags, qualified by the registered
  completion of that step, so STEP_FLAGS left over from an earlier run never
  cause a break. The break ends the run: no later step is admitted, and the
  sequencer stops when the breaking step's writes and exports have landed.
  STATUS[9] BREAK is set at the end of cycle *t* + 1, and DONE when the
  sequencer stops (at the end of cycle *t* + 2, or of *t* + 1 when the
  breaking step was already the last of its run, because STEPS ended there
  or a STOP was pending).
* After a break, STEP_COUNT counts the breaking step as the last one
  completed, STEP_FLAGS hold its flags, and the value stores, the register
  files and the forward registers hold exactly the state after that step,
  since no later bundle has issued.
* The exchange streams keep running after a break: xin words are still
  taken into the input FIFO and xout words still leave the output FIFO. For
  the FIFOs the only promise is that the breaking step popped and pushed its
  IN_COUNT and OUT_COUNT words and that no later step popped or pushed any.

BREAK is set by every step of a break-mode run that completes with an
unknown flag, including a run's last step and the step in progress when STOP
was written; the run then ends as it would have ended anyway. BREAK is
sticky and is cleared by writing 1 to STATUS[9]; a break in the cycle of that
write wins, as for every sticky bit. IRQ_EN[3] enables BREAK onto irq.

The break feeds only the run control and the decision to read pc 0 ahead. It
adds no logic between the tiles' flag pins and admission, whose fan-out
reaches the program SRAM addresses, the step counters and the columns' owner
registers.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - break and STOP in one cycle
     - the run ends after the breaking step; BREAK and DONE are set
   * - break in the step that STEPS ends on
     - the run ends as it would; BREAK is set with DONE, in the same cycle
   * - break while a STOP is pending
     - the run ends after the step in progress, as STOP asks; BREAK is set because that step had an unknown
   * - write of 1 to STATUS[9] in the cycle that a break sets it
     - BREAK is set: the event wins over the clear
   * - START acting in cycle *t* + 2 after the last step of a run broke (the earliest, since RUNNING first reads 0 in *t* + 1)
     - BREAK stays set for the finished run, and the new run starts; its first step is admitted, with its program read in cycle *t* + 3
   * - core reset during a break-mode run, or after a break
     - the run is abandoned and STATUS, including BREAK, and PROG, including BREAK mode, return to reset; an AHB transfer in the first cycles after the reset gets an error response, as in Resets
   * - fabric reset while irq is raised by BREAK
     - irq is 0 while the fabric side is in reset; BREAK is kept in the core domain, and irq is raised again within four fabric cycles after the fabric side leaves reset

STEP_COUNT is 16 bits and wraps at 65,536. In an endless run (STEPS = 0) a
break after step 65,535 therefore reads as a small count. Software that needs
the step number of a break in a longer run splits it into runs of at most
65,535 steps each (STEPS > 0) and adds their counts: in break mode every
step already follows a gap, so results are the same as in one endless run,
under the program rules below. Alternatively it reads STEP_COUNT at least
once in every 65,536 x (PROG_LEN + 8) core cycles and counts the wraps.

Program rules at step boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A program sees one of two timings across a step boundary: back to back, or
after a gap of at least seven cycles. Results are the same under both only if
the program keeps to the rules below, which the compiler must enforce. Let
bundle *j* of a step be *d* = PROG_LEN - j + *i* bundles ahead of bundle *i* of
the next step.

.. list-table::
   :header-rows: 1

   * - the earlier bundle
     - the later bundle must not, for these *d*
   * - writes register *n*
     - read register *n*, for *d* = 1 or 2
   * - forwards an export into tile (*r*, *c* + 1)
     - read the west neighbour in tile (*r*, *c* + 1), for *d* = 1 to 5
   * - writes the value store
     - read the same value store, any address, for *d* = 1 to 6

Inside a step the timing is fixed, and a program may rely on the old value of
a register for the two bundles after a write, and on a collision's outcome.

Value store
~~~~~~~~~~~

Column *c*'s value store holds 256 words for its two tiles. The bundle's pc
parity names the owner of every access: row 0 for an even pc and row 1 for an
odd pc. The owner's vs_op is carried out and the other tile's is ignored.

A read is launched in cycle 0 of the owner's bundle, at vs_addr. The word
reaches the west port of each tile of the column whose bnd_src is value store
in cycle 1. A tile whose bnd_src is value store in a cycle with no read of its
column's store receives the all-X word.

A write is made with the owner tile's exp_write, exp_addr and exp_word in
cycle 6 of its bundle. Because the latency is even and every gap is a full
drain, a read and a write in one cycle always belong to the same tile. When
both occur, the write is carried out, the read returns the all-X word, and the
COLLISION status bit is set.

Boundary word and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lea_boundary`` selects each tile's boundary word in cycle 1 from the
bnd_src field that the spine registered in cycle 0.

A forwarded export of tile (*r*, *c*) loads the forward register of tile
(*r*, *c* + 1) in cycle 6 of its bundle. bnd_src = west neighbour then gives the
forward register's content. A forward register that has not been loaded since
reset gives the all-X word.

Column 0 takes its west neighbour word from the exchange input FIFO. When both
column 0 tiles select the west neighbour in one cycle, row 0 takes the head
word and row 1 the next, and the FIFO pops twice. When one tile selects it,
that tile takes the head and the FIFO pops once. IN_COUNT counts every pop,
also of an empty FIFO, and OUT_COUNT every push, also one that a full FIFO
drops.
A pop from an empty FIFO gives the all-X word and sets UNDERFLOW.

Column 3's forwarded exports enter the exchange output FIFO, row 0's ahead of
row 1's when both arrive in one cycle. A push into a full FIFO drops the word
and sets OVERFLOW.

A step whose bundles pop or push a number of words other than IN_COUNT or
OUT_COUNT sets COUNT_ERROR when it completes.

Exchange streams
~~~~~~~~~~~~~~~~

Both streams move one 64-bit word in each cycle in which valid and ready are
both 1. xin_valid, xin_data and xin_ready are registers at the pins, so a word
accepted in cycle *t* is in the input FIFO in cycle *t* + 2 at the latest. xin_ready
is 1 only when the FIFO has room for every word that it may accept before the
next update of xin_ready. xin_ready is loaded at each edge with 1 when the
FIFO, after that edge's write and pops, has room for two words, or for one
while xin_ready is 0. xout_valid and xout_data are registers at the pins.
xout_ready drives the output register's load and the FIFO read directly, so
that a new word follows in the cycle after each transfer and the stream runs
at one word per cycle.

Throughput
~~~~~~~~~~

In a sustained run every tile issues one bundle per cycle, which is 4 lanes
times 32 instances, or 128 instance-gate evaluations per tile per cycle.

Control access and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite port reaches the control registers at any time. The SRAM windows
can be read and written only while the sequencer is stopped and MBIST is idle.
MBIST can be started only while the sequencer is stopped, and a run only while
MBIST is idle. A refused access gets an error response and has no effect.

MBIST runs March C- on all sixteen SRAMs at once, with the all-zero and the
all-one word as backgrounds:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
Each read is compared one cycle later, and a miscompare sets the SRAM's bit in
MBIST_RESULT. A pass leaves every SRAM holding zeros, so programs and value
stores must be loaded again after MBIST.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - core_clk
     - 943 ps
     - 10 ns
     - tiles, SRAMs, the spine's core logic, the core side of the bridge
   * - fabric_clk
     - 2.5 ns
     - 10 ns
     - AHB slave and the fabric side of the bridge

The two clocks are asynchronous. The only crossings are the bridge's request
and response toggles, each through ``lea_sync``, the held data that those
toggles qualify, the reset of each domain into the other, and the step
status that drives irq. Setup uncertainty is 30 ps on core_clk, 75 ps on
fabric_clk and 300 ps in shift. Hold uncertainty is 8 ps. Timing is met at
SS, 0.63 V, 100 C, and hold also at FF.

Resets
------

core_rst_n and fabric_rst_n are active low and asynchronous at the pins. Each is
synchronized in its domain by ``lea_reset_sync`` and used synchronously
everywhere else, because no ASAP7 scan flop has an asynchronous reset. The
synchronizer is two flip-flops through which the pin passes on both edges,
so the synchronized reset changes only just after a rising edge of its clock
and every register of the domain takes it at the same edge. Their clear acts
only in test_mode. It is 0 from the second rising edge after the pin falls and 1 from the
second rising edge after the pin rises, counting from the first edge that
meets the first stage's setup time, so one edge later where the pin changes
inside that stage's setup and hold window. A register therefore takes its
reset value at the third rising edge of its clock after the pin falls, and
the domain leaves reset at the second after the pin rises. Each domain also receives
the other's reset through a second ``lea_reset_sync``, which clears its side
of the bridge. In test_mode the synchronizers are bypassed from the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - core_rst_n
     - 20 ns
     - sequencer, registers, FIFOs, MBIST, boundary registers, tiles, the core side of the bridge; through synchronization also the fabric side
   * - fabric_rst_n
     - 20 ns
     - AHB slave and the fabric side of the bridge; through synchronization also the core side

20 ns covers assertion and release in both domains at the 2.5 ns fabric
period. The synchronized reset of either domain is then 0 at seven fabric_clk
edges or more, and the last port to take its reset value, irq after a core
reset, does so at the fourth fabric_clk edge after the pin falls, within
12.5 ns, with margin for the tester's clocks. SRAM contents
survive both resets. The effect of each reset on the ports is given in the
interface reference.

Test
----

Every flip-flop except those of the synchronizers is a scan flop. In shift
mode the tester drives both clock pins at 100 MHz with scan_en and test_mode
at 1. The tile has four chains. The cluster has sixteen core chains, chain *i*
of column *c* running through chain *i* of tile (0, *c*), chain *i* of tile
(1, *c*) and a segment of the spine, and one fabric chain. No chain mixes
clocks. Clock gates are ``lea_clock_gate`` (ICGx1) with their test enable on
scan_en.

Floorplan
---------

The tile's core is fixed at 2,033 sites by 271 rows (109.782 x 73.170 um)
inside a 1.08 um margin, so the tile is 111.9 x 75.3 um. The core was derived
once from the scan netlist at RF_DEPTH 20, whose 3,606 um2 of cells fill 45%
of a 3:2 core of 8,013 um2, rounded to whole rows and sites. Taps, the clock
tree and repair buffers then bring the routed cell area, without fill, to
52% (51.2% as routed), which leaves the wire-bound register file room. The
floorplan stage fails when the scan netlist leaves 45% by more than 3 points,
and global routing fails when the routed cells leave 52% by more than 3
points. Both outlines are held by die area goals of 8,450 um2 for the tile
and 127,000 um2 for the cluster.

Data flows west to east. The bundle pins sit on the south edge under the
program SRAMs' read pins, the register file in the middle, the lanes and
resolve east of it, and the export pins on the east edge's southern half.
Signals route on M1 to M6.

The cluster is 503.7 x 251.9 um, derived from the tile. Columns are on a
123.9 um pitch with channels of at most 12 um, and 10 um margins lie at the west and east edges. The spine
is 90 um tall. Each column's segment holds, from west to east, its value store
pair stacked with pins facing west toward the channel, the two program SRAMs
face to face across a routing gap under the tiles' bundle pins (row 0's in S,
row 1's in N), and a logic strip. The exchange FIFOs sit at the spine's west
and east ends and the AHB slave at its centre. Top signals route to M7, over
the tiles too, and M8 and M9 carry only supply. Exchange input pins are on
the west edge, exchange output pins on the east, AHB on the north.

Power grid
----------

Supply enters through a 50 um bump array over the whole cluster, VDD and VSS
alternating in a checkerboard. The cluster grid joins the tiles' and the
spine's M6 with M7 straps, and M8 and M9 form a mesh up to bump landing areas
of 16 x 16 um. The tile grid uses M1 and M2 rails and M5 and M6 straps, with
its pins on the M6 straps, and leaves M3 and M4 to the register file's read
buses.

Static drop is analysed at the power of the peak workload. The peak workload
is the window of steady issue of the cluster testbench's workload run,
between its ``workload_from_ns`` and ``workload_to_ns`` figures, the last
0.72 us of a 12.5 us run whose earlier part loads programs and value stores
over the bus. In it every lane of every tile issues in every cycle, every
instance's value toggles at each step, every tile's program SRAM is read in
every cycle and each value store is accessed once a cycle. Every cluster
level prices its power and drop over that window. Releases 1.0 to 1.3 priced
them over the whole workload run until release 1.5, which signed them off
again at the window; their records keep the whole-run figures. Each tile
instance counts with the power of the tile's own sign-off run, whose
workload run is the same sustained peak in one tile apart from about 26 of
its 3,026 cycles of reset and loading, so the tile levels keep the whole run. Each 256 x 128 SRAM counts at least 4.0 mW and each 256 x 32 at
least 1.5 mW. Their Liberty views give about 3.0 mW each at the workload's
activity, so 1.0 mW is added to each 256 x 128, and the 256 x 32 is analysed
at its Liberty figure, which exceeds 1.5 mW. The SRAM views are typical only,
so every power and drop figure that includes them is an estimate.

The limit is 3% of the supply per rail at 1.25 times the peak workload's
power. The drops of the two grids add, so the limit is split between them:
2.25% for the cluster's grid and 0.75% for the tile's own grid. Drop scales
with current, and sign-off analyses the peak power itself, so the limits that
each level's sign-off holds are 1.8% for the cluster and 0.6% for the tile.
The cluster's sign-off gives the voltage at each tile instance's supply pins.
The tile's sign-off gives the tile's own drop, with its grid fed where the
cluster's M7 straps land on its M6 straps in corner tile (0, 0). The report of
static drop per tile instance and rail (``make ir-instances``) adds the
cluster's worst drop at the instance's pins to the tile's own worst drop,
scales the sum by 1.25 and holds it to 3%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - tile cells
     - estimated at about 24,000; 22,609 at first synthesis with RF_DEPTH 20, of which 3,316 flops (1,280 in the register file)
   * - cluster's own cells
     - about 14,000
   * - SLVT share
     - at most 25% of cells at each level
   * - bundle path, SRAM clock to tile south flop
     - SRAM 218 ps (240 ps with 10% derate), spine wire, then the tile's input budget
   * - boundary path, value store clock to tile west flop
     - one cycle with the same SRAM delay
   * - export path, tile east flop to value store and forward register
     - one cycle, up to 160 um of channel and spine wire
   * - exchange ports
     - 470 ps input, 510 ps output
   * - AHB ports
     - 1.0 ns input, 1.1 ns output on the 2.5 ns fabric clock

The tile's port budgets are derived in the flow reference (Matale-LEA flow,
port budgets) and checked by flat timing across the hierarchy.

Release 1.2 ECO
---------------

Release 1.2 is made as a functional ECO on release 1.0's routed cluster, the
database that chip integration holds. The tile, the outline, the pins and
their order, the power grid, the tiles and SRAMs and every other cell of
release 1.0 stay where they are. The RTL change stands as a patch to the
spine (``lea_regs``, ``lea_sequencer``, ``lea_issue``, ``lea_step_status``
and their wiring in ``lea_cluster``).

The patched RTL is synthesized as release 1.0's was, and the synthesized
netlist is compared with release 1.0's routed netlist at every register,
clock gate, macro input and output port. Seven registers change their next
state (``run_active``, ``read_ahead``, the irq register of the bridge and
read data bits 3, 8, 9 and 28) and four are added (``break_mode``,
``break_bit``, ``irq_en[3]`` and ``step_done``). Their new fan-in cones are
brought into the database, taking every net of the routed netlist that
computes the same function, and the old cones' cells that no longer reach an
endpoint are removed. The new registers are scan flops, each placed beside a
register of its own clock, on that register's clock net and scan enable, and
joined to its scan chain just ahead of it.

The targets below were derived from the synthesized patch (the plan of the
cones) before the first ECO layout. The sign-off configuration of
``lea_cluster_eco`` holds them as goals on the figures of its frozen check.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - cells added
     - at most 146
     - 75 cells of the new cones and 4 registers; 48 hold buffers for the scan chain, four for each of the three chain and functional hops that each new register makes (release 1.0's chains need at most 3 on 99.9% of their hops); 19 setup and slew buffers, a quarter of the cone cells
   * - cells removed
     - at most 34
     - the old cones' cells, each named as an exception of the frozen check
   * - cells moved or resized
     - 0
     - every cell of release 1.0 is locked and kept from repair
   * - nets rerouted
     - at most 782
     - 79 new nets and 178 nets whose pins the plan changes, two nets for each allowed repair buffer, and as many again for neighbours that the router moves
   * - timing, drop, SLVT share
     - the limits of ``lea_cluster``
     - the same locked limits at 943 ps

The exceptions of the frozen check are the 34 removed cells, and the four new
registers as new sinks of the clock tree.

Lower-power build (release 1.3)
-------------------------------

Release 1.3 is a new layout of the 1.06 GHz block that draws less at the
peak workload and carries release 1.2's function (break on unknown, ID
revision 1). Its levels, ``lea_tile_lp`` and ``lea_cluster_lp``, keep the
modes, clocks, port prefixes, period, outline, pins and pin order, bumps,
grid and SRAMs of ``lea_tile`` and ``lea_cluster``, so that chip integration
can exchange its views for those of release 1.0 or 1.2 and change nothing
else. The sign-off configuration of each level checks the outline, pins and
pin order against release 1.0's routed DEF of that level. The cluster's
floorplan takes its signal pins from that DEF, since the pin placer would
order them by the new spine netlist.

Of the cluster's 144.2 mW at the peak workload, the eight tiles draw
84.4 mW, the sixteen SRAMs 55.9 mW and the spine's logic 3.9 mW, so the
tile is the lever. A breakdown of release 1.0's routed tile (runs,
power_breakdown.rst) puts 4.35 of its 10.55 mW in the clock network, of
which 2.94 mW are flop clock pins. About 1.0 mW of that is drawn by
registers that load, in nearly every cycle, the value that they already
hold: the b and c operand registers, the read selects, the gate functions
and, through the operands read from it, the boundary word. Leakage is
0.007 mW, so threshold voltage recovery has nothing to gain at the typical
corner.

.. list-table:: Targets
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - tile power at the peak workload
     - at most 9.49 mW
     - 10% below release 1.0's 10.55 mW
   * - cluster power at the peak window
     - at most 143.1 mW
     - eight tiles at 9.49 mW, release 1.0's SRAMs (58.13 mW) and spine (8.76 mW) at the window, and 0.3 mW for the rebuilt spine
   * - setup slack at SS, each level and flat
     - at least +20 ps
     - margin kept while power is recovered
   * - hold slack at FF, each level and flat
     - at least +8 ps
     - release 1.0's thinnest margin
   * - cluster clock insertion at SS, TT and FF
     - within 10 ps of 459, 327 and 252 ps
     - release 1.0's, which the chip's tree was balanced to
   * - tile routed utilization
     - 49% to 55%
     - the flow's band, with the outline fixed
   * - drop per tile instance and rail at 1.25 times peak
     - at most 3%
     - as release 1.0
   * - SLVT share, throughput, latency, reuse distance, outline
     - as release 1.0
     - the mission's

Power is measured in func mode at the typical corner, the tile over its
bench's sustained peak run and the cluster over the peak window of its
workload run. The cluster target was first derived from release 1.0's
figures over the whole workload run (144.2 mW, which gave 136.0 mW) while it
named the peak. The same derivation from release 1.0's figures at the window
(SRAMs 33.81 + 24.32 mW, spine 8.76 mW) gives 8 x 9.49 + 58.13 + 8.76 + 0.3 =
143.1 mW, which is the target from release 1.5 on. It asks the same 10% of
the tile as before.

Changes for power
~~~~~~~~~~~~~~~~~

The change to the tile's RTL is a patch of its own (``lp/rtl.patch``),
applied after release 1.2's patches. Every register that it touches loads
the same values in the same cycles as far as any port or other register can
tell, and nothing changes at the ports or in the interface reference. Each
group of registers named below loads through a clock gate of its own, as
each register file entry does.

* Each lane's a, b and c operand registers load only for an issuing lane,
  and only when the operand's word can differ from the one that the
  register holds: its read select has just changed, the selected entry has
  been written since the register last loaded, or the port reads the
  boundary word and that word has changed since then. Reset marks every
  operand stale, so the first issue after reset always loads.
* A read port's select registers load only for an issuing lane whose
  select differs from the one held, and the decode and lane function
  registers only for an issuing lane whose function differs. The first
  issue after reset always loads, so that a register that reset leaves
  unknown is never compared.
* The boundary word is compared with its register at the west port a byte
  at a time, into eight flags that tell the operand logic that the word
  changed at the last clock edge.

A lane that does not issue gives the all-Z word and writes nothing
(Resolve), so its operands are never seen, and holding them is not
visible. The operand logic counts writes and boundary changes that land
while its lane is idle, so an operand is never reused after its source
changed.

The tile's placement and repairs price the power of the tile's workload,
its port activity played through the netlist, and give slack beyond their
margins for area and power. The margins are the sign-off goals with room for
routing. The tile's port budgets at 943 ps are rederived from release 1.2's
flat crossing slack (Matale-LEA flow, Port budgets).

The gates put about 10 ps more into the tile's clock tree at SS. The
cluster balances its tiles' branch against its own registers in BUFx8 steps
of about 30 ps at SS. No step was taken, so the tiles' registers stand
later against the spine's than in release 1.0 (Release 1.3 run, The release
run), and the cluster's insertion stays within a few ps of release 1.0's. Flat timing at SS and FF checks the crossings with that
offset.

Deep-program derivative (release 1.4)
-------------------------------------

``lea_cluster_p512`` holds programs of up to 512 bundles per tile, so that one
cluster evaluates twice as many gates per step with the same tiles and value
stores. Its tiles are release 1.3's ``lea_tile_lp`` as released, with its
routed database, views and sign-off run reused. The modes, clocks, port
prefixes, ports, period, outline, pins and pin order, bumps, grid, value
stores and tile places are those of ``lea_cluster_lp``, so that a chip can
take the derivative into the same floorplan slot. The change to the spine is
a patch of its own (``p512/rtl.patch``), applied after release 1.3's
patches.

The function is release 1.3's in every cycle with three exceptions. PROG_LEN
is even from 2 to 512, a register PAGE selects which half of every tile's
program the program window shows, and ID gives the program depth. A program
of at most 256 bundles loaded with PAGE at 0 runs exactly as it does on
release 1.3, cycle for cycle, and every figure of Throughput holds with
PROG_LEN 512. The registers and the address map are given in the interface
reference (Matale-LEA interface, Deep-program derivative).

Program memory
~~~~~~~~~~~~~~

Each tile's program is one fakeram7_256x256 in ``lea_imem``. Row *r* holds
bundle 2\ *r* in bits 127:0 and bundle 2\ *r* + 1 in bits 255:128. A step
starts at bundle 0 and PROG_LEN is even, so every pair of bundles is issued
from one row, and the row is read once, for the even bundle.

.. list-table::
   :header-rows: 1

   * - cycle of the step
     - program memory
   * - 2\ *r* - 1
     - the sequencer reads row *r* (the SRAM's ce_in at 1)
   * - 2\ *r*
     - bundle_data is rd_out[127:0]; at the end of the cycle rd_out[255:128] is loaded into the hold register beside the SRAM
   * - 2\ *r* + 1
     - bundle_data is the hold register; the SRAM is not read unless row *r* + 1 follows
   * - after a step's last bundle
     - the SRAM is read only for pc 0 of a step that may follow, as in release 1.3

Each tile's bundle_data is the output of a 2:1 multiplexer per bit, driven by
the half select, a register that is 1 in the cycle of an odd bundle and 0
otherwise. rd_out is used only in a cycle that follows a read, because the
SRAM's output is unknown after a clock edge without a read. The spine's own
fields of the bundle (vs_op, vs_addr and bnd_src) are taken from the same
multiplexer. The SRAM clock is not gated, since ce_in holds the array.

A program word write reads the row, replaces one of its eight 32-bit words
and writes the row back in the next cycle. The merge is made beside each SRAM
from its own output, so that only the 32-bit word, the row address and the
word index cross the spine. A program word read reads the row and returns
the addressed word. The access takes the cycles of release 1.3's.

MBIST runs March C- over the sixteen SRAMs as in release 1.3, with the
all-zero and all-one words of 256 bits as the program SRAMs' backgrounds.
Each program SRAM's background is generated and its read compared beside the
SRAM, so that one fail bit per SRAM returns to the controller. MBIST takes
the cycles of release 1.3's and leaves every SRAM holding zeros.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - PAGE written while the sequencer runs or MBIST is busy
     - carried out; the program window is refused then as before, and the steps read rows 0 to PROG_LEN/2 - 1 whatever PAGE holds
   * - PAGE written beside a window access
     - the bridge carries one transfer at a time, so an access uses PAGE as written by every earlier transfer and never by a later one
   * - PROG written with PROG_LEN odd, below 2 or above 512, or a count above 8
     - error response; PROG keeps its value
   * - STOP, or a break, with the stop in either half of the program
     - the run ends after the step in progress, as in release 1.3; a step always ends on an odd bundle, which comes from the hold register
   * - core reset during a run
     - the run is abandoned as in release 1.3; the half select returns to 0, and the next step reads row 0 afresh
   * - core reset in a program word write, between the row's read and its write-back
     - the row's other seven words never change. The addressed word holds the new word if the write-back cycle began before the reset, and its old content otherwise. A write answered with OKAY has landed, and one answered with an error may have landed or not
   * - fabric reset in a program word write
     - the core side finishes the write, as in release 1.3
   * - core reset
     - PAGE returns to 0 with the other registers; the programs survive

Floorplan and budgets
~~~~~~~~~~~~~~~~~~~~~

The outline, pins, tile places and column pitch are release 1.0's, and every
shortage is solved inside the outline. Each fakeram7_256x256 is 33.25 x 84 um
with its 523 signal pins on one vertical edge of M4 and its read pins in the
lower 37 um. Each pair still faces across a routing gap under its tiles'
bundle pins (24.8 um of M5 centred on each tile's south edge), and each SRAM
grows by 16.5 um away from it. The gap is opened to cells for the
multiplexers, hold registers and merges and widened as far as the strips
allow. In columns 1 to 3 the strip west of the program pair narrows from
about 20 um to about 7 um, and the east logic strip from about 42 um to about
25 um (22.5 um in column 3, which also holds the output FIFO). Column 0's
program pair moves east, off centre under the bundle pins, to open a strip of
at least 14 um for the input FIFO's read side and column 0's boundary
selects, within about 30 um of the column 0 tiles' west pins.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - bundle, SRAM clock to tile south flop
     - the SRAM's 240 ps with derate, the multiplexer and the spine wire, in about 96 ps more than release 1.2's 509 ps on the cluster's side; the tile's input budget of 605 ps is fixed with the tile
   * - odd bundle, hold register to tile south flop
     - shorter than the even bundle's path
   * - boundary word, cluster side
     - release 1.2 used 629.6 ps of the tile's 675 ps budget; its worst path starts at the input FIFO's count and runs through column 0's boundary selects
   * - half select, merge and MBIST compare
     - start at flops and have most of a cycle
   * - cluster's own cells
     - about 17,000 at synthesis; ceiling 34,000

Flat timing of ``lea_tile_lp`` inside ``lea_cluster_p512`` reports the
boundary word and bundle crossings against the tile's budgets of 675 and
605 ps at SS and FF in both modes.

Power and IR
~~~~~~~~~~~~

Each fakeram7_256x256 counts at least 4.0 mW (estimate): twice a 256 x 128's
bits per read at half its read rate. Its Liberty view gives about 3.0 mW at
1.06 GHz with the clock running, so 1.0 mW is added to each. The peak
workload is the sustained run at PROG_LEN 512, in which every lane of every
tile issues in every cycle, every program SRAM is read once every two cycles
and each value store is accessed once a cycle. The static drop per tile
instance and rail at 1.25 times that power is at most 3%, with 1.8% for the
cluster's grid as in release 1.0. The derivative has no power goal. Its power
at the peak is reported beside release 1.3's 135.1 mW, with the program
SRAMs' share.

Known break (release 1.5 ECO)
-----------------------------

A simulation commonly starts with its nets at X and runs a reset or
initialization sequence until every net is known. ``lea_cluster_p512_eco``
ends such a run by itself: it is ``lea_cluster_p512`` with a known break,
made as a metal-only ECO on that level's routed database. The change to the
spine is a patch of its own (``p512_eco/rtl.patch``), applied after release
1.4's patches. With PROG[29] at 0 the level behaves as release 1.4 in every
cycle, and only reads of ID and of IRQ_EN[4] differ. The fields are given in
the interface reference (Matale-LEA interface, Known break).

PROG[29] KNOWN_BREAK selects the known break for the runs that follow. PROG
cannot be written while the sequencer is running, so KNOWN_BREAK is constant
through a run. While it is 1:

* Each step is admitted only after its predecessor has completed and the
  predecessor's flags have been registered, exactly as in break mode (Break
  on unknown). Every step but the first of a run follows a gap of eight
  cycles, and a run that the exchange FIFOs never hold takes PROG_LEN + 8
  cycles per step.
* A step that completes in cycle *t* with every unknown flag, STEP_FLAGS[7:0],
  at 0 is a known step. The run ends after it: the decision is taken in cycle
  *t* + 1 from the registered step flags, qualified by the registered
  completion of that step, no later step is admitted, and the sequencer stops
  when the known step's writes and exports have landed. STATUS[10] KNOWN is
  set at the end of cycle *t* + 1, and DONE when the sequencer stops (at the
  end of cycle *t* + 2, or of *t* + 1 when the known step was already the last
  of its run).
* After a known break, STEP_COUNT counts the known step as the last one
  completed, STEP_FLAGS hold its flags, and the value stores, register files
  and forward registers hold the state after that step.

A result at Z counts as unknown, as it does for BREAK, so a program with a
floating net never has a known step and ends on its STEPS count or on STOP.
The changed flags play no part: a program that reuses a register entry within
a step sets a changed flag in every step even when its network is stable.

With PROG[28] and PROG[29] both at 1, every step is either a breaking step or
a known step. The run therefore ends after its first step, and the status bit
of the condition that the step met is set (BREAK or KNOWN, never both).

KNOWN is set by every known step of a run with KNOWN_BREAK at 1, including a
run's last step and the step in progress when STOP was written. It is sticky
and is cleared by writing 1 to STATUS[10]; a known step in the cycle of that
write wins. IRQ_EN[4] enables KNOWN onto irq. ID reads 0x0108_0214 (revision
2).

Where requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - known step and STOP in one cycle
     - the run ends after the known step; KNOWN and DONE are set
   * - known step that STEPS ends on
     - the run ends as it would; KNOWN is set with DONE, in the same cycle
   * - known step while a STOP is pending
     - the run ends after the step in progress, as STOP asks; KNOWN is set because that step was known
   * - the first step of a run is already known
     - the run ends after its first step
   * - STOP while a step waits for its predecessor's flags
     - the run ends at once, as for a run waiting in a gap; the waiting step is not admitted
   * - write of 1 to STATUS[10] in the cycle that a known step sets it
     - KNOWN is set: the event wins over the clear
   * - START acting in cycle *t* + 2 after the known step (the earliest)
     - KNOWN stays set for the finished run, and the new run starts
   * - core reset during a run with KNOWN_BREAK at 1, or after a known break
     - the run is abandoned, and STATUS, including KNOWN, PROG, including KNOWN_BREAK, and IRQ_EN return to reset; an AHB transfer in the first cycles after the reset gets an error response, as in Resets
   * - fabric reset while irq is raised by KNOWN
     - irq is 0 while the fabric side is in reset; KNOWN is kept in the core domain, and irq is raised again within four fabric cycles after the fabric side leaves reset

Spare cells and the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lays ``lea_cluster_p512`` out again, with release 1.4's RTL,
outline, pins and tile places, and with spare cells in its spine. Islands of
about 20 cells follow the mix of the spine's netlist: two- and three-input
gates, AND-OR and OR-AND gates with and without inversion, inverters, an
XOR2, a strong buffer, hold buffers, a tie-high and a tie-low cell, and two
scan flops. Every spine register lies within 40 um of a free spare flop of
its own clock, and the register block, sequencer and bridge each have at
least four islands within 30 um. Combinational spares have their inputs tied
and are kept from repair. Spare flops have D tied, hang on the ungated clock
tree of their clock and sit in the scan chains of their clock, so that an
ECO that takes one wires only its D and Q. The base keeps at least 10 ps of
hold at FF, at the level and flat, for the ECO to spend.

The known break uses only spare and tie cells already placed: no cell is
added, removed, moved or resized, and the base layers, fill, clock tree and
supply grid (M8, M9, the M7 straps and landings) are unchanged. The change is
mapped as the logic difference. The old logic stays, and the new terms join
existing signals at registered points: the step completion and unknown flags
into run control, the wait term of the read ahead, the new register bits,
irq, and the read data bits. Only the touched nets are routed, with every
other net held, and the database is then extracted. The ECO level keeps at
least 8 ps of hold at FF.
