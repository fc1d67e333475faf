function-1: bench, coverage and mutants on the RTL
==================================================

``signoff run signoff/ramona_mac.toml --only lock,design,bench,coverage,mutants``
on commit 648f503 passed every check in 409 s with ``-j 8``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_macs_per_cycle=56

The first bench run had failed three runs (``same_context``,
``backpressure``, ``column_guard``). The model still let an op without the
first flag continue a drained context, which the interface had changed to a
restart after a case where a test could overwrite such a context. The model
and the ``column_guard`` check were brought to the interface, and all twelve
runs passed.

That run left four mutants, within the bars, and the record called two of
them equivalent in practice. The second run below answers each of them.

Second run
----------

The same checks with ``-j 3`` (``--out`` to a scratch folder), on commit
80d6708 with uncommitted bench changes, passed in 12 min 20 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 738 s
    figures: bench_macs_per_cycle=56

Coverage was 99.1% of lines (960 of 969) and 98.7% of branches (381 of 386).
The mutants check caught 29 of 30 over all modules and 18 of 20 in control
logic, where one more mutant was proved equivalent and replaced. The draw
was the same as in a run of design, bench, coverage and mutants just before
on a copy of 90b39e8 with the bench unchanged, which caught 28 of 30 and 18
of 20 and left the four survivors below. All twelve runs together simulated for
8.8 s, against 5.4 s before.

The bench changes are these:

* ``column_guard`` plays its last segment (a test slot with an op that
  restarts a context beside the test) six more times, so that the spare
  passes every physical column with that run's pattern set. It first checks
  that the set's last word has the compact flag.
* ``workload`` reads ``STATUS`` and ``TEST_PASS`` while each play runs, fails
  unless it sees exactly four tests in the first play and none in the second,
  and prints the figures of test-slot-1.

Survivors
---------

* ``test_wrapper.sv:43``, ``test_sel`` stuck at 1 in the compact enable of
  tile 5. It is now caught by ``column_guard``. The first record held that
  the extra folds only reach the MISR of a column that is not under test,
  but that is wrong. After the last vector the broadcast registers keep its
  flags, so with this mutant the tested tile folds a compact read into its
  MISR in every cycle until the sequencer reads the signature, and the test
  fails whenever the last pattern word compacts. Of the bench's pattern sets
  only ``column_guard``'s does, and that run had tested columns 7 and 0
  alone.
* ``core_regs.sv:217``, bit 30 of the ``TEST_PASS`` snapshot stuck at 0. The
  snapshot is loaded only from the pass counter, and the mirror copies it
  only after such a load. The counter clears at every core reset and counts
  one per passing test, and a test reaches its verdict 281 cycles after its
  start, so that passes are at least 282 cycles apart. Bit 30 therefore
  needs 2^30 passes and more than 3 × 10^11 cycles, while the bench's
  watchdog stops every run at 150,000 cycles, by which the count is at most
  532. No port writes the counter (``TEST_PASS`` is read-only, and the RTL
  has no scan chain). The bit is 0 in the design and in the mutant in every
  cycle that a run can reach, so no test within the bench's bounds can show
  it.
* ``ahb_regs.sv:277``, the grace counter's value inverted in the cycle in
  which the acknowledge arrives. The counter is read only in the grace
  state, by its zero test and its decrement. That state is entered only from
  the wait state, by the branch that loads the counter with 2. In the cycle
  that sees the acknowledge, the slave goes to idle, so the inverted value is
  always overwritten before it is read. The mutant is equivalent, and no
  sequence at the ports can show it. The check's proof, which starts from
  zeros, left it undecided.
* ``operand_feeder.sv:133``, the reset of the read-capture valid. When a
  core reset meets a bank read in flight, the valid stays high for the
  first cycle of the reset, and the capture registers load once more with
  the word of the abandoned read. The activation capture valid keeps its
  reset, so that word does not reach the distribution register, and from the
  second cycle of the reset the valid is low again. Out of reset, the
  activation distribution register loads only in the cycle after a capture,
  and the weight distribution registers load only for a valid step two
  stages on, whose own read was captured in the cycle before. Every step
  therefore uses a word captured for it, and the extra capture is overwritten
  before any use. The mutant is equivalent, and no sequence at the ports can
  show it.

Faults
------

The sign-off configurations now list faults that the bench must catch, each
a patch in ``tests/cases/faults``. ``signoff run signoff/ramona_mac.toml
--only faults -j 2`` on 80d6708 with the same uncommitted changes passed 3 of
3 in 341 s, and the same check on ``signoff/mac_tile.toml`` passed 1 of 1:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - first failure
   * - ``drain_stuck_column7``: bit 77 of column 7's drain register stuck at 1
     - ``workload`` (and the tile's ``workload``)
     - ``safety_fault is high``, after the first test on column 7
   * - ``context_tag_ignores_map``: a first step sets its context's tag to 7
     - ``map_latency``
     - result 14 differs in lane 0
   * - ``write_ack_lost_in_core_reset``: a core reset alone clears the write
       acknowledge
     - ``core_reset``
     - a write 5 core cycles ahead of a core reset got ERROR but took effect

With the stuck drain bit, every result word stays correct, because column 7
is the spare when it is tested and stays isolated once its test has failed.
The five runs that start no test pass, and the others fail only on
``safety_fault``, so it is the online test that finds the fault. The lost acknowledge leaves the synchronisers as they are, and
their structure is what the crossings check judges, so that check is not
expected to find it. It was not run with this fault.
