full-1: the first make signoff from a clean checkout
====================================================

``make -j3 signoff NUM_CORES=12`` on a clean clone of commit 78a6a00, with
``build/`` empty. The tile's sign-off ran as a make target beside the top's
flow. The run was still in the top's detailed route when the session ended,
so the top has no final database, GDS or sign-off run from it, and the
project's own checks did not run.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - start
     - time
   * - tile synthesis to clock tree
     - 15:54
     - 8 min
   * - tile route (global 31 s, detailed 62.5 min)
     - 16:02
     - 70 min
   * - tile final, views, GDS
     - 17:12
     - 5 min
   * - tile sign-off
     - 17:17
     - 16 min
   * - top floorplan to stitched scan chains
     - 17:17
     - 14 min
   * - top clock tree, balanced on short global routes
     - 17:31
     - 16 min
   * - top global route (100 iterations allowed)
     - 17:47
     - 54 min
   * - top repair and incremental global route
     - 18:41
     - 55 min
   * - top detailed route, first pass
     - 19:36
     - 38.5 min, 14,100 violations
   * - top detailed route, second pass
     - 20:15
     - 4,057 violations at 90% after 53 min in all

The tile
--------

The tile routed clean at 12 threads and signed off again::

    SS: setup WNS 25.3 ps, TNS 0.0 ps; hold WNS 14.8 ps, TNS 0.0 ps
    FF: setup WNS 184.3 ps, TNS 0.0 ps; hold WNS 6.9 ps, TNS 0.0 ps
    core_clk SS: 3515 sinks, arrival 206.2 to 253.5 ps, mean 221.5, skew 47.4, 458 port registers within 10.4 of the mean
    core_clk FF: 3515 sinks, arrival 118.6 to 148.1 ps, mean 130.9, skew 29.5, 458 port registers within 11.8 of the mean
    SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures lie within 1.5 ps of tile-signoff-1, which was routed at 8
threads (setup 25.3 against 26.8 ps, hold 6.9 ps in both).

The top's clock tree
--------------------

Placement gave WNS -0.6 ps with ideal clocks and three slew misses in
``u_remap`` (up to 345 ps against 320). The clock tree balanced on short
global routes (commit ecf8741) gave, on the last of them::

    core_clk SS: 8218 sinks, arrival 460.5 to 517.1 ps, mean 482.6, skew 56.5, 456 port registers within 22.0 of the mean
    core_clk FF: 8218 sinks, arrival 285.7 to 336.6 ps, mean 304.2, skew 50.9, 456 port registers within 23.8 of the mean

against a skew of 87.3 ps and port registers 35.4 ps off their mean that the
same kind of route gave on top-cts-4. The stage's own report, on placement
estimates, reads SS setup -1.8 ps, SS hold +8.3 ps and FF hold +4.9 ps, with
the east tiles' pins 35 ps later than the west tiles' (261.5 to 262.5 ps
against 227.0 to 227.8 ps) and all sinks within 103.3 ps.

The top's global route
----------------------

The full global route needed 44 extra iterations and ended with no overflow
and 660,861 um of wire (M4 29.1%, M3 26.0%, M2 25.3%). Its clock arrivals
were far from what the short routes had given::

    core_clk SS: 8218 sinks, arrival 456.6 to 865.4 ps, mean 503.3, skew 408.8, 456 port registers within 41.8 of the mean
    core_clk FF: 8218 sinks, arrival 287.2 to 645.8 ps, mean 322.5, skew 358.6, 456 port registers within 47.3 of the mean

and hold at FF missed by 382 ps, on registers in ``u_remap`` clocked at 681
ps. A copy of the clock tree routed the same way in a session of its own
gave the clock path of one of them::

    213.1 ^ clkbuf_0_u_remap/operand_clk/Y (BUFx12f_ASAP7_75t_L)
    567.8 ^ clkbuf_1_0_0_u_remap/operand_clk/Y (BUFx12f_ASAP7_75t_L)    354.7 ps

The root net of the operand gate's tree joins three pins within 80 x 20 um
at the corner of the spine and the north band, but its route guides add up
to 613 um, 431 um of them on M5. The tree builder gives each root net double
spacing. In the short routes of the clock stage that rule was dropped on
this net and on eleven others where the band is crowded::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_remap\/operand_clk

while the full route kept it and went round the crowded corner. The tree was
therefore balanced on routes that the final route did not reproduce.
``clock_top.tcl`` now takes the rule off every net of the top's tree once
the builder is done, so that the balancing routes and the final one see the
same nets. A full global route of the full-1 clock tree with the rule taken
off (181 nets), run at low priority beside the detailed route, was stopped
by its 90-minute limit in its 56th extra iteration, where the full-1 route
had converged after 44. The fix is therefore not confirmed yet, and whether
the route without the rule converges as fast is not known.

Repair after the global route then ran on the late clock::

    [INFO RSZ-0034] Found 708 slew violations.
    [INFO RSZ-0038] Inserted 1162 buffers in 486 nets.
    setup SS  -713.9 ps (u_tile0/scan_in[1])  ->  -267.9 ps, 3 endpoints (u_tile0/scan_in[0])
    [INFO RSZ-0046] Found 1615 endpoints with hold violations.
    hold FF   -401.0 ps  ->  -284.6 ps (u_remap/tile_preload[97])
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8 hold buffers.

and after the incremental global route that followed, ``global_route_slack.rpt``
reads SS setup -749.4 ps and FF hold -286.3 ps on ``core_clk``.

The ECO stage
-------------

The first try of the ECO stage (``eco.tcl``) on a copy of the routed tile
extracted parasitics in its own session. The router then started from
32,117 violations and was still climbing (52,612) halfway through its first
pass, because extraction had dropped the router's patches from the database
it ran on. With extraction moved into a session of its own, the same trial
(hold margin raised to 15 ps, to force work) put in 818 delay cells, moved
only those, rerouted 1,635 nets and ended the router's first pass with 889
violations. The trial hit its time limit in the second pass, so the stage's
convergence has not been seen.

What is open
------------

* The top's detailed route, final database, GDS, sign-off run and own checks
  of this run did not happen within the session.
* The top's clock tree has to be built again with the root rule taken off,
  and its route repeated.
* ``u_tile0/scan_in`` misses setup by 268 ps in the functional mode at global
  route. The flow leaves ``scan_en`` free, so the chain's join into the tile
  is timed at the full clock rate, from a register on the late clock.
