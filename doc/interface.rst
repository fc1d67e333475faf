Ramona-MAC interface
====================

Ramona-MAC is seen from outside through two valid/ready input ports (operand
stream and descriptors), one valid/ready output port (results), an AHB-Lite
slave for control and status, a fault output to the chip's safety manager, and
scan. This page gives every port, format and register, and the outcome
wherever two requests can meet on one resource. It is the reference for the
testbench and the reference model (``model/ramona_model.py``).

Bits are numbered from 0. A "cycle" is a ``core_clk`` cycle unless a fabric
cycle is named. Integers in result words are 32-bit two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north (middle)
     - core clock, 1.066 GHz (0.938 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core
     - north
     - core reset, synchronous, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - core
     - north
     - operand stream handshake
   * - ``in_data``
     - in
     - 128
     - core
     - north
     - operand stream beat
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - core
     - north
     - descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - core
     - north
     - descriptor
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - core
     - south
     - result stream handshake
   * - ``out_data``
     - out
     - 256
     - core
     - south
     - result word
   * - ``safety_fault``
     - out
     - 1
     - core
     - west
     - online test failed; held until cleared over AHB
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - west
     - AHB reset, synchronous, active low
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - fabric
     - west
     - AHB-Lite select, direction, and the bus's ready
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - west
     - byte address
   * - ``ahb_htrans``, ``ahb_hsize``
     - in
     - 2, 3
     - fabric
     - west
     - transfer type and size
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - west
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - fabric
     - west
     - slave ready and error response
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - west
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - east
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - both
     - east
     - scan chains (see Scan)

A transfer on a valid/ready port happens in a cycle in which both signals are
high at the rising edge. ``in_ready``, ``desc_ready`` and ``out_valid`` come
straight from registers. Once ``out_valid`` is high, it stays high and
``out_data`` is held until the word is taken or a core reset discards it.

Operand stream
--------------

The operand stream carries the words of a load descriptor, one beat per word,
in address order. Beats may arrive before their load runs. The port takes
exactly four beats ahead of the load that writes them, the beat in the pin
register included, and then holds ``in_ready`` low until a load has written
one of them.

.. list-table::
   :header-rows: 1

   * - target of the load
     - ``in_data[63:0]``
     - ``in_data[127:64]``
   * - bank pair 0 or 1
     - activation word, written to activation bank A0 or A1
     - weight word, written to weight bank W0 or W1
   * - pattern store
     - pattern word bits 63:0
     - pattern word bits 127:64

An activation word holds eight signed bytes, byte ``i`` (bits ``8i+7:8i``)
for lane ``i``. A weight word holds seven signed bytes, byte ``j`` for logical
column ``j`` (0 to 6). Byte 7 of a weight word is not used.

Descriptors
-----------

Bits 63:62 give the kind. Bits not listed are ignored and should be zero. A
descriptor of kind 3, or a load with target 3, is accepted and has no effect.
Such a load takes no stream beats.

.. list-table:: Load (kind 0)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - start address
   * - 15:8
     - word count minus one (1 to 256 words)
   * - 17:16
     - target: 0 bank pair 0, 1 bank pair 1, 2 pattern store

Load addresses wrap modulo 256, and so do op addresses.

.. list-table:: MAC op (kind 1)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - context ``c``
   * - 3
     - activation bank ``a``
   * - 11:4
     - activation base
   * - 12
     - weight bank ``w``
   * - 20:13
     - weight base
   * - 28:21
     - ``K`` minus one (1 to 256 steps)
   * - 29
     - first: the first step replaces the context
   * - 30
     - preload: with first, the first step starts from the preload value, not zero
   * - 31
     - drain: the last step drains the context to the result stream
   * - 32
     - test slot: the online test may start in this op

Step ``k`` (0 to K-1) reads activation word ``A[a][(base+k) mod 256]`` and
weight word ``W[w][(base+k) mod 256]`` and, for every lane ``i`` and logical
column ``j``, does::

    acc[c][j][i] = (k == 0 and first ? (preload ? pre[c][j] : 0) : acc[c][j][i])
                   + sext(act_byte[i]) * sext(wgt_byte[j])        (mod 2**32)

.. list-table:: Preload (kind 2)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - context ``c``
   * - 6:4
     - logical column ``j`` (7 has no effect)
   * - 47:16
     - value ``pre[c][j]``

Preload values reset to zero with ``core_rst_n``. An op uses the preload
values written by the preload descriptors ahead of it, and none behind it.

Result stream
-------------

The drain of context ``c`` sends seven result words, logical columns 0 to 6 in
that order. Word ``j`` carries ``acc[c][j][i]`` in bits ``32i+31:32i`` for
lanes ``i`` = 0 to 7. Drains leave in the order of their ops.

A context is live from a step with the first flag until its draining step. An
op without the first flag continues a live context. On a context that is not
live (after its drain, or after a core reset) an op without the first flag is
taken as if its first flag were set and its preload flag clear, so its first
step starts from zero. The delivered ``CONTEXTS`` is 8, so every 3-bit context
number is valid. With a smaller ``CONTEXTS``, context numbers at or above it
are forbidden in ops, preloads and pattern words.

The cycles in which words leave depend only on the descriptors, the stream
timing and ``out_ready``: never on the column map, the online test or AHB
traffic. The latency from a draining step to its first result word is fixed
when ``out_ready`` is high and the result buffer is empty.

Ordering and hazards
--------------------

Descriptors are taken in order. Loads run one at a time in descriptor order,
and ops issue one step per cycle in descriptor order. The resources are bank
pair 0 (A0 and W0), bank pair 1 (A1 and W1) and the pattern store.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a load and an op ahead of it that reads the load's bank pair
     - the load writes its first word in the cycle after the op's last step
       issues
   * - an op and a load ahead of it that writes a bank pair the op reads
     - the op's first step issues at the earliest in the cycle after the
       load's last write; it reads the new words
   * - an op and a load behind it on the same bank pair
     - the op reads the old words; the load waits as above
   * - a load and an op on different bank pairs
     - independent; the load fills the idle pair while the op runs
   * - a pattern load and a test slot behind it
     - the test slot is skipped while the pattern load is waiting or running
   * - a pattern load and a test-slot op ahead of it
     - the pattern load is dispatched after that op's first step, and a test
       that the slot starts uses the old patterns and signature
   * - a pattern load behind a running test
     - the pattern load waits until the test has read its last pattern word
   * - a drain and a first step on one context in consecutive cycles
     - the drain returns the value before the first step; no stall
   * - consecutive steps into one context
     - each step adds to the previous step's result; no stall
   * - a preload descriptor and an op on the same context
     - descriptor order decides (see Preload); an accumulate in progress is not
       changed by a preload
   * - a draining step and a full result buffer
     - the draining step (and the steps behind it) wait until seven result
       words can be reserved and the drain network is free at its capture;
       no result is lost
   * - a pattern-load dispatch and a ``SIG_HI`` update reaching the core in
       one cycle
     - the dispatch wins, and the update is dropped

Every step uses the map tag of its context: the tag is taken from the map
register at a first step and kept until the next first step.

Throughput: with every op's K at 14 or more, ``out_ready`` high, every load
finishing before the op that reads it, and descriptors and beats offered when
needed, steps issue in every cycle (56 MACs per cycle), test slots included.

Column map and online test
--------------------------

Eight physical columns carry seven logical columns. The map register holds the
isolated (spare) physical column ``f``. Under a tag ``t``, logical column
``j`` runs on physical ``j`` if ``j < t`` and on ``j+1`` otherwise. After
reset ``f`` is 7, or the failed column if the fault record is set.

Physical column ``f`` is free when no live context's tag uses it and no step
or drain that used it is still in the pipeline. The context that the test-slot
op's first step restarts does not count as live. A test-slot op starts the
online test at its first step if test slots are enabled (``CONTROL.TEST_EN``),
the expected signature is valid, no fault is recorded, no test is running, no
pattern load ahead of it is waiting or running, and ``f`` is free. Otherwise
the slot is counted as skipped. The test never stalls an op.

The test reads pattern words 0 to 255, one per cycle, and applies each one as
a test vector to column ``f`` alone. Pattern word fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - activation word (as in the operand stream)
   * - 71:64
     - weight byte for the column under test
   * - 74:72
     - context
   * - 75
     - step: accumulate this vector
   * - 76
     - first: with step, replace the context (starting from zero)
   * - 77
     - compact: after this vector's step, fold the context into the MISR
   * - 78
     - drain: after this vector's step, drain the context into the column's
       drain register, and fold the drain register into the MISR one cycle
       later
   * - 127:79
     - not used

Each of the column's eight lanes does the step with its own activation byte.
The 64-bit MISR of the column is cleared when the test starts. In each cycle
with a fold it becomes::

    misr = ((misr << 1) & MASK64) ^ (0x1B if misr >> 63 else 0) ^ c_word ^ d_word

where ``c_word`` is ``fold(compact read)`` if a compact is folded in that cycle
(else 0), and ``d_word`` is ``rotl64(fold(drain register), 32)`` if a drain
register is folded in that cycle (else 0). A compact or drain read gives 256
bits, lane ``i`` in bits ``32i+31:32i``, and ``fold(x)`` is the XOR of its four
64-bit quarters. The compact fold of vector ``v`` and the drain fold of vector
``v-1`` land in the same cycle. The sequence ends with the drain fold of the
last vector. A pattern set must start every context that it uses with a first
step, so that the signature does not depend on earlier work.

After the last vector the sequencer reads the column's signature and compares
it with the expected signature. On a match the test passes, ``TEST_PASS`` counts
it, and the map register moves to ``(f + 1) mod 8``. On a mismatch the fault
record is set to column ``f``, ``safety_fault`` rises, the map keeps ``f``
isolated, and no further test starts until the record is cleared.

Fault record and reset behaviour
--------------------------------

The core domain holds the fault record (flag and column), the expected
signature with its valid bit, and ``CONTROL``. These are cleared only while
both ``core_rst_n`` and ``fabric_rst_n`` are low (power-on), or by the AHB
writes below. Both resets must then be held low together for at least 16
``core_clk`` and 4 ``fabric_clk`` cycles. Two resets alone are never taken as
a power-on, however closely one follows the other. The fabric side mirrors them in
``STATUS`` and ``CONTROL``. ``safety_fault`` equals the core fault flag.

A reset of one domain alone lasts at least 16 cycles of its own clock and 4 of
the other. Each reset pin is registered once next to the pin, and the logic is
reset from that register, while the ready outputs (``in_ready``,
``desc_ready``, ``ahb_hreadyout``) and ``out_valid`` follow the pin itself.
They fall after the first rising edge at which the reset pin is sampled low,
and the ready outputs rise after the first edge at which it is sampled high
again, so a transfer at the next edge is taken. An input transfer taken at the
first low edge is discarded by the reset. A result word taken at that edge is
a valid result.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - ``in_ready``, ``desc_ready`` and ``out_valid`` go low after the first
       edge at which ``core_rst_n`` is sampled low. Queued descriptors, buffered beats, the
       running op and test, buffered results, map tags and preload values are
       discarded. The map returns to 7, or to the failed column. The fault
       record, expected signature and ``CONTROL`` are kept, so
       ``safety_fault`` does not fall. Bank and pattern contents are kept. A
       load that the reset cuts stops, and the words that it has written stay.
       Software repeats a cut load, and after a cut pattern load it writes the
       signature only once the repeated load has finished. The AHB side
       reports ``STATUS.CORE_RESET`` and keeps its registers.
   * - first cycle after a core reset
     - ``in_ready`` and ``desc_ready`` are high after the first edge at which
       ``core_rst_n`` is sampled high, and a transfer at the next edge is
       taken
   * - fabric reset alone
     - the AHB slave holds ``ahb_hreadyout`` low while ``fabric_rst_n`` is
       low, so it takes no transfer; ``SIG_LO`` and ``SIG_HI`` return to zero.
       The core domain, a running layer and ``safety_fault`` are not disturbed.
       A core-side write that the fabric reset cuts gets no response, and it
       may or may not take effect.
   * - first fabric cycle after a fabric reset
     - ``ahb_hreadyout`` is high after the first edge at which
       ``fabric_rst_n`` is sampled high, and an address phase at the next edge
       is taken
   * - AHB write to a core-side register whose request reaches the core while
       the core is in reset
     - ERROR response, and the write has no effect, during the reset or after
       it
   * - AHB write to a core-side register whose request reaches the core out of
       reset
     - OKAY, and the write takes effect, even if a core reset follows before the
       response
   * - AHB read during a core reset
     - OKAY, with ``STATUS.CORE_RESET`` set and the values mirrored before the
       reset, counters included

AHB-Lite registers
------------------

The slave accepts 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. Any other size or alignment gets an ERROR response. Unmapped
addresses read as zero and ignore writes, with an OKAY response. Writes to
read-only registers are ignored. Every transfer has one wait state, so that
the slave's outputs come straight from registers. An ERROR response follows
that wait state and takes the two cycles that AHB-Lite requires. Core-side
writes insert more wait states until the core has answered. They hold
``ahb_hreadyout`` low for at most 12 fabric cycles after the first wait state,
counting the first cycle of an ERROR response. The core decides the outcome
in the cycle it takes the request, and its answer is kept through a core reset
alone, so every core-side write gets exactly one response. Mirrored values and
``STATUS.CORE_RESET`` follow the core within 16 fabric cycles.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x524D_4143
   * - 0x004
     - ``CONTROL``
     - RW, core-side
     - bit 0 ``TEST_EN``: test slots may start the online test. Reads return
       the core's copy.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``CORE_RESET``, bit 1 ``FAULT``, bits 4:2 ``FAULT_COLUMN`` (0
       while ``FAULT`` is 0), bits 7:5 ``SPARE_COLUMN`` (map register), bit 8
       ``SIG_VALID``, bit 9 ``TEST_RUNNING``, bit 10 ``PATTERN_LOAD`` (a
       pattern load is waiting or running, from the cycle in which its
       descriptor is taken until its last word is written)
   * - 0x00C
     - ``FAULT_CLEAR``
     - WO, core-side
     - writing bit 0 as 1 clears the fault record; the map is unchanged
   * - 0x010
     - ``SIG_LO``
     - RW
     - expected signature bits 31:0 (held on the fabric side)
   * - 0x014
     - ``SIG_HI``
     - RW, core-side
     - expected signature bits 63:32; a write sends ``{SIG_HI, SIG_LO}`` to the
       core as one 64-bit update
   * - 0x018
     - ``TEST_PASS``
     - RO
     - tests passed since the core's reset (wraps)
   * - 0x01C
     - ``TEST_SKIP``
     - RO
     - test slots skipped since the core's reset (wraps)
   * - 0x020
     - ``STEP_COUNT``
     - RO
     - steps issued since ``PERF_CLEAR`` or the core's reset
   * - 0x024
     - ``STEP_SPAN``
     - RO
     - cycles from the first step to the last step counted in ``STEP_COUNT``,
       both included
   * - 0x028
     - ``PERF_CLEAR``
     - WO, core-side
     - writing bit 0 as 1 clears ``STEP_COUNT`` and ``STEP_SPAN``

Bits not listed, and the write-only registers, read as zero.

The expected signature becomes valid in the core when the ``SIG_HI`` write
reaches it, unless a pattern load is waiting or running, in which case the
update is dropped (the write still gets OKAY). Dispatching a pattern load
clears ``SIG_VALID``, so a new
signature must be written after every pattern load has finished
(``STATUS.PATTERN_LOAD`` low).

The sustained rate of a layer is ``56 * STEP_COUNT / STEP_SPAN`` MACs per
cycle.

Scan
----

Every flip-flop is a scan flip-flop. ``scan_en`` high selects shift in every
chain. Chains 0 to 15 run through the tiles (two per tile, tile ``p`` carries
chains ``2p`` and ``2p+1``), chains 16 to 18 through the top's core-domain
flip-flops and chain 19 through its fabric-domain flip-flops. The chains are
stitched during layout, so in the RTL ``scan_out`` is tied low.

Tile interface (``mac_tile``)
-----------------------------

Each tile is one physical column of eight lanes. All inputs and outputs are
registered inside the tile. A step issued by the top in cycle ``I`` is at the
tile's input pins in cycle ``I+3`` and captured at its end; the lane operand
registers load at the end of ``I+4``, the product at the end of ``I+5``, the
context at the end of ``I+6``. A drain reads the context in ``I+7`` and the
tile's drain register holds it from ``I+8`` until the next drain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - north
     - clock (middle of the edge) and synchronous reset
   * - ``step_valid``
     - in
     - 1
     - north
     - a step is issued and this column is in use under its tag
   * - ``step_ctx``
     - in
     - 3
     - north
     - context
   * - ``step_first``
     - in
     - 1
     - north
     - replace the context with ``step_pre`` plus the product
   * - ``step_drain``
     - in
     - 1
     - north
     - drain the context after this step
   * - ``step_act``
     - in
     - 64
     - north
     - activation word, byte ``i`` to lane ``i``
   * - ``step_wgt``
     - in
     - 8
     - north
     - weight byte of this column
   * - ``step_pre``
     - in
     - 32
     - north
     - preload value (zero unless preload)
   * - ``test_sel``
     - in
     - 1
     - north
     - this column is under test; take the ``tv_*`` fields in place of the
       ``step_*`` fields (preload zero)
   * - ``tv_valid``, ``tv_first``, ``tv_compact``, ``tv_drain``
     - in
     - 1 each
     - north
     - test vector flags (pattern bits 75 to 78)
   * - ``tv_ctx``
     - in
     - 3
     - north
     - test vector context
   * - ``tv_act``, ``tv_wgt``
     - in
     - 64, 8
     - north
     - test vector operands
   * - ``sig_sel``
     - in
     - 3
     - north
     - signature byte select
   * - ``sig_byte``
     - out
     - 8
     - south
     - MISR bits ``8s+7:8s`` for the ``sig_sel`` value ``s`` two cycles
       earlier
   * - ``drain_data``
     - out
     - 256
     - south
     - drain register, lane ``i`` in bits ``32i+31:32i``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - east
     - scan (``scan_out`` tied low in the RTL)

The MISR clears in the cycle after the tile input register first holds
``test_sel`` high, and a compact or drain fold follows the timing of a drain:
the compact read in ``I+7``, the drain fold in ``I+8``.
