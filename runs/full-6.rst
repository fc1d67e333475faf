full-6: a clean make signoff with the ECO's reroute from guides
===============================================================

``make -j3 signoff NUM_CORES=12 SIGNOFF_CORES=12`` was started at 20:37 UTC
on a clean clone of 6f5f71f with an empty build folder, on a machine of 15
cores and 47 GB, and ran to its end without a restart. Against full-5 it
carried the ECO stage's reroute of every net from its guide in place of the
DRT-1231 retry (tried first in eco-2), the top's ECO margins (setup 12 ps,
slew and capacitance 10%), and a sign-off script whose own make calls hold
every stage stamp. The clone lay beside the project's lock folder, so the
sign-off runs checked the lock too. The ECO stage's comment was corrected
afterwards (872636f); no other flow file changed.

eco-2 ran on 3 threads beside this run until 22:16, over the tile's route
and the top's placement, which were slower for it.

Minutes from the start, as the stage logs were last written::

    tile   synth 1.6, placement 5.3, tree 7.4, route 66.5, ECO 68.8, final 69.7, GDS 70.7, views 71.7
    top    synth 1.0, floorplan 72.7, placement 88.4, tree 102.0, route 170.5, ECO 219.2, final 220.8, GDS 222.3

The tile
--------

The tile came out as in full-5: its ECO found nothing to repair (``ECO: 0
cells new, moved or resized``; extracted SS setup +25.3 ps, FF hold +6.9
ps), and its sign-off run passed, the lock included::

    SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.025309 hold_slack_ns=0.006919 power_mw=7.7102 wire_length_um=1.4413e+05

The final stage's clock report reads 206.2 to 253.5 ps at SS (skew 47.4
ps) and 118.6 to 148.1 ps at FF, with the port registers within 10.4 ps
(SS) and 11.8 ps (FF) of the mean. full-5's record quoted the tree stage's
report (215.8 to 259.8 ps, 9.2 and 7.4 ps); full-5's final stage reads as
full-6's. IR: 0.31% on both rails.

The top to its route
--------------------

The top's clock tree, global route and detailed route repeated full-5's
(target 511.3 ps, 1,182 delay buffers on 670 branches; global route
624,745 um after 3 extra iterations; route repair to 40.0 ps of setup at
SS and +4.1 ps of hold at FF). The detailed route ended clean after seven
passes (14,307, 1,767, 1,182, 26, 1, 1 and 0 violations), where full-5's
third pass had 1,200 and its fourth 27.

The ECO
-------

The extraction read as in full-5::

    SS: setup WNS -122.2 ps, TNS -1469.4 ps; hold WNS -0.6 ps, TNS -0.6 ps
    TT: setup WNS 146.2 ps, TNS 0.0 ps; hold WNS -1.1 ps, TNS -1.1 ps
    FF: setup WNS 226.5 ps, TNS 0.0 ps; hold WNS -8.7 ps, TNS -51.2 ps

and the repairs with the new margins gave what eco-2 had found::

    [INFO RSZ-0038] Inserted 13 buffers in 14 nets.
        final |       0 |      97 |        1 |      0 |     0 |    +0.0% |   13.464 |   -14644.3 |        0.0 |      0 | u_remap/tile_preload\[44\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 166 hold buffers.
    ECO: 263 cells new, moved or resized, 533 nets to reroute
    ECO: wires of 41242 nets removed; each is routed again from its guide

The detailed route from the guides ran without DRT-1231 and ended clean
after seven passes (14,429, 2,024, 1,247, 36, 2, 2 and 0 violations, about
42 minutes), with an empty ``eco_drc.rpt``.

The final stage's extraction::

    SS: setup WNS -16.6 ps, TNS -16.6 ps; hold WNS 12.2 ps, TNS 0.0 ps
    TT: setup WNS 145.9 ps, TNS 0.0 ps; hold WNS 12.0 ps, TNS 0.0 ps
    FF: setup WNS 223.9 ps, TNS 0.0 ps; hold WNS -1.0 ps, TNS -1.0 ps
    core_clk SS: 8218 sinks, arrival 451.6 to 528.4 ps, mean 493.7, skew 76.8, 456 port registers within 24.9 of the mean
    core_clk FF: 8218 sinks, arrival 269.2 to 344.5 ps, mean 300.9, skew 75.3, 456 port registers within 39.9 of the mean

Design area 60,844 um² at 64% (OpenROAD's figure, tiles and SRAMs
included). The setup miss is one endpoint, ``out_ready`` to
``u_packer/slot_count[0]``, as in full-5: the input's budget launches from
530.6 ps of clock latency, the capture flop's clock reads 442.5 ps (early,
with the derate), and the path carries a hold cell of 129.8 ps (``u_packer/hold15023``, from the
route stage's hold repair). The hold miss is ``u_drain/gen_chain[7]`` into
``gen_chain[6]``, word 242, where the two chains' clocks arrive 283.8 and
353.1 ps. The ECO's repairs had judged both endpoints on the first route's
wires, clock nets included: the repairs left no endpoint below +13.5 ps
of setup at SS or +8.0 ps of hold at FF, so the reroute from guides moved
the first by at least 30 ps and the second by at least 9 ps. The clock nets
were routed again too, so the arrivals that both repairs counted on may
have moved with them. eco-3 kept the clock nets' wires and read -14.4 ps
and -1.3 ps with the arrivals within 1 ps of these, so the loss is on the
data wires.

The sign-off script
-------------------

Every own check ran through make with each stage stamp held, and none
rebuilt anything. The top's sign-off run and the three queues of own checks
ran side by side from 222 minutes, and ``make signoff`` ended at 269
minutes (01:07 UTC) with exit code 2, since the top did not pass::

    mac_tile PASS
    ramona_mac FAIL
    14 passed, 1 open, 1 failed
    failed: top

The top's sign-off run
----------------------

::

    SIGNOFF FAIL ramona_mac (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=6436.1 wire_length_um=5.5401e+05 power_mw=139.79 period_ns=0.938 setup_slack_ns=-0.015708 hold_slack_ns=-0.001024 timed_endpoints=39570

* electrical failed only on its stale pending row: ``nothing fails under
  the pending row ramona_mac:electrical: remove the row``. No pin is over
  a limit; the worst slew is 286.7 ps at SS against 320 ps. The row is
  removed.
* slack is open: setup -15.7 ps at SS on 1 of 19,471 endpoints (``out_ready``
  to ``u_packer/slot_count[0]``), hold -1.0 ps at FF on 1 of 19,465
  endpoints in the functional and the shift mode (``u_drain`` chain 7 into
  chain 6, word 242).
* DRC passes on 203 of the die's 1,012 windows, with the GDS complete
  against the database; LVS, routing, clocks, crossings, equivalence,
  gate-level simulation and the lock pass too.
* IR: 1.79% on VDD and 1.86% on VSS (at most 2.5%).

runs/signoff.csv holds the run's figures (``--record``).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, each mode and corner
     - FAIL: functional setup -6.5 ps at SS (``out_ready`` to
       ``u_packer/slot_count[0]``; ``scan_in[0]`` to
       ``u_tile0/step_pre_q[24]`` -6.4 ps, ``scan_in[1]`` into tile 0
       -2.7 ps), functional hold -1.0 ps at FF (``u_drain`` chain 7 into
       chain 6, word 242; a tile 6 drain into chain 6 -0.7 ps); TT and the
       shift mode pass (shift FF hold +6.8 ps)
   * - clock insertion and skew over all sinks of both levels
     - PASS: 567.7 ps and 82.9 ps at SS, 368.3 ps and 80.7 ps at FF
   * - SLVT share
     - PASS, 0.49% of 241,256 cells
   * - floorplan check, tile and top
     - PASS
   * - scan shift, tile and top
     - PASS; the top: 20 chains, 36,674 flops (1,905 s)
   * - four-state reset
     - PASS
   * - each check's rejects run
     - every one fails as it must

What is open after full-6
-------------------------

* Setup at SS on ``out_ready`` into ``u_packer/slot_count[0]``, which
  full-5 missed too: a port register whose capture clock reads 88 ps
  before the latency that the input's budget launches from, with a
  129.8 ps hold cell on the path. At FF, the top's port registers lie 39.9 ps from the mean of
  its flops (the plan allows 30 ps). Moving that flop's clock, or sizing
  the path with that hold cell in view, is the next step.
* Hold at FF between ``u_drain`` chains 7 and 6, whose clocks arrive
  69 ps apart.
* The ECO routes clock nets again along with the rest. eco-3 kept their
  wires and found the same misses, so a repair judged after the ECO's
  route is what remains.
