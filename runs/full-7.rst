full-7: the top again from its clock tree, with the closure fixes
==================================================================

full-6 left the top with one setup miss at SS (``out_ready`` to
``u_packer/slot_count[0]``, -15.7 ps), one hold miss at FF (``u_drain`` chain
7 into chain 6, -1.0 ps), a port register 39.9 ps from the mean at FF, and
flat-timing misses on the same endpoints and on ``scan_in[0]`` into tile 0.
This run took the top from its clock tree stage to sign-off with the fixes
for each, on full-6's tile, floorplan, grid, scan swap and placement.

It is not a clean ``make signoff``. The stages ran by hand in a clone of
5b7daf5 with its build folder copied from full-6, 10 threads a stage, from
02:57 to 06:02 UTC, beside a CI run and two sign-off runs of other work. The
top's stages before the tree were kept: since full-6 their inputs changed
only in the scan inputs' functional budget in the SDC and in lines of the
settings that later stages read. The tile was not rebuilt, and its sign-off
result is full-6's.

Causes and fixes
----------------

**Chain 6's clock gate.** The top's tree script grouped the clock gates of
the south band by where placement had left them, and the tree builder then
moved each gate to the middle of its flops. The drain's chain 6 gate stood at
x = 207 um after placement, 145 um west of its flops (mean x = 352 um), so it
took the western south-band buffer at x = 160 um, and repair put two buffers
on the 200 um wire to the gate. Its flops came out 31 ps later than those of
the neighbouring chains at SS and FF, set the tree's balance target as the
slowest leaf (526.3 ps), failed hold from chain 7 (clocks 283.8 and 353.1 ps
at FF), and put the head of scan chain 18 39.9 ps from the mean at FF. The
script now moves every gate to its flops before it groups and feeds them
(f2772b6).

**The hold cell on out_ready.** The route stage's hold repair took no setup
margin, so it put a 130 ps delay on ``out_ready``'s shared wire, which the
``out_data`` enables needed and the slot counter's path did not. The repair
now keeps 20 ps of setup on the top (95b3b75).

**The reroute's loss.** The ECO stage now extracts its own route again and
repairs what still misses by threshold swaps alone, which keep every pin, so
nothing is routed again (95b3b75). On full-6's routed top one swap took
setup from -16.6 to +16.8 ps.

**Scan inputs into tile 0.** Their functional budget is our own, since the
tester uses them in shift mode only. Chain 0 crosses the whole north band to
tile 0, and the budget outside the block went from 300 to 250 ps (c5fbe67).

Figures
-------

The tree's slowest leaf was now a north-band leaf at 510.1 ps, and the target
fell from 511.3 to 495.1 ps (1,102 delay buffers on 656 branches in the first
pass, against 1,182 on 670). Clock reports, ``core_clk`` at the top only:

.. list-table::
   :header-rows: 1

   * - report
     - full-6, SS
     - full-7, SS
     - full-6, port registers SS / FF
     - full-7, port registers SS / FF
   * - tree stage, short global route
     - 484.6 to 546.2 ps, skew 61.6
     - 480.4 to 531.3 ps, skew 50.9
     - 17.6 / 21.9 ps
     - 19.4 / 24.5 ps
   * - route stage, global route
     - 468.9 to 532.6 ps, skew 63.6
     - 470.7 to 529.2 ps, skew 58.5
     - 19.6 / 36.4 ps
     - 16.0 / 23.8 ps
   * - final, extracted
     - 451.6 to 528.4 ps, skew 76.8
     - 422.0 to 518.5 ps, skew 96.5
     - 24.9 / 39.9 ps
     - 30.9 / 34.0 ps

Global route ended without overflow (625,689 um). The route stage's repair
left +40.0 ps of setup, and its hold repair found 1,617 endpoints, added 9
buffers and left -0.4 ps (RSZ-0064). The detailed route was clean after seven
passes (14,103, 1,987, 1,318, 35, 3, 3 and 0 violations).

The ECO read -124.3 ps of setup at SS and -12.8 ps of hold at FF on the
route's extraction, repaired them to +12.8 and +8.0 ps (262 cells resized, 6
slew and 3 split buffers, 198 hold buffers; 416 cells new, moved or resized),
and routed every net again from its guide, clean after five passes (14,250,
2,000, 1,284, 56 and 0; 72 minutes under the other runs' load). Its own
extraction of that route read::

    SS: setup WNS 11.2 ps, TNS 0.0 ps; hold WNS 13.8 ps, TNS 0.0 ps
    TT: setup WNS 163.2 ps, TNS 0.0 ps; hold WNS 11.4 ps, TNS 0.0 ps
    FF: setup WNS 229.9 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps
    ECO swaps, round 1: setup WNS 11.2 ps at SS, hold WNS 4.7 ps at FF

so no swap was needed. The final stage's extraction read the same. The worst
setup path is ``u_test/sig_column[0]`` to ``sig_byte_east[1]`` (+11.2 ps);
``out_ready`` now reaches ``out_valid`` with +23.8 ps and the slot counter
with more. Design area 60,841 um² at 64%.

Sign-off and own checks
-----------------------

The top's sign-off run (``scripts/signoff.sh`` with 12 cores, 06:02 to
06:57) passed every check but slack::

    SIGNOFF FAIL ramona_mac (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record
    FAIL  slack        36 of 37 items passed, 727 s
            fail pending/*: nothing fails under the pending row ramona_mac:slack: remove the row
    figures: ... die_area_um2=96614 ... setup_slack_ns=0.011151 hold_slack_ns=0.004712

Its slack figures are +11.2 ps of setup at SS and +4.7 ps of hold at FF, and
the shift mode passes as well. DRC (203 windows), LVS, routing, IR (1.86% at
most), clocks (16 of 16), the outline goals and the design's three faults
passed too. The row is gone from ``signoff/pending``, and slack alone
run again on the same build with the pending list as it now stands passed::

    PASS  slack        36 of 36 items passed, 350 s
    SIGNOFF PARTIAL ramona_mac (not signed off): 1 passed; not run: lock, design, ...

So the top's sign-off run of full-7 has no failing check left, but it is
not SIGNOFF PASS: its one complete run failed on the stale row, and the
build is not a clean one.

The tile was not rebuilt, and its sign-off result is full-6's (SIGNOFF PASS,
26 passed). The top's ``--record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - own check
     - full-6
     - full-7
   * - flat timing, ``func``
     - setup -6.5 ps at SS, hold -1.0 ps at FF
     - setup +11.2 ps at SS, +161.5 ps at TT; hold +13.8, +10.5 and +1.5 ps at SS, TT and FF
   * - flat timing, ``shift``
     - pass
     - setup +386.2 ps at SS; hold +22.9, +13.6 and +7.5 ps at SS, TT and FF
   * - clock insertion and skew over all sinks, SS
     - 567.7 ps, 82.9 ps
     - 554.8 ps, 101.9 ps (a miss)
   * - the same at FF
     - 368.3 ps, 80.7 ps
     - 353.7 ps, 90.2 ps
   * - port registers from the top's mean, SS and FF
     - 24.9 ps, 39.9 ps (a miss)
     - 30.9 ps, 34.0 ps (a miss)
   * - scan shift, tile and top (20 chains)
     - pass
     - pass
   * - four-state reset
     - pass
     - pass
   * - SLVT share
     - 0.49%
     - 0.53% of 241,181 cells

Every reject run failed as it must, the new port-register reject among them,
and the floorplan check passed. The sign-off script counted the two clock
misses as open, since their rows had been added to ``signoff/pending`` by the
time it judged them: ``15 passed, 2 open, 1 failed`` (the top, on its stale
row).

The clock tree at the end
-------------------------

The data paths met, but the top's registers spread further than in full-6
(96.5 ps against 76.8 ps at SS). Every leaf arrived earlier on the final
extraction than on the tree stage's short global route, by 29 ps on average
and by 3 to 73 ps leaf by leaf. The leaves split from wide groups and the
column remap's operand leaves moved most (-60 to -73 ps), the north-band
register leaves least (-3.5 ps). The balance is measured on a short global
route with congestion allowed, and its detours in the crowded north band are
longer than the routed wires, so the branches it delayed least to make up
for them now arrive early. The next step is to balance where the wires are
known: measure the leaves on the route's extraction in the ECO stage, delay
the early ones there, before its repair and its reroute of every net. That
extraction already predicts the final one: on full-7's routed database it
put the 757 leaves' mean arrivals at SS within 2.7 ps of the final
extraction's (0.8 ps standard deviation), where the tree stage's short
global route was 73 ps off.

Not checked
-----------

The tile's sign-off did not run again, so its new outline goal (5,900 um²
against 5,897 um²) was not judged by sign-off, and ``signoff run --release``
was not run. The ECO stage's threshold swaps did not act here, since nothing
missed after its route; they were tried only on full-6's routed top.

Hand-off views
--------------

After sign-off, ``make handoff RUN=full-7`` ran on this build with every
stage stamp held (07:07 to 07:26, 4 threads). It wrote the 21 files of both
levels, every read-back passed, and the manifest names commit dbb8829 with
a clean tree::

    PASS manifest: 21 files, run full-7, commit dbb882924c0b (clean tree)

The top's Liberty against flat timing at SS, over 44 sampled ports: setup
arcs -0.0 to +58.3 ps (flat less model) without derates and +8.0 to
+303.8 ps with them, the largest on ``scan_en``; clock-to-output at its
latest -27.3 to -0.8 ps without derates, and at its earliest 12.6 to 60.5 ps
earlier in flat timing than in the model. These views come from a run that
is not signed off.
