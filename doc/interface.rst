Matale-LEA interface
====================

``lea_tile`` and ``lea_cluster`` are reached through the ports and
registers below, and the function behind them is given in the Matale-LEA
specification. Cycle numbers count from the cycle in which a bundle is
presented at the tile's south port (cycle 0).

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - core_clk
     - in
     - 1
     - south, centre
     - core clock, and the shift clock in shift mode
   * - core_rst_n
     - in
     - 1
     - south
     - synchronous reset, active low, from the cluster's synchronizer, which changes it only just after a rising edge of core_clk. The outputs take their reset values at the first rising edge at which it is 0, the third after the cluster's core_rst_n pin falls
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable and clock gate test enable
   * - scan_in, scan_out
     - in, out
     - 4 each
     - south
     - four scan chains
   * - bundle_valid
     - in
     - 1
     - south
     - bundle_data holds a bundle in this cycle
   * - bundle_data
     - in
     - 128
     - south
     - the bundle (Matale-LEA specification, Bundle)
   * - bnd_word
     - in
     - 64
     - west, southern half
     - boundary word, one cycle after its bundle
   * - exp_valid
     - out
     - 1
     - east, southern half
     - the bundle of six cycles earlier had exp_en set
   * - exp_fwd
     - out
     - 1
     - east, southern half
     - exp_valid and the bundle's exp_fwd
   * - exp_write
     - out
     - 1
     - east, southern half
     - the bundle's vs_op was write
   * - exp_addr
     - out
     - 8
     - east, southern half
     - the bundle's vs_addr, held through bubbles
   * - exp_word
     - out
     - 64
     - east, southern half
     - merged result of lane exp_lane, held through bubbles
   * - flag_unknown, flag_changed
     - out
     - 4 each
     - east, southern half
     - lane flags, bit *k* for lane *k*

All outputs are registers. They change only at core_clk's rising edge. A
bundle presented in cycle 0 gives its outputs in cycle 6, and its boundary
word is sampled at the end of cycle 1.

Tile reset
~~~~~~~~~~

While core_rst_n is 0 at a rising edge, every pipeline stage is emptied and
every register entry's written bit is cleared. The strobes exp_valid, exp_fwd
and exp_write and all flags are 0 from the first edge in reset until the
first bundle presented after reset reaches cycle 6. A bundle presented in the
cycle in which core_rst_n is 0 is discarded. The first bundle may be presented
in the first cycle after core_rst_n returns to 1. exp_word and exp_addr keep
their values through reset. The minimum length is one edge.

Outcomes in the tile where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two to four valid lanes with one dst
     - one merged word is written, every lane of the group reports it and its flags
   * - a write in cycle 4 and a read of that entry in cycle 2 of a bundle two cycles later
     - the read gives the old content
   * - a read of an unwritten or out-of-range entry
     - the all-X word
   * - a lane dst at or above RF_DEPTH
     - merged with equal dst fields, nothing written, flag_changed 0

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - core_clk, fabric_clk
     - in
     - 1 each
     -
     - north, centre
   * - fabric_rst_n
     - in
     - 1
     - asynchronous
     - north
   * - ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hready
     - in
     - 1, 2, 1, 3, 1
     - fabric
     - north
   * - ahb_haddr, ahb_hwdata
     - in
     - 16, 32
     - fabric
     - north
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp, irq
     - out
     - 32, 1, 1, 1
     - fabric
     - north
   * - xin_valid, xin_data, xin_ready
     - in, in, out
     - 1, 64, 1
     - core
     - west, spine height
   * - xout_valid, xout_data, xout_ready
     - out, out, in
     - 1, 64, 1
     - core
     - east, spine height
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - south
   * - scan_en, test_mode
     - in
     - 1 each
     - static
     - south
   * - scan_in, scan_out
     - in, out
     - 17 each
     - shift
     - south

Scan chain *4c+i* (*c* = 0 to 3, *i* = 0 to 3) runs from scan_in[4c+i] through
chain *i* of tile (0, *c*), chain *i* of tile (1, *c*) and the spine segment of
column *c* to scan_out[4c+i]. Chain 16 is the fabric chain. scan_en and
test_mode are 0 in functional operation.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer is taken in a cycle with ahb_hsel, ahb_hready and ahb_htrans[1]
all 1. IDLE and BUSY transfers get a zero-wait OKAY response. Every accepted
transfer is completed with wait states while the bridge carries it to the core
domain and back, then with an OKAY or an error response. An error response is
two cycles with ahb_hresp at 1, ahb_hreadyout at 0 in the first and 1 in the
second. A transfer that gets an error has no effect, except that a write cut
by a core reset may have landed.

A transfer gets an error response when any of these holds:

* ahb_hsize is not 2 (word), or ahb_haddr[1:0] is not 0,
* the address is not mapped,
* the address is in an SRAM window while the sequencer is not stopped or MBIST
  is busy,
* it is a write to CTRL, PROG or STEPS that the register table refuses,
* the core domain is in reset.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x0027
     - control and status registers
   * - 0x4000 to 0x5FFF
     - value stores, with haddr[12:11] the column, haddr[10:3] the entry and haddr[2] the plane (0 value, 1 unknown)
   * - 0x8000 to 0xFFFF
     - programs, with haddr[14:12] the tile index 4r+c, haddr[11:4] the entry and haddr[3:2] the word (word 0 is bundle bits 31:0)
   * - anything else
     - not mapped

A write to a program word changes only that word. The core side reads the
entry, merges the word and writes it back.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - W
     - 0
     - [0] START, [1] STOP, [2] MBIST_START, all read as 0
   * - 0x04
     - PROG
     - RW
     - 0x0000_0002
     - [8:0] PROG_LEN, [19:16] IN_COUNT, [27:24] OUT_COUNT, [28] BREAK (release 1.2)
   * - 0x08
     - STEPS
     - RW
     - 0
     - [15:0] steps in a run, with 0 running until STOP
   * - 0x0C
     - STATUS
     - R, W1C
     - 0
     - [0] RUNNING, [1] MBIST_BUSY, [2] DONE, [3] MBIST_DONE, [4] MBIST_FAIL, [5] UNDERFLOW, [6] OVERFLOW, [7] COUNT_ERROR, [8] COLLISION, [9] BREAK (release 1.2)
   * - 0x10
     - STEP_COUNT
     - R
     - 0
     - [15:0] steps completed since the last START, wrapping at 65,536
   * - 0x14
     - STEP_FLAGS
     - R
     - 0
     - [7:0] unknown, [15:8] changed, bit *t* for tile index *t*, over the last completed step
   * - 0x18
     - IRQ_EN
     - RW
     - 0
     - [0] DONE, [1] MBIST_DONE, [2] errors (STATUS bits 5 to 8), [3] BREAK (release 1.2)
   * - 0x1C
     - MBIST_RESULT
     - R
     - 0
     - [15:0] bit *k* set when SRAM *k* failed the last MBIST
   * - 0x20
     - FIFO_LEVEL
     - R
     - 0
     - [4:0] input FIFO words, [12:8] output FIFO words behind the xout register
   * - 0x24
     - ID
     - R
     - 0x0008_0114 (release 1.0 and 1.1: 0x0008_0014)
     - [7:0] RF_DEPTH, [15:8] revision (release 1.2: 1; release 1.0 and 1.1: 0), [23:16] tiles (8)

Unlisted bits read as 0 and writes to them are ignored. A write to a
read-only register gets an OKAY response and has no effect.

RUNNING is 1 from a START until the sequencer is stopped. DONE is set when a
run ends, by STEPS, STOP or a break, at the end of the first cycle in which
RUNNING reads 0, so one read can see both at 0. MBIST_BUSY is 1
from MBIST_START until MBIST ends. DONE, MBIST_DONE, UNDERFLOW, OVERFLOW,
COUNT_ERROR, COLLISION and BREAK are sticky and cleared by writing 1. An
event in the cycle of the clearing write wins. MBIST_FAIL is the OR of
MBIST_RESULT.

Release 1.2 adds BREAK (PROG[28], STATUS[9], IRQ_EN[3]) and the revision
field of ID. With PROG[28] at 1 a run ends after the first step that
completes with any STEP_FLAGS[7:0] bit set, and every step waits for its
predecessor's flags, so steps run PROG_LEN + 8 cycles apart. The function,
the cycle timing and the outcomes where requests meet are given in the
Matale-LEA specification (Steps, Break on unknown). With PROG[28] at 0,
release 1.2 behaves as release 1.0 in every cycle. Only the register reads
differ: ID, and PROG[28] and IRQ_EN[3] after a write of 1 to them.

The lower-power build (release 1.3) has release 1.2's registers, reset
values and ID, and behaves as release 1.2 in every cycle at every port. Its
changes are inside the tile and are given in the Matale-LEA specification
(Lower-power build).

SRAM numbering in MBIST_RESULT: 0 to 7 are the program SRAMs of tiles 0 to 7,
8 to 11 the value plane SRAMs of columns 0 to 3, and 12 to 15 their unknown
plane SRAMs.

.. list-table:: Commands and refused writes
   :header-rows: 1

   * - write
     - state
     - outcome
   * - START
     - stopped, MBIST idle
     - STEP_COUNT cleared, a run starts
   * - START
     - running or MBIST busy
     - error response
   * - STOP
     - running
     - The run ends after the step in progress. A run waiting in a gap ends at once.
   * - STOP
     - running in break mode, in the cycle of a break (release 1.2)
     - the run ends after the breaking step; BREAK and DONE are set
   * - STOP
     - stopped
     - no effect, OKAY
   * - MBIST_START
     - stopped, MBIST idle
     - MBIST starts, MBIST_RESULT cleared
   * - MBIST_START
     - running or MBIST busy
     - error response
   * - START with MBIST_START
     - any
     - error response
   * - START or MBIST_START with STOP
     - stopped, MBIST idle
     - as START or MBIST_START alone; the STOP has no effect
   * - PROG or STEPS
     - running
     - error response
   * - PROG
     - PROG_LEN odd, below 2 or above 256, or a count above 8
     - error response

irq is 1 while any IRQ_EN bit is 1 together with its STATUS bits. It is a
fabric-clock register, and follows STATUS within four fabric cycles.

Exchange streams
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - xin_valid and xin_ready both 1
     - xin_data is taken
   * - xin_ready
     - a register, 0 in reset and while the input FIFO could not hold every word that may still arrive before it updates. xin_ready is loaded at each edge with 1 when the FIFO, after that edge's write and pops, has room for two words, or for one while xin_ready is 0.
   * - xout_valid and xout_ready both 1
     - the word is taken, and the next FIFO word, if any, is in xout_data in the next cycle
   * - xout_valid 1, xout_ready 0
     - xout_valid and xout_data hold
   * - both column 0 tiles select the west neighbour in one cycle
     - row 0 takes the head, row 1 the next word, two pops
   * - both column 3 tiles forward in one cycle
     - row 0's word is pushed ahead of row 1's
   * - output FIFO depth
     - The output FIFO holds 16 words behind the xout register, which holds one more. FIFO_LEVEL[12:8] and the OUT_COUNT reservation count the 16.

Outcomes where requests meet in the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - value store read and write in one cycle
     - the write is done, the read gives the all-X word, COLLISION is set
   * - non-owner tile's vs_op
     - ignored
   * - bnd_src value store in a cycle with no read of that store
     - the all-X word
   * - pop of an empty input FIFO
     - the all-X word, UNDERFLOW
   * - push into a full output FIFO
     - the word is dropped, OVERFLOW
   * - AHB access to an SRAM window while running or in MBIST
     - error response, no effect
   * - AHB access to a control register while running
     - carried out, except that writes to PROG and STEPS are refused
   * - two AHB transfers
     - taken in order, one at a time

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect at the ports
   * - core_rst_n at 0
     - xin_ready and xout_valid are 0 from the third core_clk edge after the fall, and irq from the fourth fabric_clk edge. An AHB transfer still waiting at the third fabric_clk edge after the fall, and every transfer whose address phase ends at that edge or later, gets an error response until the core domain has left reset. A write among them may have landed. An AHB transfer whose address phase ends at or before the second fabric_clk edge after core_rst_n rises gets an error response. A run in progress is abandoned. SRAMs keep their contents.
   * - fabric_rst_n at 0
     - from the third fabric_clk edge after the fall, ahb_hreadyout is 1, ahb_hresp and irq are 0, and transfers are ignored. A transfer in flight is dropped, and the core side of the bridge finishes any access it has begun and returns to idle. The sequencer and the streams run on.
   * - both
     - as each alone

Each reset must be held for the minimum length given in the Matale-LEA
specification (Resets), which also counts the edges: each comes one edge
later where the pin changes inside the first synchronizer stage's setup and
hold window. Until the third edge after the fall the ports behave as before
it. The core domain leaves reset two
core_clk edges after core_rst_n rises, so an xin word offered in the first
cycle after the rise is not taken (xin_ready is still 0). An AHB transfer
whose address phase ends at or before the second fabric_clk edge after
core_rst_n rises gets an error response.

The fabric side leaves reset at the second fabric_clk edge after fabric_rst_n
rises. Until then ahb_hreadyout is 1 and ahb_hresp 0, as AHB-Lite asks of a
slave in reset, and a transfer offered is ignored, so a write has no effect
and a read returns 0. A master on the same reset must therefore hold IDLE for two
cycles after the rise. A transfer offered in the first cycle after the slave
has left reset is taken normally.

Deep-program derivative
-----------------------

``lea_cluster_p512`` has the ports, the transfers and the resets of
``lea_cluster_lp``. Its registers differ in PROG, ID and the new PAGE, and
its program window shows one of two pages. Everything else is given above.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x04
     - PROG
     - RW
     - 0x0000_0002
     - [9:0] PROG_LEN, even, 2 to 512; [19:16] IN_COUNT, [27:24] OUT_COUNT, [28] BREAK as before
   * - 0x24
     - ID
     - R
     - 0x0108_0114
     - [7:0] RF_DEPTH, [15:8] revision (1), [23:16] tiles (8), [27:24] program pages of 256 bundles above the first (1; 0 in releases 1.0 to 1.3)
   * - 0x28
     - PAGE
     - RW
     - 0
     - [0] page of every tile's program that the window shows: 0 for bundles 0 to 255, 1 for bundles 256 to 511

PAGE can be read and written at any time, also while the sequencer runs or
MBIST is busy. It affects only the program window, never the steps. Control
registers occupy 0x0000 to 0x002B, and an address from 0x002C to 0x3FFF is
not mapped.

.. list-table:: Program window
   :header-rows: 1

   * - address bits
     - meaning
   * - haddr[15]
     - 1
   * - haddr[14:12]
     - tile index 4r+c
   * - haddr[11:4]
     - bundle 256 x PAGE + haddr[11:4]
   * - haddr[3:2]
     - word of the bundle (word 0 is bundle bits 31:0)

.. list-table:: Refused writes that differ from release 1.3
   :header-rows: 1

   * - write
     - state
     - outcome
   * - PROG
     - PROG_LEN odd, below 2 or above 512, or a count above 8
     - error response, PROG unchanged
   * - PROG
     - PROG_LEN even from 258 to 512, counts at most 8, stopped
     - carried out (refused in release 1.3)

PROG[9] is part of PROG_LEN here, so a write that release 1.3 took with bit 9
set and ignored sets a longer program or is refused.

A write to a program word changes only that word. The core side reads the
row that holds the bundle, merges the word and writes the row back. The
outcome of a reset in the middle of it is given in the Matale-LEA
specification (Deep-program derivative, Where requests meet).

Known break
-----------

``lea_cluster_p512_eco`` (release 1.5) has the ports, transfers, resets and
address map of ``lea_cluster_p512``. Its registers differ in the fields
below, and every other field is release 1.4's.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x04
     - PROG
     - RW
     - 0x0000_0002
     - [9:0] PROG_LEN, [19:16] IN_COUNT, [27:24] OUT_COUNT, [28] BREAK, as in release 1.4; [29] KNOWN_BREAK
   * - 0x0C
     - STATUS
     - R, W1C
     - 0
     - [9:0] as in release 1.4; [10] KNOWN, sticky, cleared by writing 1
   * - 0x18
     - IRQ_EN
     - RW
     - 0
     - [3:0] as in release 1.4; [4] KNOWN
   * - 0x24
     - ID
     - R
     - 0x0108_0214
     - [7:0] RF_DEPTH, [15:8] revision (2), [23:16] tiles (8), [27:24] program pages above the first (1)

With PROG[29] at 1 a run ends after the first step that completes with every
STEP_FLAGS[7:0] bit at 0, and every step waits for its predecessor's flags,
so steps run PROG_LEN + 8 cycles apart. KNOWN is set by that step, and an
event in the cycle of a clearing write wins. With PROG[28] and PROG[29] both
at 1 a run ends after its first step. The function, cycle timing and outcomes
where requests meet are given in the Matale-LEA specification (Known break).
With PROG[29] at 0 the level behaves as release 1.4 in every cycle, apart
from reads of ID and of IRQ_EN[4] (a write of 0xFFFF_FFFF to IRQ_EN reads back
0x1F, where release 1.4 gives 0xF).

.. list-table:: Writes that differ from release 1.4
   :header-rows: 1

   * - write
     - state
     - outcome
   * - PROG with bit 29 set, otherwise accepted
     - stopped
     - carried out, KNOWN_BREAK set (ignored in release 1.4)
   * - PROG with bit 29 set, refused
     - running, or PROG_LEN or a count out of range
     - error response, PROG including KNOWN_BREAK unchanged
   * - STATUS with bit 10 set
     - any
     - KNOWN cleared unless a known step sets it in the same cycle
