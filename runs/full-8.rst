full-8: a clean make signoff with the clock balanced again in the ECO stage
============================================================================

``make -j3 NUM_CORES=12 SIGNOFF_CORES=12 signoff RUN=full-8`` in a fresh
clone of ed7ce7f with an empty build folder, from 09:45 to 15:16 UTC
(``make`` exit status 2). A first start at e7dc5ab stopped at once: make had
no rule for ``reports/scan_chains.rpt``, which the stitch stage writes beside
its database; ed7ce7f makes the hand-off copy depend on that database.

Tile
----

The tile was built from synthesis to its final views and the tile's sign-off
run passed::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    figures: ... die_area_um2=5896.8 ... setup_slack_ns=0.025309 hold_slack_ns=0.006919

so the tile's outline goal (5,900 um²) is now judged by sign-off and met.

Top: the ECO stage's clock balance
----------------------------------

The route's extraction put the top's sinks at 410.9 to 525.4 ps at SS,
target 510.4 ps (``eco_clock.tcl``)::

    ECO clock pass 1: step 18.0 ps, 1011 delay buffers added and 0 removed on 683 leaves
    ECO clock pass 1: leaf means 494.0 to 590.7 ps, sinks 492.8 to 591.3 ps, 14.7 ps a stage
    ECO clock pass 2: step 14.7 ps, 228 delay buffers added and 1 removed on 229 leaves
    ECO clock pass 2: leaf means 499.7 to 585.8 ps, sinks 498.2 to 586.4 ps, 16.3 ps a stage
    ECO clock pass 3: step 16.3 ps, 1 delay buffers added and 21 removed on 22 leaves

The early side came up as planned (410.9 to 498.2 ps), but the first pass
overshot: some leaves arrived up to 80 ps past the target, and the later
passes removed too few buffers to bring them back. On full-7's route the
same script stayed within 518.0 ps. The ECO's own extraction after its
reroute read::

    core_clk SS: 8218 sinks, arrival 498.2 to 586.4 ps, mean 510.2, skew 88.2, 456 port registers within 11.2 of the mean
    core_clk FF: 8218 sinks, arrival 284.6 to 370.0 ps, mean 306.8, skew 85.4, 456 port registers within 17.2 of the mean
    ECO swaps, round 3: setup WNS 5.2 ps at SS, hold WNS -17.9 ps at FF
    ECO: 39 endpoints under the hold margin at FF

The port registers now lie within 11.2 and 17.2 ps of the mean (against
30 ps), but the overshooting leaves left 39 hold misses at FF (-17.9 ps
worst) that the threshold swaps could not mend: the repair before the
reroute (374 hold buffers) judged them on the balanced extraction, and the
reroute of every net then moved them. Cause of the overshoot not yet found;
the next step is to read which leaves overshot (``eco_clock_leaves.rpt``)
and to cap a leaf's added delay at its measured distance from the target.

Hand-off and sign-off of the top
--------------------------------

The top's final stage, GDS and views were written, but the hand-off's flat
session stopped::

    Drivers without parasitics 180 (100 with loads), with part of their net missing 0
    FAIL flat session not loaded: 100 drivers with loads have no parasitics

so ``make`` stopped before the top's sign-off run and the own checks
(``scripts/signoff.sh``): the top was not judged by sign-off in this run.
The 100 drivers were not yet read; the ECO clock buffers, whose nets the
ECO renames, are the first suspect. ``signoff run --release`` was not run.
