Ramona-MAC specification
========================

Ramona-MAC is an INT8 multiply-accumulate array with an online column
self-test, built for an ASIL-D vision accelerator that carries 64 of them. It
is an ASAP7 hard macro clocked at 1.066 GHz (``core_clk``, 0.938 ns), the
LPDDR5-8533 command clock to which the accelerator is locked. Control and
status registers sit on a 32-bit AHB-Lite slave clocked by ``fabric_clk``
(400 MHz), which is asynchronous to the core.

The array is made of eight identical tiles (``mac_tile``). Each tile is one
physical column of eight MAC lanes. Seven logical columns run on the eight
physical ones, which gives 7 × 8 = 56 signed 8-bit multiply-accumulates per
cycle. The eighth column is the spare. It is taken out of service in turn and
tested online with stored patterns while the other seven carry the work. A
test therefore costs no cycles, and the sustained rate stays at 56 MACs per
cycle with test slots included. When a column fails its test, the spare keeps
that column's work for good and ``safety_fault`` tells the safety manager of
the chip.

Ports, stream and descriptor formats, the register map and the outcome of
each pair of requests that can meet are given in *Ramona-MAC interface*.
The RTL is frozen (see RTL freeze below).

Units
-----

The block has two levels. The tile is hardened once and placed eight times,
and the top holds everything else together with the seven SRAM macros. SRAMs,
clock gates and synchronizers sit behind wrapper modules (``sram_256x64``,
``sram_256x128``, ``clock_gate``, ``cdc_sync``), which keeps each kit cell in
one place.

.. list-table::
   :header-rows: 1
   :widths: 22 8 52 18

   * - unit
     - level
     - function
     - cells (estimate)
   * - ``mac_lane`` (8 per tile)
     - tile
     - signed 8 × 8 multiply, then a one-cycle read, add and write of the
       context
     - 2,600 each
   * - ``acc_regfile`` (in each lane)
     - tile
     - ``CONTEXTS`` × 32-bit contexts in flip-flops, with accumulate, drain
       and compactor read ports and one clock gate per context
     - in the lane
   * - ``test_wrapper``
     - tile
     - test operand substitution, the 64-bit MISR and the signature byte
       output
     - 1,000
   * - stream loader
     - top
     - takes the 128-bit operand stream into a skid buffer and writes the
       banks or the pattern store
     - 1,000
   * - descriptor queue and op sequencer
     - top
     - dispatches descriptors in order, keeps the scoreboard and issues one
       step per cycle
     - 2,000
   * - preload table
     - top
     - ``CONTEXTS`` × 7 × 32-bit start values, read when a first step issues
     - 3,000
   * - operand feeder
     - top
     - four 256x64 banks, address selection, read capture and distribution
       registers
     - 2,500
   * - column remap
     - top
     - map register, map tags, live bits, weight and preload shift switch
     - 1,000
   * - test sequencer
     - top
     - pattern store reads, test vector broadcast, signature compare and fault
       record
     - 1,500
   * - drain network and output packer
     - top
     - drain chains, align register, result FIFO and result stream
     - 5,500
   * - AHB registers
     - top
     - AHB-Lite slave, core-side register copies and the crossings
     - 2,500

A tile is estimated at about 26,000 cells and the top logic at about 19,000,
which puts the block at about 227,000 cells. The first synthesis gives 22,353
cells for the tile and 28,383 for the top's own logic, about 207,000 in all.
The top is over its estimate mostly in the drain network (7,800 cells, the
chain registers and their load selection), the preload table and the output
buffer. The preload table estimate comes
from its 8 × 7 × 32 = 1,792 flip-flops and an 8:1 read selection of 224 bits.

The number of contexts per lane (``CONTEXTS``) moves the tile size more than
anything else. Each context adds 32 flip-flops and an input to three read
multiplexers in each of the eight lanes. The parameter may be set from 4 to 8
and is planned at 8. Its value is taken from the first synthesis as the one
whose tile comes nearest 26,000 cells. At 8, the largest allowed value, the
tile has 22,353 cells, so ``CONTEXTS`` stays at 8. Throughput does not depend
on it. A smaller value narrows the context numbers that ops, preloads and
pattern words may use (see *Ramona-MAC interface*, section Result stream).

Cells by unit
~~~~~~~~~~~~~

The table gives the top's standard cells by unit in run full-6 (commit
6f5f71f), after synthesis and in the final netlist. Synthesis keeps the top's
hierarchy, so a unit's synthesis figure is every leaf cell under its
instance, clock gates included. The final netlist is flat but keeps the
hierarchical names. A cell that the flow added is counted in a unit when its
name carries the unit's instance, which holds for the hold and slew buffers
that the resizer puts inside a unit and for the clock buffers of the unit's
gated clocks (``clkbuf_leaf_3_u_drain/gen_chain[0].chain_clk``, for
example). The other added cells have rows of their own. Macros, tiles,
fillers and taps are left out. The table is written by
``scripts/cell_table.py`` from the two netlists::

   python3 scripts/cell_table.py build/ramona_mac/synth.v build/ramona_mac/final.v \
       --source "run full-6 (commit 6f5f71f)"

.. Generated by scripts/cell_table.py from run full-6 (commit 6f5f71f). Do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 10 10 11 11

   * - unit
     - instance
     - estimate
     - synthesis
     - final
     - repair buffers
     - clock buffers
   * - stream loader
     - ``u_loader``
     - 1,000
     - 2,554
     - 2,731
     - 92
     - 85
   * - descriptor queue and op sequencer
     - ``u_desc_queue``
     - 2,000
     - 594
     - 616
     - 2
     - 20
   * -
     - ``u_sequencer``
     -
     - 2,202
     - 2,231
     - 29
     - 0
   * - preload table
     - ``u_preload``
     - 3,000
     - 4,827
     - 5,180
     - 73
     - 280
   * - operand feeder
     - ``u_feeder``
     - 2,500
     - 932
     - 1,148
     - 166
     - 50
   * - column remap
     - ``u_remap``
     - 1,000
     - 1,777
     - 1,935
     - 143
     - 18
   * - test sequencer
     - ``u_test``
     - 1,500
     - 1,062
     - 1,538
     - 454
     - 22
   * - drain network and output packer
     - ``u_drain``
     - 5,500
     - 7,836
     - 8,441
     - 465
     - 140
   * -
     - ``u_packer``
     -
     - 3,383
     - 3,491
     - 58
     - 50
   * - AHB registers
     - ``u_ahb_regs``
     - 2,500
     - 1,808
     - 1,809
     - 1
     - 0
   * -
     - ``u_core_regs``
     -
     - 1,615
     - 1,656
     - 20
     - 21
   * - port registers
     - top level
     -
     - 382
     - 383
     - 0
     - 2
   * - clock tree
     - ``core_clk`` and ``fabric_clk`` trunks, leaves and SRAM clock pins
     -
     -
     - 311
     -
     -
   * - clock balancing
     - ``core_clk_delay`` buffers
     -
     -
     - 795
     -
     -
   * - hold repair
     - ``hold`` buffers outside the units
     -
     -
     - 4,436
     -
     -
   * - slew and timing repair
     - ``wire``, ``load_slew``, ``rebuffer`` outside the units
     -
     -
     - 1,550
     -
     -
   * - port buffers
     - ``input``, ``output``
     -
     -
     - 561
     -
     -
   * - scan
     - ``scan_input`` buffers
     -
     -
     - 4
     -
     -
   * - total
     -
     - 19,000
     - 28,972
     - 38,816
     - 1,503
     - 688

After synthesis the top has 28,972 cells against the 19,000 of the
estimates. The drain network and output packer, the preload table, the
stream loader, the column remap, the descriptor queue and op sequencer and
the AHB registers are over, and the operand feeder and the test sequencer
are under. No logic was added or removed to meet an estimate.

The drain network is the largest unit at 7,836 cells. Its eight chain
registers of 256 bits and the 256-bit align register make up 2,304 of its
2,356 flip-flops. Each bit of chains 1 to 6 selects between its own tile's
word and the neighbouring chain register, each align bit between chains 3
and 4, and each bit of the FIFO write data among the align register and
chains 3 and 4. That is 2,304 two-way selections of one bit. The ASAP7
libraries have no multiplexer cell, so synthesis builds each selection from
gates, mostly a NAND2 and an OAI21, and such selections are nearly all of the
unit's 4,957 logic gates. The select lines each drive 256 bits and take most
of its 514 buffers. The output
packer adds 3,383 cells around its three 256-bit output slots and the
``out_data`` register (1,081 flip-flops). Together the two units have twice
their estimate of 5,500.

Wide registers and their selections also make up most of the other units
that are over. The preload table has its planned 1,792 flip-flops and 56
clock gates, but its 8:1 read selection of 224 bits takes about 3,000 cells
with their buffers, where the estimate left 1,200. The stream
loader holds four 128-bit beats and a queue of four loads (800 flip-flops)
and selects one beat of four for each write. The column remap steers weight
bytes and preload words into the distribution registers of eight columns,
and the op sequencer holds a queue of four 48-bit ops with the scoreboard's
numbers. The AHB registers count 3,423 cells with their core-side copies.
They hold the four 32-bit counters with their snapshot and mirrors, the
expected signature and the write data of the crossing, 716 flip-flops in
all.

The final netlist has 38,816 cells, 9,844 more than synthesis. Hold repair
added 5,113 buffers, of which 677 sit inside units and 403 of those in the
drain network, where each chain register loads from its neighbour on clocks
that arrive apart. Clock buffers account for 1,794 cells, 795 of them the
delay buffers that balance the top's sinks to the tiles' insertion delay.
Slew and timing repair added 2,248 buffers, port buffers 561 and scan 4, and
four synthesized cells were removed. The 128 write-data buffers of the
pattern store, which the floorplan fences into the north band, are counted in
the test sequencer.

Operation
---------

Descriptors
~~~~~~~~~~~

Work arrives as descriptors on the 64-bit descriptor port and as operand words
on the 128-bit stream. There are three kinds of descriptor:

* A load names bank pair 0, bank pair 1 or the pattern store, a start address
  and a word count. The stream beats that follow carry one activation word and
  one weight word for the same address, or one pattern word.
* A MAC op names a context, an activation bank and base, a weight bank and
  base, a length K of 1 to 256 steps, and flags for first step, preload,
  drain and test slot.
* A preload writes the 32-bit start value of one context and logical column
  into the preload table.

Step k of an op reads activation word base+k and weight word base+k. The
activation word is broadcast to all columns, byte i to lane i, and each
logical column gets a separate weight byte. Each lane adds its product into the
context of the op. A first step replaces the context with the product plus
zero, or plus the preload value when the preload flag is set. A context is
thus never cleared in a separate cycle.

Back-to-back ops
~~~~~~~~~~~~~~~~

The sequencer issues one step per cycle and starts the next op in the cycle
after the last step of the previous one, and a layer runs with no gap between
ops. Consecutive steps into one context need no stall because the A stage
reads, adds and writes the context in one cycle (see Pipeline). The next step
simply reads the flip-flops that were written at the end of the cycle before.

Loads fill the idle bank of each pair while the other bank is being read.
A layer runs without a gap when each load finishes before the op that reads
it. This holds when each buffered word is read at least twice on average,
because a load writes one word per cycle and the ops then take at least two
cycles per loaded word. The hardest case is K = 256 with a fresh bank pair for
each op. Each load of 256 words then has exactly the 256 cycles of the op
ahead of it, and the stream must run at full rate with no lost cycle at any
hand-over.

Scoreboard
~~~~~~~~~~

The scoreboard works in descriptor order. Loads and ops get a sequence number
when they are dispatched, and two rules apply:

* A load waits for the youngest op ahead of it that reads its bank pair, and
  writes its first word in the cycle after that op has issued its last step.
* An op waits for the youngest load ahead of it that writes a bank pair it
  reads (through its activation bank or its weight bank), and issues its first
  step at the earliest in the cycle after that load's last write.

Loads complete in order and so do ops. Two completion counters compared with
the recorded numbers are therefore all the scoreboard needs. Each hand-over
takes effect in the next cycle, and no bank is read and written in the same
cycle.

As an example, take the sequence L0, op0, L1, op1, L0, op0, where the digit
is the bank pair. L1 starts at once. The second L0 waits only for the first
op0 and starts writing in the cycle after its last step, while op1 runs from
pair 1. The last op0 waits for that load and then reads the new words. A rule
that held a load while any queued op read its bank would deadlock at the
second L0, and a plain "loaded" flag would let the last op read the old words.

The pattern store is a third resource in the same scoreboard. A pattern load
is dispatched only after every test-slot op ahead of it has issued its first
step, so a test that such a slot starts uses the old patterns and signature.
It then waits until a running test has read its last pattern word. A test
cannot start while a pattern load ahead of its op is waiting or running.

The stream loader has a skid buffer of four beats. Because ``in_ready`` and
``in_data`` are both registered next to their pins, up to two beats are
already on their way when the loader decides to stop the source. Four beats
cover those two and the hand-over cycle between two loads with one to spare,
and ``in_ready`` stays high at a hand-over.

Drains
~~~~~~

The drain flag, the context and its map tag travel down the pipeline with the
last step of the op. One cycle after that step has written the context, each
tile in use reads the context into its 256-bit drain register. The drain
network then moves the seven logical words to the result FIFO, one per cycle,
with a fixed latency (see Drain network and result FIFO).

A drain and the first step of the next op on the same context can follow each
other directly. If the draining step issues in cycle I, the drain reads the
context in cycle I+7. A first step issued in I+1 writes the context at the end
of I+7, and the drain still reads the drained value. Nothing has to wait.

Draining has two limits. The drain network takes at most one drain every 8
cycles, and the FIFO must have room for seven more words. Both are checked at
the draining last step, which is the point at which the capture cycle becomes
known. That step issues only when seven FIFO words can be reserved (words held
plus words reserved and not yet written, at most 249 of 256) and at least 8
cycles have passed since the previous draining step. Steps issue in order, and
holding that step holds everything behind it, so no result is lost.

This hold is the only stall that a well-formed layer meets. It does not occur
when all ops have K of 14 or more and ``out_ready`` is high, because drains
are then at least 14 cycles apart. That meets both the 8-cycle spacing and the
FIFO rate of one context every 14 cycles.

Pipeline
--------

Each row of the table names the register that is loaded at the end of the
cycle, counted from the cycle I in which the sequencer issues the step.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - cycle
     - stage
     - activation and control path
     - weight path
   * - I
     - E0
     - bank address and chip enable registered into the macro
     - same
   * - I+1
     - E1
     - read word captured in a register beside the macro
     - same
   * - I+2
     - E2
     - distribution register in the north band, one copy for each half
     - shift switch, then a distribution register above each column
   * - I+3
     - E3
     - tile input register
     - tile input register
   * - I+4
     - E4
     - lane operand register (multiplier input)
     - lane weight register
   * - I+5
     - M
     - product register
     -
   * - I+6
     - A
     - context written
     -
   * - I+7
     - drain
     - context read into the drain register of the lane
     -

The macro output goes unknown whenever its chip enable is low, and the E1
register captures only in the cycle after a read. The preload value is read
from the table at issue and travels with the step like a weight byte, through
the same shift switch, to the ``step_pre`` pins of each tile.

Operands reach the multiplier inputs of all 56 working lanes four cycles after
the bank read (E0 to E4), in the same cycle in all columns and under any map.
The limit is five cycles, and one stage is held in reserve. It is meant for
the north band, where the E2 registers drive buses up to half the outline
width long. The activation E2 register has one copy for each half of the
array, so each copy drives four tiles. A single copy that drove all eight
missed the slew limit by up to 32 ps after placement (top-place-3). If it is ever used, it must be added in all columns and in the
test vector path, and the tile interface timing moves with it.

The A stage is the critical loop of the design. It holds the 8:1 context read
selection, the first-step select, a 32-bit adder and the clock-gate enable of
the context, all in one cycle by architecture. The write enables and
clock-gate enables are decoded from registered control in the M stage and do
not depend on the adder.

Drain network and result FIFO
-----------------------------

Each tile has a 256-bit chain register below it in the south band. The west
chain runs from T0 to T3 toward the spine, and the east chain from T7 to T4.
A single selection of eight 256-bit words across the block would not close in
one cycle, whereas a chain hop spans one tile pitch of wire.

The west chain must deliver physical columns 0 to 3 in that order, although T3
is nearest the spine. Each chain register therefore passes on the words of the
tiles west of it before it loads the word of its own tile. Chain register p
loads tile p at the end of cycle I+8+2p and otherwise takes the word of
register p-1. The four east chain registers load together at the end of I+15
and then shift toward T4. Physical column p then reaches the spine in cycle
I+12+p.

======================================  =====  =====  =====  =====  =====  =====  =====  =====
physical column                           0      1      2      3      4      5      6      7
======================================  =====  =====  =====  =====  =====  =====  =====  =====
chain register loaded at the end of     I+8    I+10   I+12   I+14   I+15   I+15   I+15   I+15
at the spine in cycle                   I+12   I+13   I+14   I+15   I+16   I+17   I+18   I+19
======================================  =====  =====  =====  =====  =====  =====  =====  =====

Under the tag t of the draining context, logical column j is on physical j
when j < t and on j+1 otherwise. The words of physical columns below t pass
through one 256-bit align register. Logical word j is then written into the
FIFO in cycle I+13+j whatever the map, and the word of the spare is dropped.
For example, with t = 3, logical words 0 to 2 leave the spine in I+12 to I+14
and are written in I+13 to I+15. Physical 3 is skipped, and logical words 3 to
6 (physical 4 to 7) are written straight from the spine in I+16 to I+19.

The spine is busy with one drain for eight cycles (I+12 to I+19). The tile
drain registers are read for the last time at the end of I+15, which is the
capture edge of a drain issued 8 cycles later. Both give the same rule, at most
one drain every 8 cycles.

The result FIFO is built from the two 256x128 macros side by side (O0 for the
low half, O1 for the high half) as one FIFO of 256 words of 256 bits. The
macros are single-port, and each cycle serves either one write or one read.
Writes take priority because the drain network cannot wait. A context costs
seven writes and seven reads. Results therefore leave at up to
7 × 256 / 14 = 128 bits per cycle on average, or one context every 14 cycles.
Short bursts can drain every 8 cycles until the FIFO is full, and it holds 36
whole contexts (252 words).

A FIFO read is captured in the cycle after the read. A small output buffer of
flip-flops drives ``out_data`` and holds the word under back-pressure. Reads
are issued only when that buffer has room for everything in flight.

Column remap and online test
----------------------------

Map and tags
~~~~~~~~~~~~

The map register names the isolated physical column f, which is 7 after
power-on. Each context keeps a map tag, copied from the map register at its
first step. Every step and drain of that context uses the tag rather than the
current map. Under tag t, physical column p gets the weight byte and preload
value of logical p when p < t, of logical p-1 when p > t, and nothing when
p = t. Each step carries an in-use bit per physical column, derived from its
tag, and ``step_valid`` reaches only the columns in use. A column that is not
in use neither writes its contexts nor captures a drain.

A context is live from a step with the first flag until its draining step
issues. When a test passes, the map moves on to (f + 1) mod 8, but live
contexts keep running under their old tags until they are drained. The newly
isolated column may thus stay in use for a while.

A test overwrites the contexts of the column under test, so a context that is
not live holds nothing worth keeping there. To keep that safe, an op without
the first flag on a context that is not live is taken as a first step without
preload. After a drain, software therefore starts the context again, and a
sum carried past its drain is never half overwritten by a test.

Free rule
~~~~~~~~~

Column f is free when no live context has a tag that uses it and at least 16
cycles have passed since the last issued step that used it. The 16 cycles come
from the drain network. A step issued in cycle I leaves its last trace in the
column when the chain reads the drain register of the tile, at the end of I+15
at the latest. From I+16 on, a test cannot meet any work of that step. The
context that the test-slot op's first step restarts does not count as live,
because that step replaces it, and the context's earlier steps are covered by
the 16 cycles.

A test-slot op starts the test at its first step when all of the following
hold:

* test slots are enabled (``CONTROL.TEST_EN``),
* the expected signature is valid and no fault is recorded,
* no test is running and no pattern load ahead of the op is waiting or
  running,
* column f is free.

Otherwise the slot is counted as skipped. The test does not stall ops.

Test sequence
~~~~~~~~~~~~~

The column under test is latched when the test starts. The sequencer reads
pattern words 0 to 255 from the pattern store, one per cycle, and sends each
one as a test vector to all tiles, aligned like a functional step. Only the
latched tile has ``test_sel`` high, and only for the cycles in which its
vectors are at the tile pins. Its wrapper then uses the operands and flags of
the vector in place of the functional ones. Substituting whenever a column is
isolated in the map register would be wrong, because a newly isolated column
can still be in use under an old tag.

The MISR clears when the test starts and folds two kinds of read. A compact
read folds a context after the step of a vector, and a drain fold folds the
drain register of the column after a vector with the drain flag. Because the
drain register is folded too, a stuck bit in the drain read path or in the
drain register is caught by the test, and not only one in the context or the
compactor port. The fold equations are in *Ramona-MAC interface*, section
Column map and online test.

After the last drain fold the sequencer reads the 64-bit signature one byte at
a time over ``sig_sel`` and ``sig_byte``, and compares it with the core copy
of the expected signature. From start to verdict a test takes a little under
300 cycles. On a match the test is counted and the map moves on. On a
mismatch the fault record is set.

Pattern set and signature
~~~~~~~~~~~~~~~~~~~~~~~~~

The expected signature belongs to one pattern set, and the two must change
together. Dispatching a pattern load clears the valid bit of the signature.
The signature is written as ``SIG_LO`` and then ``SIG_HI``, and the ``SIG_HI``
write sends both halves to the core as one 64-bit update. The core takes the
update only when no pattern load is waiting or running. Without these rules a
test could compare new patterns with the old signature, or with a half-written
one, and retire a healthy column. Software loads the patterns, waits until
``STATUS.PATTERN_LOAD`` is low, writes the signature and checks
``STATUS.SIG_VALID``.

Fault record and resets
~~~~~~~~~~~~~~~~~~~~~~~

The fault record is a flag and a column number held in the core domain. The
core copy is authoritative, and ``safety_fault`` is the core flag taken
straight from a register. The fabric side only mirrors the record in
``STATUS``. While the flag is set, the map keeps the failed column isolated,
also through a core reset, and test slots are skipped.

The record is cleared only by an AHB write to ``FAULT_CLEAR`` or by a
power-on reset, in which ``core_rst_n`` and ``fabric_rst_n`` are low together.
A reset of either domain alone keeps it, and ``safety_fault`` stays asserted
through both. The same holds for ``CONTROL`` and for the expected signature
with its valid bit. A record that a core reset could clear would be lost
whenever the reset came before the fabric mirror had caught up, and the failed
column would then return to service. ``FAULT_CLEAR`` leaves the map where it
is, and the next test runs on the same column again.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - drives
   * - ``core_clk``
     - 0.938 ns
     - 30 ps
     - 8 ps
     - tiles, banks, FIFO, pattern store and the top units other than the AHB
       slave
   * - ``fabric_clk``
     - 2.5 ns
     - 75 ps
     - 8 ps
     - AHB slave, ``SIG_LO`` and ``SIG_HI`` holding registers, mirrors

There are two modes. The functional mode ``func`` runs at the periods above.
The scan shift mode ``shift`` runs both clocks at 10 ns with ``scan_en``
high.

Both resets are synchronous and active low, each on its own clock. Data
flip-flops have no reset, and control flip-flops all have one. What a reset of
each domain alone does, and the minimum reset lengths, are given in
*Ramona-MAC interface*, section Fault record and reset behaviour. The four
cycles of the other clock in those lengths let the two-flop synchronizer of
the other domain see the reset for at least one full cycle whatever the phase.

Only the following signals cross between the domains, each through the
``cdc_sync`` wrapper (two flip-flops):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - what crosses
     - direction
     - how
   * - core-side register writes (``CONTROL``, ``FAULT_CLEAR``, the 64-bit
       signature update, ``PERF_CLEAR``)
     - fabric to core, and the answer back
     - four-phase request, with the data held stable by the sender, answered
       by accept or reject
   * - status (``STATUS``, the ``CONTROL`` copy, the counters)
     - core to fabric
     - snapshot handshake that refreshes continuously
   * - core reset
     - core to fabric
     - synchronized, drives ``STATUS.CORE_RESET``
   * - fabric reset
     - fabric to core
     - synchronized, used to find power-on
   * - power-on flag
     - core to fabric
     - synchronized, clears the mirrors

The core decides each request in the one cycle that it takes it: out of
reset it performs the write and answers accept, and in reset it answers
reject without writing. The slave turns accept into OKAY and reject into
ERROR, and takes no decision of its own. The answer is held until the request
falls, also through a core reset alone, so a write that was taken just before
a reset still gets OKAY, and one that reached the core during the reset is
never performed later.

The core takes power-on from eight cycles in a row in which its own reset and
the synchronized fabric reset are both low. The synchronized fabric reset
trails the pin by up to one ``fabric_clk`` and three ``core_clk`` cycles, so a
core reset that begins just after a fabric reset alone overlaps it there for
six cycles at most, while the shortest real power-on shows as ten or more.
The power-on flag that the core sends back stays high for eight cycles after
the core reset ends, so the fabric side sees it whichever reset ends first.

In the constraints each crossing is bounded with ``set_max_delay
-ignore_clock_latency`` to one period of the receiving clock, well inside the
two receiving cycles that the request spends in its synchronizer, and its hold
check is removed. No crossing is cut with a clock group or a full false path.

Floorplan
---------

The outline is a rectangle about twice as wide as it is tall. Eight tiles
stand as columns, four on each side of a central spine, between two
full-width bands.

.. code-block:: text

                       north: in_*, desc_*, core_clk (middle), core_rst_n
   +--------+-----------------------------------------------------------------------+------+
   |        |  north band: activation, weight, preload, test vector, control        |      |
   |  AHB   +-----+-----+-----+-----+----+------+------+----+-----+-----+-----+-----+      |
   |  regs  |     |     |     |     | fe |  A0  |  W0  | fe |     |     |     |     |      |
   |        |  T0 |  T1 |  T2 |  T3 |    |  A1  |  W1  |    |  T4 |  T5 |  T6 |  T7 | scan |
   |  test  |     |     |     |     | dp |  O0  |  O1  | dp |     |     |     |     |      |
   |  seq   |     |     |     |     |    |      |      |    |     |     |     |     |      |
   |   P    |     |     |     |     |    |      |      |    |     |     |     |     |      |
   |        +-----+-----+-----+-----+----+------+------+----+-----+-----+-----+-----+      |
   |        |  south band: drain chains, align register, packer                     |      |
   +--------+-----------------------------------------------------------------------+------+
    west: ahb_*, fabric_clk, fabric_rst_n, safety_fault      south: out_*

The spine is two columns of macros. The west column holds A0, A1 and O0 in R0,
and the east column holds W0, W1 and O1 mirrored (MY). The pin edges of both
columns face outward, toward a logic strip of about 10 um on each side. The
strips hold the operand feeder near the banks (fe) and the packer near the
FIFO macros (dp). A 256x64 macro is 16.72 × 42 um and a 256x128 macro
16.72 × 84 um, which makes each macro column 42 + 42 + 84 = 168 um tall. With
two bands this sets the height of the block at about 200 um. The spine is
about 65 um wide with its strips and halos.

The pattern store stands upright in the west zone together with the test
sequencer and the AHB registers. The east edge carries only the scan ports.

Each tile is 168 um tall, the height of the spine, and its eight lanes are
stacked from north to south. Activation, weight, preload, test vector and
control pins are on its north edge, and the drain and signature pins on its
south edge. ``core_clk`` enters at the middle of the north edge, and scan is
on the east edge. The tile routes on M1 to M6. M7 is vertical in ASAP7, which
means the top cannot run east-west over a tile, and all east-west buses run
in the bands. Plain channels between tiles are at most 12 um wide (8 um
planned). The macros block M1 to M4 only, and the top can route over them on
M5 to M7 where the strips need it.

The sizes follow from the synthesized tile area:

* Tile width = cell area after the scan swap / (0.57 × 168 um). The area is
  counted after plain flip-flops are swapped for scan flip-flops (about 1.25
  times their area) and before placement repair adds buffers. Counting before
  the swap would size the tile for 57% and give about 61 to 62% once scan and
  hold buffers are in.
* Outline width = west zone + 8 tile widths + 8 channels + spine + scan strip,
  with three channels between the tiles of each half and one on each side of
  the spine.
* Outline height = 168 um + south band + north band. The bands started at
  16 um each, and the north band was widened from the first global route of
  the top (below).

The first synthesis at ``CONTEXTS`` = 8 gives these figures (flow run
``tile-place-1`` and ``top-place-1`` in the run table):

* The tile has 22,353 cells and 2,930.5 um² of cell area. The scan swap adds
  3,515 × 0.0729 = 256.2 um² and the taps 45.1 um², so 3,231.8 um² must sit
  at 57%. That needs 5,669.8 um² of core, 33.98 um wide at 166.86 um of rows.
  We round up to 630 sites (34.02 um) and add 0.54 um on each side, so the
  tile is 35.10 × 168 um. It places at 56.9% after the swap and 59.0% after
  placement repair.
* The outline is 431.12 × 224.1 um (1.92:1). From the south, a 21.6 um band,
  168 um of tiles and spine, and a 32.34 um band, with 1.08 um of margin all
  round. From the west, a 12 um logic strip, the pattern macro (16.72 um) with
  2 um halos, four tiles with 6 um channels, a 10 um strip, the two macro
  columns (2 × 16.72 um) 4 um apart, another 10 um strip, four more tiles, and
  4 um at the east edge.
* The die is therefore 431.12 × 224.1 = 96,614 um² (0.097 mm²), of which the
  eight tiles take 8 × 35.10 × 168 = 47,174 um², the seven macros 7,022 um²
  and the bands, strips, zones and channels the rest.

The north band carries the activation, weight, preload and test vector buses
of the western tiles and the pattern write data to the west zone, all through
the corner beside the spine. At 16.14 um it overflowed in the first global
route of the top (1,397 in the band and 6,823 over the western tiles, where
nets pushed out of the band found no capacity), so it was widened by 20 rows
to 21.54 um (run record top-cts-1). That route converged, but only after 60
extra iterations, and the last of them pushed the clock nets at the corner
onto detours that the clock stage's short routes had not seen, so that the
top's port registers lay 64 ps from the mean arrival (run top-route-4). The
band was then widened by another 40 rows to 32.34 um. The global route then
converged after 4 extra iterations, and the clock arrivals kept the balance
of the clock stage (run top-groute-3).

The south band carries the drain network, the packer's strip and the
result-stream registers, which sit under the spine next to their pins. At
16.2 um its corner west of the spine overflowed: 1,490 after three global
route iterations on the placed top, and the full route had not converged
after 35 extra iterations (run full-3). Widened by 20 rows to 21.6 um, the
same stage routed globally without overflow (run top-place-10).

Channels hold no cells. A cell there could reach the bands only across a
tile, over which the top has no east-west layer. Each tile has a 3 um halo on
its east and west sides for that reason.

Power
-----

The tile grid has M1 and M2 rails and M5 and M6 straps, and its power pins are
on the M6 straps. The top has the same lower grid in its logic areas, M8 and
M9 straps over the whole block that drop onto the tile pins and the top
straps, and a grid over each SRAM that joins its M4 pins. M8 and M9 carry
power only.

The chip feeds the block from bumps about 50 um apart with 16 um pads. In the
IR analysis each bump is given as a set of source points, one on each M9 strap
under its pad. A single point per bump would push the whole bump current
through one via stack and overstate the drop.

The limit is 3% static IR drop per rail. The drops of the two levels add,
because a tile cell sees the drop of the top grid at the tile pins plus the
drop of the tile grid below them. We split the limit as 2.5% for the top grid
and 0.5% inside the tile. Inside a tile, current enters at each M6 strap pin
where the top straps cross, and it travels at most half a strap pitch down to
the rails. The tile grid thus carries only the current of a narrow strip. The
top grid carries the current of the whole block sideways from bumps 50 um
apart, and it also feeds the densest load in the block.

That load is the spine. Its six macros are counted at full rate, 5 mW per
256x64 and 8 mW per 256x128, which is 4 × 5 + 2 × 8 = 36 mW. Spread over the
65 × 168 um of the spine this is about 3.3 W/mm², and over the 5,600 um² of
the macros themselves about 6.4 W/mm². The M8 and M9 straps are therefore 2 um
wide, the widest that M8 allows, at a pitch of 10.8 um on M8 and 8.1 um on M9
over the whole block. The plan had halved the pitch over the macros alone,
and the first sign-off run on the routed top read 5.2% of drop there
(top-signoff-1). The macros' current enters through their M4 pins and the M5
straps that cross them, so the top's M5 and M6 straps are at 2.7 um, half the
tile's pitch, and its M7 straps at 5.4 um. On full-3's placement this brought
the macros' drop from 3.4% to 1.8% (ir-grid-1). The pattern store adds 8 mW in the west zone, and
the macros are counted at 44 mW in all. These SRAM figures are assumptions,
and the IR results that use them are estimates.

Clock tree
----------

The clock spine of the chip arrives at the ``core_clk`` pin in the middle of
the north edge. The top tree runs a trunk along the north band to the eight
tile clock pins, the banks, the test sequencer and the core-side registers of
the AHB block, and down the spine to the FIFO macros and the south band. The
top sinks are balanced to the internal latency of the tiles as their timing
views give it, because top and tile registers exchange data each cycle.

========================================  ======
segment                                   budget
========================================  ======
``core_clk`` pin to the tile clock pins   200 ps
tile clock pin to its sinks               250 ps
margin                                    145 ps
limit, pin to any sink                    595 ps
========================================  ======

The margin covers the 5% late derate on the 450 ps path (about 23 ps) and
leaves the rest for the difference between these budgets and the first trees
that are built. All sinks, SRAM clock pins and tile sinks included, must lie
within 100 ps of each other. Port registers at each level are held within
30 ps of the mean arrival of the registers of that level, at SS and at FF,
because port budgets count from that mean.

``fabric_clk`` enters on the west edge and drives a small separate tree. Its
insertion delay is not capped, and its port budgets count from the mean
arrival at its port registers in the same way.

Test
----

All flip-flops are scan flip-flops, and each clock gate is the ICG cell of the
kit with its test enable on ``scan_en``. Gated clocks thus run during shift.
There are 20 chains (see *Ramona-MAC interface*, section Scan). Each tile
brings two chains to the top. No chain mixes core and fabric flip-flops,
because the two clock trees are not balanced against each other, and no chain
ends on the first stage of a synchronizer.

The stock scan insertion does not work on ASAP7, and scan is inserted by
project scripts instead. After floorplan the plain flip-flops are swapped for
their scan versions with the scan enable on ``scan_en``, and after global
placement the chains are stitched by location. In the RTL, ``scan_out`` is
tied low.

The tester drives the scan ports in the ``shift`` mode only, with 3 ns each
way. In the ``func`` mode they still need a budget so that no port is left
unconstrained, and ours is 250 ps outside the block for ``scan_in`` and
200 ps for ``scan_out``. Chains 0 and 1 enter on the east edge and cross the
whole north band, about 400 um, to tile 0, whose own budget on ``scan_in`` is
600 ps. The first budget of 300 ps left that crossing 300 ps, and flat timing
of run full-6 missed it by 6.4 ps, so the crossing now has 350 ps.

RTL freeze
----------

The RTL was frozen at commit 55330bc, after the first placements and the first
gate-level simulation of the tile. The outline above is fixed from the
widening of the north band on, which the first global route of the top asked
for.
A later RTL change needs a reason from a report, a review finding or a failing
test, and is listed here with it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change and its reason
   * - ``output_packer``
     - ``out_data`` loads through a plain enable instead of a clock gate, and
       the output slots' gates no longer wait for ``out_ready``. In run
       top-route-1 the gate enables took ``out_ready`` (470 ps input delay)
       against gates clocked about 230 ps before the port registers, with a
       79 ps gate setup, and missed by up to 112 ps after repair at global
       route. Latency and the order of words are unchanged.
   * - ``stream_loader``, ``core_regs``
     - ``STATUS.PATTERN_LOAD`` and the ``SIG_HI`` drop count a pattern load
       from the descriptor port register until its last word is written.
       They counted it from dispatch, so a pattern load held behind a
       test-slot op read as none. Software then wrote the new signature
       early, and the slot's test compared the old patterns with it and
       retired a healthy column (``pattern_order`` run).
   * - ``core_regs``, ``ahb_regs``
     - Power-on is taken from eight core cycles with both resets low, and a
       power-on flag from the core clears the fabric mirrors. A core reset
       that began up to three core cycles after a fabric reset alone was taken
       as power-on, cleared the fault record, ``CONTROL`` and the signature,
       and returned the failed column to service (``fault`` run).
   * - ``core_regs``, ``ahb_regs``
     - The core answers each core-side write with accept or reject, and the
       slave's response follows that answer alone. The slave refused writes
       at decode while its synchronized copy of the core reset was still set,
       which gave ERROR to about 60% of the writes in the first fabric cycle
       after a core reset (``core_reset`` run).

Verification
------------

The specification and a bit-exact Python reference model
(``model/ramona_model.py``) come first. The model covers the banks, the
pattern store, descriptors, contexts, drains, map tags and the MISR, and it
computes the expected signature of a pattern set. The self-checking testbench
(``tb/ramona_mac_tb.sv``) is written from the specification, not from the RTL,
and compares each result word with the model. It has twelve runs, selected
with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - a reference layer of about 20,000 cycles played with four test slots
       and with none, with the same result words in the same cycles in both
       plays, equal to the model. It prints ``FIGURE macs_per_cycle X`` and
       gives the activity for power.
   * - ``same_context``
     - back-to-back steps into one context, and back-to-back ops that reuse
       one context with a drain between them, without a gap. A burst of short
       ops that drain must give exactly the ``STEP_SPAN`` of the drain rule
       (draining steps 8 cycles apart), which the case generator computes.
   * - ``map_latency``
     - the spare moved through all eight positions, with the same words and
       the same latency under each map
   * - ``fresh_pairs``
     - K = 256 with a fresh bank pair for each op and the stream at full rate,
       at 56 MACs per cycle
   * - ``alternating``
     - loads and ops alternating on both bank pairs, with all results checked
       and no gap
   * - ``fault``
     - a wrong expected signature, then a core reset alone (also two cycles
       after the fault), a fabric reset alone, a reset of each domain alone
       in both orders with the second 0 to 5 ns after the first, and
       ``FAULT_CLEAR``
   * - ``core_reset``
     - a core reset alone in mid-traffic, transfers in the first cycle after
       it, AHB writes and reads during it, writes racing its start, writes
       whose address phase comes 0 to 2.8 ns after it ends, and pipelined
       pairs of core-side writes in and out of reset
   * - ``fabric_reset``
     - a fabric reset alone in mid-layer with test slots after it, and an AHB
       access in the first fabric cycle after it
   * - ``backpressure``
     - ``out_ready`` low long enough to fill the FIFO, gaps on both input
       ports, and K = 3 ops that drain back to back
   * - ``pattern_order``
     - pattern loads ahead of a test slot, behind a running test and held
       behind a test-slot op, and the valid bit of the signature across a
       pattern load
   * - ``column_guard``
     - an op under an old tag still in the pipeline, followed at once by a
       test-slot op
   * - ``preload``
     - preload descriptors for each context and logical column, in their
       order against ops

Throughput is the number of MACs on logical columns divided by the cycles from
the first step to the last, with loads and test slots inside that window. It
is read from the registers as 56 × ``STEP_COUNT`` / ``STEP_SPAN`` and must be
at least 56.

The ``signoff`` command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, the physical checks and IR drop.
Project scripts cover what it does not measure:

* insertion delay and skew over all sinks of both levels, since the command
  counts only the registers of one level,
* the SLVT share (at most 35% of cells) and the tile utilization,
* timing flat across the hierarchy,
* a scan shift simulation through each chain,
* a short four-state simulation (Icarus) in which no control output is
  unknown after reset,
* the floorplan check in CI, which holds the placed design and the flow
  settings to the utilization, keep-outs, pin sides, macro orientations,
  chains and routing layers given above.

Only a typical view exists for the SRAM macros. Their timing is derated by
10%, and any figure that rests on them is an estimate.
