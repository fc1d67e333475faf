full-13: the mended top RTL, built clean, with every own check passing
======================================================================

Both levels were built from an empty build folder in one fresh clone, by
three makes in turn, from 21:22 to 00:41 UTC (all exit status 0):

- ``make -j2 NUM_CORES=10 RUN=full-13 signoff-tile`` at cbed896, which took
  the tile to GDS, wrote its routed views and ran its sign-off with
  ``--record`` (done at 22:10).
- The clone was then pulled to 5447eea (the mended top RTL), and the top
  was synthesized beside the tile's sign-off (``make NUM_CORES=4
  ramona_mac-synth``). It was pulled again to 0ec48b7, which changed only
  documents, and ``make NUM_CORES=11 RUN=full-13
  build/ramona_mac/final.gds`` took the top to GDS (00:06).
- ``make -j3 NUM_CORES=11 SIGNOFF_CORES=11 RUN=full-13 signoff`` built the
  hand-off and ran the top's sign-off and the own checks. It rebuilt
  nothing, since no stage's inputs had changed.

No input of the tile differs between cbed896 and 0ec48b7, and make's stamps
are content hashes, so the build is the clean build of 0ec48b7. The hand-off
manifest says ``PASS manifest: 21 files, run full-13, commit 0ec48b740dc2
(modified tree)``; the one modified file was runs/signoff.csv, which the
tile's sign-off had just written.

Against full-12 the run carries four changes: the top's SDCs pick the port
budgets' reference register among the top's registers in flat sessions
(66985d0), the south band's tree buffers each serve the gates within 40 um
(67f924d), the ECO's clock balance gives back the tree stage's delay buffers
from the leaves up before adding any (cbed896), and the mended top RTL
(5447eea): a pattern load counts as waiting from its descriptor, power-on
needs eight core cycles with both resets low, and the core answers each
core-side write with accept or reject.

Tile
----

::

    SS: setup WNS 26.8 ps, TNS 0.0 ps; hold WNS 14.6 ps, TNS 0.0 ps
    TT: setup WNS 139.0 ps, TNS 0.0 ps; hold WNS 8.8 ps, TNS 0.0 ps
    FF: setup WNS 187.3 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
    SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record

The tile's figures equal full-11's (setup 26.8 ps, 144,091 um of wire), and
full-12 read 25.7 ps and 144,122 um from the same inputs on another machine.
Lock reads not applicable because the clone has no locked files beside it.

Top: tree and route
-------------------

The top's synthesis gave 29,245 cells (full-12: 28,972). The new RTL adds
the power-on overlap and hold registers, the answer flop and its
synchronizer and the taken-pattern count.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the top only, SS
     - full-12
     - full-13
   * - tree stage, placement estimate
     - 463.1 to 521.4 ps
     - 385.5 to 466.1 ps
   * - route stage, global route
     - 498.9 to 570.8 ps
     - 407.9 to 488.0 ps
   * - ECO balance on the route's extraction (leaf means)
     - 543.6 to 568.0 ps, target 553.0 ps, 1,692 delay buffers
     - 437.7 to 461.9 ps, target 446.9 ps, 125 taken out, then 624 added and
       40 removed in four passes
   * - final stage
     - 531.3 to 573.8 ps, skew 42.5 ps
     - 416.8 to 466.9 ps, skew 50.0 ps

The ECO found the slowest leaf on the route's extraction to be a preload
gate's (478.3 ps), with 816 removable delay buffers in the tree. Without
its delay buffers the slowest leaf was drain chain 1's (458.2 ps), so the
target became 443.2 ps, and the give-back took 125 delay buffers out at 119
nodes. The slowest leaf was then drain chain 1's at 461.9 ps, and the four
passes only raised the early leaves. The route stage's detailed route was
clean after five passes (13,714, 2,025, 1,241, 51 and 3 violations, then 0).

Top: the ECO in rounds
----------------------

::

    ECO route stage's extraction: setup WNS -58.7 ps at SS, hold WNS -5.3 / -12.6 / -21.5 ps at SS / TT / FF
    ECO round 1, repaired before its reroute: setup WNS 16.3 ps at SS, hold WNS 15.0 / 11.0 / 8.0 ps at SS / TT / FF
    ECO round 1: 904 cells new, moved or resized, 1471 nets to reroute
    ECO round 1, its reroute extracted: setup WNS 13.9 ps at SS, hold WNS 0.3 / -4.1 / -5.8 ps at SS / TT / FF
    ECO round 2, repaired before its reroute: setup WNS 13.9 ps at SS, hold WNS 13.7 / 12.7 / 8.0 ps at SS / TT / FF
    ECO round 2: 77 cells new, moved or resized, 154 nets to reroute
    ECO round 2, its reroute extracted: setup WNS 13.5 ps at SS, hold WNS 14.0 / 12.3 / 6.1 ps at SS / TT / FF

Round 1 repaired 2,190 cells in full-12 and 904 here. Its reroute again
cost hold (5.8 ps at FF against the 8.0 ps repaired), and round 2 mended it.
The final stage gave design area 60,950 um² at 64%.

Top: sign-off and own checks
----------------------------

::

    PASS  slack        36 of 36 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 517 s
    PASS  ir           2 of 2 items passed, 760 s
    PASS  drc          3 of 3 items passed, 1388 s
    figures: bench_macs_per_cycle=56 synth_cells=29245 die_area_um2=96614 core_area_um2=95195 cell_area_um2=6542.2 wire_length_um=5.512e+05 power_mw=140.02 period_ns=0.938 setup_slack_ns=0.013508 hold_slack_ns=0.006082 timed_endpoints=39634 exceptions=10 excepted_endpoints=1256 max_delays_ns=0.938
    SIGNOFF PASS ramona_mac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Coverage read 99.4% of lines and 99.0% of branches. The six lines and four
branches not reached are all in the slave's wait for the answer of the
previous core-side write to fall (``StateAckLow``), which no run reaches,
because the bench's master never starts a core-side write soon enough after
the last one. Mutants: 29 of 30 and 19 of 20 control caught. The survivors
are ``status_test_pass[30]`` stuck at 0, which needs 2^30 passing tests, and
the reset of the feeder's ``read_out_valid`` stuck off. Without that reset
the flop takes ``read_pending``, which the reset clears in the same cycle,
so it is low one cycle later all the same. Meanwhile it can only load the
capture registers once more, and what they hold is not used until the next
step's read has loaded them again, so no output changes. IR drop read 1.78%
on ``VDD`` and 1.86% on ``VSS`` at the top, 0.31% in the tile. Power on the
workload at TT read 140.0 mW (full-12: 141.3 mW).

The own checks, ``18 passed, 0 open, 0 failed``::

    PASS clock insertion SS: core_clk insertion delay 502.6 ps (limit 595), skew 72.4 ps (limit 100)
    PASS clock insertion FF: core_clk insertion delay 324.5 ps (limit 595), skew 64.5 ps (limit 100)
    PASS flat timing func SS: setup WNS 13.5 ps, hold WNS 14.0 ps
    PASS flat timing func TT: setup WNS 166.9 ps, hold WNS 10.7 ps
    PASS flat timing func FF: setup WNS 237.1 ps, hold WNS 6.1 ps
    PASS flat timing shift SS: setup WNS 449.6 ps, hold WNS 27.7 ps
    PASS flat timing shift TT: setup WNS 607.3 ps, hold WNS 14.7 ps
    PASS flat timing shift FF: setup WNS 677.7 ps, hold WNS 7.6 ps
    PASS port registers SS: within 11.5 ps of the mean (limit 30)
    PASS port registers FF: within 15.8 ps of the mean (limit 30)
    PASS SLVT share 0.53% of 242194 cells (limit 35%)

The scan shift simulations of every chain at both levels, the four-state
reset simulation, the floorplan check and each check's reject case passed
as well.

.. list-table::
   :header-rows: 1

   * - own check
     - full-12
     - full-13
   * - flat hold, functional mode, SS / TT / FF
     - -4.6 / -2.3 / -0.2 ps (miss)
     - +14.0 / +10.7 / +6.1 ps
   * - ``core_clk`` insertion delay, SS / FF
     - 615.4 / 386.6 ps (miss at SS)
     - 502.6 / 324.5 ps
   * - skew over all sinks, SS / FF
     - 70.2 / 59.7 ps
     - 72.4 / 64.5 ps
   * - port registers from the mean, SS / FF
     - 10.7 / 21.3 ps
     - 11.5 / 15.8 ps

Flat hold now agrees with the top's sign-off at every corner (the flat
session counts the budgets from the top's registers, 66985d0). The
insertion delay fell by 112.8 ps. The top's latest sink came out 55 ps
earlier than in full-12 at the tree stage and 83 ps earlier at the route
stage's global route, and the give-back kept the ECO from raising every leaf
to a delayed one. The south band's grouping (67f924d) had gained 16 ps at
the slowest leaf when judged on full-12's placement; where the rest of the
earlier tree comes from was not looked into.

The test-slot figures from this run's nine ``workload`` logs are in
test-slot-1.

Not checked
-----------

The hand-off's model-against-flat report (``ramona_mac_vs_flat.rpt``) was
built and not read for this record. The tree stage's clock table at TT was
not written by the flow; the TT figures in the integration notes come from
``scripts/clock_insertion.tcl`` run by hand on this run's final netlists.

Release 1.1
-----------

d6d954c adds pipelined pairs of core-side writes to the bench's
``core_reset`` run, so that the slave's wait for the previous answer to
fall is reached, and changes nothing else that the build reads. The release
runs were made in the same clone at d6d954c on full-13's build, each with
its own ``--out``::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS ramona_mac: 30 passed; not applicable: lock, frozen, antenna, rebuilt

In the top's release run coverage read 100% of lines (966) and 99.7% of
branches (383 of 384). The one branch missed is the wait's own, in which the
previous answer is still up a cycle later, which no run reaches. Mutants
were as above, with the same two survivors. A first tile release run at
1d56230 (before the bench change) also gave SIGNOFF PASS with 28 passed;
the first top release run at 1d56230 was stopped after its mutants check to
take in the bench change.
