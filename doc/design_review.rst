Ramona-MAC design review
========================

Before any RTL was written, the architecture in *Ramona-MAC specification* was
reviewed against the requirements alone, in separate passes for three kinds
of failure (ordinary operation, limits and mode changes, budgets) and one
pass over the design as a whole. Each finding was shown by a concrete failing
case, and the architecture was fixed as listed. A second review of the
corrected architecture followed.
Its findings are S1 to S6, and the first review's are R1 to R12.

The table keeps the result. Each row gives the failing case, its severity, the
fix that the architecture now carries, and the testbench run (by its
``+test`` name) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Descriptors L0, op0, L1, op1, L0, op0, where the digit is the bank
       pair. Holding a load while any queued op reads its bank deadlocks at
       the second L0, and a plain "loaded" flag lets the last op0 read the
       words of the first load.
     - high
     - The scoreboard works in descriptor order. A load waits only for ops
       ahead of it that read its pair, and an op only for loads ahead of it
       that write a pair it reads. Each hand-over takes effect in the next
       cycle.
     - alternating
   * - R2
     - K = 256 with a fresh bank pair for each op. If the loader cannot take
       beats while a load waits (registered ``in_ready`` and no buffer), each
       swap loses about 2 cycles and the rate falls to about 55.6 MACs per
       cycle.
     - high
     - The loader has a skid buffer of four beats. A bank is freed when its
       last read issues and taken over when the last write of its load
       issues.
     - fresh_pairs
   * - R3
     - Ops into context 0, 0, 0 with K = 16. Holding each first step until
       the previous drain of the context is done costs about 7 cycles per op,
       or about 39 MACs per cycle.
     - medium
     - The drain request, context and tag travel with the last step, and the
       drain reads the context one cycle after that step writes it. A first
       step in the next cycle writes after the drain has read, and needs no
       hold.
     - same_context
   * - R4
     - A test passes while an op under an older tag still runs. If the
       wrapper substituted operands whenever its column is isolated in the
       map register, the newly isolated column, still in use for the old tag,
       would write pattern products into a live context.
     - high
     - Operands are substituted only while a test runs, and only in the
       column latched at its start. Otherwise the in-use bits that each step
       takes from its tag decide.
     - workload
   * - R5
     - Column 3 fails its test. A core reset then clears the map and
       ``safety_fault`` and puts column 3 back in service. Or a later passing
       re-test of column 3 moves the map past it.
     - high
     - A fault record (flag and column) is kept. While it is set, the map
       keeps the column isolated and test slots are skipped. Only an AHB
       clear or a power-on reset removes it (see S2).
     - fault
   * - R6
     - A fabric reset alone returns the expected signature to zero. The next
       test compares a good signature with zero and retires a healthy column.
       Comparing against the fabric registers directly would be an
       unsynchronized 64-bit crossing.
     - high
     - The core keeps a copy of the expected signature with a valid bit,
       written through the handshake, and skips slots while it is not valid.
     - fabric_reset, crossings check
   * - R7
     - A pattern load ahead of a test slot, or one that arrives during a
       test, collides with the reads of the test sequencer on the single-port
       pattern store.
     - medium
     - The pattern store is a resource in the scoreboard. A test slot is
       skipped while a pattern load is waiting or running, and a pattern load
       waits for a running test.
     - pattern_order
   * - R8
     - An AHB write to a core-side register during a core reset is accepted
       with nothing behind it, stalls the bus for the whole reset, or is
       replayed after it.
     - medium
     - The core answers each write request, and rejects it without writing
       while it is in reset. The slave ends a rejected write with an ERROR
       response. No request is left pending.
     - core_reset
   * - R9
     - The six SRAMs in the spine draw 36 mW in a strip about 65 um wide,
       several times the density of the array. With one source point per
       bump, a top share of 2% would read about 5%.
     - high
     - The IR limit is split as 2.5% for the top and 0.5% for the tile. Each
       bump is given as points along the M9 straps under its pad, and the M8
       and M9 pitch is halved over the spine.
     - signoff ir
   * - R10
     - The macro columns of the spine are 42 + 42 + 84 = 168 um tall. Rows of
       feeder and packer logic drawn between them do not fit in a 200 um
       outline.
     - high
     - The spine is two full-height macro columns between the bands, with
       feeder and packer strips beside their outward pin edges. Tiles are
       168 um tall.
     - floorplan check in CI, top placement run
   * - R11
     - Port registers at 395 ps against a register mean of 450 ps meet a
       100 ps skew budget but fail the sign-off clocks check, which allows
       30 ps from the mean.
     - medium
     - Port registers are held within 30 ps of the mean register arrival of
       their level, at SS and at FF.
     - signoff clocks check, insertion and skew script
   * - R12
     - Sizing the tile at 57% before scan gives about 61 to 62% once the
       flip-flops become scan flip-flops and hold buffers are added.
     - medium
     - The starting utilization is counted after the scan swap and before
       placement repair.
     - floorplan check in CI
   * - S1
     - ``out_ready`` stays low while each op (K = 256) drains, and the FIFO
       fills. A hold checked only at the first step of an op lets the 38th
       drain overwrite three words still in the drain registers. Separately,
       a K = 3 draining op right after a drain is captured three cycles after
       it, while the seven words before it take seven cycles to leave.
     - high
     - The draining last step issues only when seven FIFO words can be
       reserved and the drain network is free at its capture, at least 8
       cycles after the previous drain.
     - backpressure
   * - S2
     - A mismatch sets the core fault record in cycle 0, and a core reset
       alone in cycle 2 clears it before the fabric copy has been updated.
       ``safety_fault`` falls and the failed column returns to service.
     - high
     - A core reset alone does not clear the core fault record. Only a
       power-on reset or an AHB clear does. Power-on is taken from eight core
       cycles with both synchronized resets low, so two resets alone, one
       just after the other, are not a power-on.
     - fault
   * - S3
     - After the map moves, a context still tagged with the old map has its
       last steps on their way to the newly isolated column when a test-slot
       op starts the test there. Those steps get test operands.
     - high
     - A column is free only when no live context has a tag that uses it and
       16 cycles have passed since the last step that used it.
     - column_guard
   * - S4
     - The pattern set is changed. A test between the pattern load and the
       two 32-bit signature writes compares new patterns with the old or a
       half-written signature. A core reset during a pattern load restores an
       old signature as valid. Either retires a healthy column.
     - high
     - Dispatching a pattern load clears the valid bit of the signature. A new
       signature is sent as one 64-bit update when ``SIG_HI`` is written, and
       is taken only when no pattern load is waiting or running. A pattern
       load waits from the cycle in which its descriptor is taken, and it is
       dispatched only after the first step of every test-slot op ahead of
       it, whose test uses the old patterns and signature.
     - pattern_order
   * - S5
     - The MISR folds only the compactor port. A stuck bit in the drain
       multiplexer or the drain register is never seen by the online test.
     - high
     - Test vectors carry a drain flag. The tested column drains into its
       drain register, and the MISR folds that register too.
     - workload (signature with drains), fault, and the model check
       ``model/check_online_test.py``: every one of the 1,024 single stuck
       bits on the compact and drain reads changes the signature
   * - S6
     - A preload value is named but has no source, width or path, and a
       64-bit op descriptor has no room for it.
     - medium
     - A preload descriptor writes a 32-bit value for one context and logical
       column. The table sits at the top, and its values follow the remap to
       the ``step_pre`` pins of the tiles.
     - preload

Status of the covering runs
---------------------------

The testbench runs named above are among the twelve of the testbench, and
all pass in the sign-off bench check and in CI. The crossings and clocks
checks pass in the sign-off runs of both levels, and the floorplan check
passes in CI. In run full-13, a clean build of both levels, ``signoff ir``
(R9) reads 0.31% on the tile and 1.78% (``VDD``) and 1.86% (``VSS``) on the
top, against 0.5% and 2.5%. The insertion and skew script (R11) reads
502.6 ps and 72.4 ps of skew at SS over all sinks of both levels, against
595 ps and 100 ps, and the top's port registers (R11) lie within 11.5 ps
(SS) and 15.8 ps (FF) of the mean, against 30 ps.
