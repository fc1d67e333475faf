test-slot-1: the reference layer with four test slots and with none
=====================================================================

The bench's ``workload`` run plays the reference layer twice. The first play
carries four test-slot ops, and in the second the bench clears the test-slot
flag of every op. Every result word of both plays is compared with the model,
and every word of the second play must leave in the same cycle, counted from
the play's origin, as in the first. The origin is the core cycle in which the
bench releases the play's descriptors and beats. While each play runs, the
bench reads ``STATUS`` and ``TEST_PASS`` over AHB to see which column each
test takes and how it ends. It samples ``safety_fault`` in every core cycle.

The RTL figures come from the bench check of
``signoff run signoff/ramona_mac.toml --only lock,design,bench,coverage,mutants -j 3``
on commit 80d6708 with uncommitted bench changes (the prints and checks
described here), the second run of function-1. The gate-level figures come
from the same bench run on full-6's final netlist (commit 6f5f71f). It was
built by hand from the flattened netlist, cell models and Verilator command
that full-6's gatesim check left, with the new bench in place of the old, and
run from a random start (seed 1) and from all ones as that check runs it.
This is not a sign-off run. The table was made by
``scripts/test_slot_record.py`` from these three ``workload`` logs, and it
can be made again from a release run's ``bench/run.test=workload.log`` and
``gatesim/*/run.test=workload.*.log``.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - final netlist, random start
     - final netlist, all ones
   * - result words compared in each play
     - 2,275
     - 2,275
     - 2,275
   * - first and last result cycle, with slots
     - 170, 19,928
     - 170, 19,928
     - 170, 19,928
   * - first and last result cycle, without slots
     - 170, 19,928
     - 170, 19,928
     - 170, 19,928
   * - words equal to the model in both plays
     - all
     - all
     - all
   * - words in the same cycle in both plays
     - 2,275 of 2,275
     - 2,275 of 2,275
     - 2,275 of 2,275
   * - MACs per cycle, with and without slots
     - 56.000 and 56.000 (19,767 steps in 19,767 cycles)
     - 56.000 and 56.000
     - 56.000 and 56.000
   * - physical columns tested, in order
     - 7, 0, 1, 2
     - 7, 0, 1, 2
     - 7, 0, 1, 2
   * - verdicts
     - pass, pass, pass, pass
     - pass, pass, pass, pass
     - pass, pass, pass, pass
   * - core cycles with ``safety_fault`` low
     - 40,320 of 40,320
     - 40,320 of 40,320
     - 40,320 of 40,320

The four tests were first seen running in cycles 1,662, 5,671, 9,658 and
13,656 of the first play. These are the first ``STATUS`` reads that showed
``TEST_RUNNING``, so they trail each start by the mirror's delay and the
time between reads. No test ran
in the second play. Each pass moved the spare on by one, and ``STATUS``
read spare column 3 with no fault after the layer.

The bench cannot see a column's signature, because the MISR only reaches the
sequencer's compare. A pass means that the column's signature was equal to
the expected 0xee8cd1f18eb5f413, which the model computed for the workload's
pattern set. That the online test finds a faulty column is shown by the fault
``drain_stuck_column7`` in the sign-off configuration. With bit 77 of column
7's drain register stuck at 1, the first test fails and ``safety_fault``
rises, while every result word stays correct.

Sign-off's own gate-level runs
------------------------------

The top's sign-off run of full-7 (a clone of 5b7daf5, whose bench has these
prints) ran the ``workload`` run in its gatesim check on the synthesized and
the final netlist of that run, from three random starts and from all ones,
and all eight passed. ``scripts/test_slot_record.py`` read the RTL log of
that run's bench check and the eight gate-level logs::

    cd build/signoff/ramona_mac
    python3 scripts/test_slot_record.py bench/run.test=workload.log \
        gatesim/final/run.test=workload.{seed1,seed2,seed3,ones}.log \
        gatesim/synth/run.test=workload.{seed1,seed2,seed3,ones}.log

Every figure of the table above came out the same in all nine logs: 2,275
words equal to the model in each play, results from cycle 170 to 19,928 of
each play, all 2,275 in the same cycle in both plays, 56.000 MACs per cycle
(19,767 steps in 19,767 cycles) with and without slots, columns 7, 0, 1 and
2 tested, four passes, and ``safety_fault`` low in 40,320 of 40,320 cycles.
full-7 is not a signed-off run (see its record), so a release run must give
these figures again.

The top's sign-off run of full-12 (a clean ``make signoff`` of 0e4c38e, in
which both levels gave SIGNOFF PASS) ran the same nine: the bench check on
RTL and the gatesim check on full-12's synthesized and final netlists, each
from three random starts and from all ones. The same command read its
logs, and every figure came out as above in all nine: 2,275 words equal to
the model in each play, results from cycle 170 to 19,928, all 2,275 in the
same cycle in both plays, 56.000 MACs per cycle (19,767 steps in 19,767
cycles) with and without slots, columns 7, 0, 1 and 2 tested and passed
against the expected signature 0xee8cd1f18eb5f413, and ``safety_fault``
low in 40,320 of 40,320 cycles. These are the figures that release 1.0
names.

The top's sign-off run of full-13 (a clean build of 0ec48b7, with the
mended top RTL, in which both levels gave SIGNOFF PASS and every own check
passed) ran the same nine, and the same command read their logs. Every
figure came out as above in all nine: 2,275 words equal to the model in
each play, results from cycle 170 to 19,928, all 2,275 in the same cycle in
both plays, 56.000 MACs per cycle (19,767 steps in 19,767 cycles) with and
without slots, columns 7, 0, 1 and 2 tested and passed against the expected
signature 0xee8cd1f18eb5f413, and ``safety_fault`` low in 40,320 of 40,320
cycles.
