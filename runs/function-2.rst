function-2: the drain spacing at the ports
==========================================

A one-line fault in ``rtl/op_sequencer.sv`` passed every bench run: the
drain spacing counter counting down instead of up
(``drain_gap <= drain_gap - 4'd1``). After a draining step the counter then
runs 1, 0, 15, 14 and on to 8, so the next draining step waits 10 cycles
instead of 8. No result word changes, and the ``workload`` run cannot see it
because both of its plays slow down alike. Only the cycle in which a drain
issues moves, and with it ``STEP_SPAN``.

The third segment of ``same_context`` already plays a burst of short ops
that drain, which only the drain spacing holds (loads are done, the FIFO is
empty and ``out_ready`` is high). The bench read ``STEP_COUNT`` after it but
not ``STEP_SPAN``. The case generator now computes the span that the drain
rule of the specification gives for such a burst, one step per cycle with
each draining step at least 8 cycles after the one before, and writes it to
the case's meta data. The bench reads ``STEP_SPAN`` after the segment and
compares. The burst has nine draining steps and 26 steps in all:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``STEP_SPAN``
     - ``same_context``
   * - as released
     - 74 (0x4A), as computed
     - pass
   * - counter counting down
     - 90 (0x5A), eight gaps of 2 cycles more
     - fail

Both were run with Verilator, seed 1, from the bench's own build command on
a copy of ``rtl/`` with the line changed. With the RTL as released, all
twelve runs pass at seed 1, and ``same_context`` passes at seeds 2 and 3 as
well.

The fault is kept as ``drain_spacing_counts_down`` in
``tests/cases/faults`` and in the top's sign-off configuration, so that
every sign-off run shows the bench catching it.
``signoff run signoff/ramona_mac.toml --only lock,design,bench,faults -j 8``
passed::

    PASS  bench        16 of 16 items passed, 52 s
    PASS  faults       4 of 4 items passed, 62 s

    caught by bench:run/test=same_context: BENCH FAIL short ops into one
    context, draining steps 8 cycles apart, STEP_SPAN: register 024 reads
    0000005a, expected 0000004a under mask ffffffff

No other run of the faulty copy failed. The RTL is unchanged, so no layout
was rebuilt, and full-13 and release 1.1 stand as they are.
