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

Four mutants survive, within the bars:

* ``test_wrapper.sv:43``, ``test_sel`` stuck at 1 in the compact enable. The
  extra folds land in the MISR of a column that is not under test, and that
  MISR is cleared when its own test starts, so no output can show it.
* ``core_regs.sv:205``, bit 30 of the test pass counter stuck at 0. No short
  run reaches 2^30 tests.
* ``ahb_regs.sv:277``, the grace counter's value inverted when the
  acknowledge arrives. The counter is reloaded on every entry into the grace
  state, so the inverted value is never used. The ``core_reset`` run now also
  sweeps 24 writes against a core reset and checks that OKAY means the write
  took effect (21 OKAY and 3 ERROR answers), which this mutant does not
  change.
* ``operand_feeder.sv:122``, the reset of the read-capture valid. After a
  core reset the capture register may load one stale word, which no valid
  step uses.
