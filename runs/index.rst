Runs
====

One row per run that reached a stage worth keeping. Setup figures are at SS
(0.63 V, 100 C) with 5% derates and the 30 ps setup uncertainty, with scan
flip-flops and clock gates in. Clocks are ideal until a clock tree is built,
so no hold figure is given before that.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area, utilization
     - commit
   * - tile-place-1
     - ``mac_tile``
     - placement
     - -2.8
     - -22.5
     - 
     - 
     - 
     - 3,349 um², 59%
     - ba536b5
   * - top-place-1
     - ``ramona_mac``
     - placement
     - -106.0
     - -1,520
     - 
     - 
     - 
     - 59,624 um², 69% (tiles and macros included)
     - ba536b5
   * - top-groute-1
     - ``ramona_mac``
     - global route (trial)
     - 
     - 
     - 
     - 15,676, then 8,788, then 917 on top-place-2
     - 
     - 
     - ba536b5
   * - top-place-2
     - ``ramona_mac``
     - placement
     - -19.2
     - -170
     - 
     - 
     - 
     - 59,624 um², 69%
     - 51182d5
   * - top-place-3
     - ``ramona_mac``
     - placement
     - -9.1
     - -12.3
     - 
     - 
     - 
     - 
     - 26ecaa6
   * - top-groute-2
     - ``ramona_mac``
     - global route (trial, on top-place-3)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 26ecaa6
   * - top-place-4
     - ``ramona_mac``
     - placement
     - -59.5
     - -782.5
     - 
     - 
     - 
     - 
     - d3eda74
   * - top-place-5
     - ``ramona_mac``
     - placement
     - -8.0
     - -30.2
     - 
     - 
     - 
     - 
     - 6160898
   * - tile-route-1
     - ``mac_tile``
     - GDS and views
     - +26.8
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router)
     - 3,646 um², 64%
     - 26ecaa6
   * - top-place-6
     - ``ramona_mac``
     - placement, on the routed tile
     - -7.1
     - -17.3
     - 
     - 
     - 
     - 
     - 9fb35a9
   * - top-cts-1
     - ``ramona_mac``
     - clock tree (builder alone)
     - -63.4
     - -3,253
     - -6.6 (FF)
     - 8,509 (trial, 2 iterations)
     - 
     - 60,376 um², 70%
     - 9fb35a9
   * - top-cts-2
     - ``ramona_mac``
     - clock tree (``clock_top.tcl``)
     - -48.7
     - -191.5
     - -8.5 (FF)
     - 8,201 (trial, 2 iterations)
     - 
     - 60,353 um², 70%
     - 4666d3e
   * - top-place-7
     - ``ramona_mac``
     - placement, north band 21.54 um
     - -1.9
     - -3.9
     - 
     - 
     - 
     - 
     - a812131
   * - top-cts-3
     - ``ramona_mac``
     - clock tree (``clock_top.tcl``)
     - -44.4
     - -123.3
     - +4.8 (FF)
     - 614 (trial, 2 iterations)
     - 
     - 
     - a812131
   * - top-route-1
     - ``ramona_mac``
     - global route and setup repair, stopped in hold repair
     - -111.8
     - -15,553
     - 
     - 0
     - 
     - 
     - a812131
   * - top-route-2
     - ``ramona_mac``
     - global route and repair, stopped in legalization (DPL-0036)
     - -94.4
     - -15,062
     - -55.6 (FF)
     - 0
     - 
     - 
     - db4b33c
   * - top-place-8
     - ``ramona_mac``
     - placement
     - 0.0
     - 0.0
     - 
     - 
     - 
     - 
     - 0aedf06
   * - top-cts-4
     - ``ramona_mac``
     - clock tree (``clock_top.tcl``)
     - +4.0
     - 0.0
     - +4.6 (FF)
     - 
     - 
     - 
     - 0aedf06
   * - tile-route-2
     - ``mac_tile``
     - route (full-1, 12 threads), SIGNOFF PASS
     - +25.3
     - 0.0
     - +6.9 (FF)
     - 0
     - 0
     - 3,646 um², 64%
     - 78a6a00
   * - top-place-9
     - ``ramona_mac``
     - placement (full-1)
     - -0.6
     - -0.6
     - 
     - 
     - 
     - 59,688 um², 68%
     - 78a6a00
   * - top-cts-5
     - ``ramona_mac``
     - clock tree balanced on short global routes (full-1)
     - -1.8
     - -1.8
     - +4.9 (FF)
     - 
     - 
     - 60,401 um², 68%
     - 78a6a00
   * - top-route-3
     - ``ramona_mac``
     - global route and repair; detailed route unfinished (full-1)
     - -749.4
     - 
     - -286.3 (FF)
     - 0
     - 14,100 (first pass)
     - 
     - 78a6a00
   * - top-route-4
     - ``ramona_mac``
     - clock tree and global route, stopped in repair (21.54 um band)
     - -363.0 (before repair)
     - 
     - 
     - 0 after 60 extra iterations
     - 
     - 
     - c081fc4
   * - top-groute-3
     - ``ramona_mac``
     - placement, clock tree and global route (trial, 32.34 um band)
     - 
     - 
     - 
     - 0 after 4 extra iterations
     - 
     - 
     - fe9137e
   * - top-route-5
     - ``ramona_mac``
     - detailed route; ECO stage unfinished
     - -20.7 (extracted)
     - -88.1
     - -8.1 (FF)
     - 0 after 4 extra iterations
     - 4
     - 
     - fe9137e
   * - top-signoff-1
     - ``ramona_mac``
     - sign-off run on top-route-5's routed layout, DRC left out
     - -20.7 (sign-off)
     - -81.7
     - -8.1 (FF)
     - 
     - 4 (routing)
     - 
     - 7bbb861
   * - full-3 (tile)
     - ``mac_tile``
     - sign-off PASS from a clean checkout
     - +26.8 (sign-off)
     - 0
     - +6.9 (FF)
     - 
     - 0
     - 3,601 um²
     - 02be8f8
   * - full-3 (top, first start)
     - ``ramona_mac``
     - clock tree; mean arrival 595.1 ps, skew 116.2 ps at SS
     - 
     - 
     - 
     - 
     - 
     - 
     - 0bcedcc
   * - full-3 (top, second start)
     - ``ramona_mac``
     - global route, not converged after 38 extra iterations
     - +3.6 (after the tree)
     - 0
     - +4.8 (FF)
     - 1,490 after three iterations
     - 
     - 
     - 8c8f89c
   * - full-3 (top, third start)
     - ``ramona_mac``
     - detailed route, extracted
     - -29.8 (extracted)
     - -56.3
     - -15.3 (FF, before the ECO stage)
     - 0 after 5 extra iterations
     - 0
     - 
     - c7959b6
   * - full-3 (top, sign-off)
     - ``ramona_mac``
     - sign-off run: 26 passed, failed ir, slack, electrical
     - -29.8 (sign-off)
     - -56.3
     - +0.5 (sign-off)
     - 0 after 5 extra iterations
     - 0 (routing and DRC pass)
     - 6,415 um² top cells
     - 10fbf4b
   * - top-place-10
     - ``ramona_mac``
     - placement and a three-iteration global route, south band 21.6 um
     - 
     - 
     - 
     - 0
     - 
     - 
     - c7959b6
   * - ir-grid-1
     - ``ramona_mac``
     - static IR of rebuilt grids on full-3's placement: 1.79% VDD, 1.87% VSS with the new grid
     - 
     - 
     - 
     - 0 after 6 extra iterations
     - 
     - 
     - 152d858
   * - top-cts-6
     - ``ramona_mac``
     - clock tree on full-3's placement; top flops 510.2 to 556.9 ps, skew 46.7 ps at SS on global route
     - 
     - 
     - 
     - 
     - 
     - 
     - da26b65
   * - eco-1
     - ``ramona_mac``
     - ECO stage with slew and setup repair on full-3's routed top: slew net repaired, no setup violation left; detailed route stopped on DRT-1231 with 361 hold cells
     - 
     - 
     - 
     - 
     - 
     - 
     - a760214's ECO stage before its -skip options
   * - full-5
     - both
     - clean ``make signoff`` to both sign-off runs; tile SIGNOFF PASS, top open on slack and slew, IR passes (1.79%, 1.86%); ECO route left 807 router violations
     - -13.2
     - -13.4
     - -0.4
     - 0 after 3 extra iterations
     - 807 in the router's report; sign-off DRC passes
     - 6,435 um² top cells, 64%
     - cc7d3de, top's ECO onward a1abf9c
   * - eco-2
     - ``ramona_mac``
     - ECO stage rerouting every net from its guide, on full-5's routed top: setup +13.7 ps after repair, 166 hold cells; first detailed-route pass 14,249 violations and no DRT-1231; stopped in pass 2
     - 
     - 
     - 
     - 
     - 
     - 
     - 6f5f71f's ECO stage, one pass
   * - full-6
     - both
     - clean ``make signoff`` to both sign-off runs without a restart; tile SIGNOFF PASS; top 27 passed, open on slack only (electrical failed on its stale row), ECO route clean
     - -15.7
     - -15.7
     - -1.0
     - 0 after 3 extra iterations
     - 0 in the router's report; sign-off DRC passes
     - 6,436 um² top cells, 64%
     - 6f5f71f
   * - eco-3
     - ``ramona_mac``
     - ECO stage keeping the clock nets' wires, on full-6's routed top, with the final stage: route clean in 5 passes, no DRT-1231; not in the flow
     - -14.4 (flow)
     - -14.4
     - -1.3 (flow)
     - 
     - 0 in the router's report
     - 
     - cbf9189 with the trial change
   * - full-7
     - ``ramona_mac``
     - clock tree to sign-off with the closure fixes, on full-6's tile and placement (not a clean run); sign-off 29 passed, slack failed only on its stale row; flat timing passes; skew 101.9 ps and port registers 30.9/34.0 ps miss
     - +11.2
     - 0.0
     - +4.7
     - 0 after 4 extra iterations
     - 0 in the router's report; sign-off DRC passes
     - 6,433 um² top cells, 64%
     - 5b7daf5
   * - full-8
     - both
     - clean make signoff: tile SIGNOFF PASS; top to its final stage with the ECO clock balance (sinks 498.2 to 586.4 ps at SS, port registers within 11.2/17.2 ps), hold -17.9 ps at FF on 39 endpoints after the ECO; hand-off's flat session stopped on 100 drivers without parasitics, so the top was not signed off
     - +5.2
     - 
     - -17.9
     - 
     - 
     - 
     - ed7ce7f
   * - full-9
     - both
     - clean make signoff: tile SIGNOFF PASS; top's ECO balance no longer overshoots (sinks 480.8 to 571.9 ps) and no net is left unrouted, but a slow tree-stage leaf set the target at 551.8 ps, port registers 75.8 ps from the mean, hold -26.8 ps at FF after the reroute, and the final stage stopped on two overlaps from the swaps' upsizing
     - +4.2
     - 0.0
     - -26.8
     - 0 after extra iterations
     - 0 in the ECO router's report
     - 
     - 161e609
   * - full-10
     - ``ramona_mac``
     - clock tree to final stage on full-9's tile and placement (not a clean run): tree stage without the repair-buffered leaf (target 519.5 ps), ECO balance 515.4 to 541.0 ps at SS with port registers within 9.2 ps; after the ECO's reroute hold -34.7 ps at FF, and the swaps' incremental global route left 71 drivers without parasitics, so the hand-off stopped before sign-off
     - +7.4
     - 0.0
     - -34.7
     - 0 after extra iterations
     - 0 in the ECO router's report
     - 
     - 47fb13b to f4614c4
   * - eco-4
     - ``ramona_mac``
     - ECO stage in rounds on full-10's routed top: round 1's reroute left setup -16.9 and hold -18.8 at FF, round 2 repaired them with 119 cells; its reroute was killed by the kernel (memory, beside full-11)
     - -16.9 after round 1
     - 
     - -18.8 after round 1
     - 
     - 
     - 
     - 9476354
   * - full-11
     - both
     - clean ``make signoff``: tile SIGNOFF PASS; top ECO in two rounds, final +13.1 setup, +5.3 hold at FF; top sign-off failed only on a stale pending row, and passed on the same build once the row was removed; own checks miss flat hold (-8.4 at FF) and insertion delay (652.2 ps at SS)
     - +13.1
     - 0.0
     - +5.3
     - 0
     - 0 in the ECO router's report; sign-off drc passes
     - 61,227 um², 64%
     - f5672b3 (pending row d646181)
   * - full-12
     - both
     - clean ``make signoff``: both levels SIGNOFF PASS; top ECO in two rounds, final +16.4 setup, +4.7 hold at FF; own checks miss flat hold (-4.6 at SS, input ports, counted from a reference 19.6 ps earlier than the top's) and insertion delay (615.4 ps at SS)
     - +16.4
     - 0.0
     - +4.7
     - 0
     - 0 in the ECO router's report; sign-off drc passes
     - 61,142 um², 64%
     - 0e4c38e
   * - eco-5
     - ``ramona_mac``
     - ECO and final stages again on a copy of full-12's build, with the clock balance that gives back the tree stage's delay: insertion 547.1 ps at SS (full-12: 615.4); flat timing passes in both modes with 66985d0's SDCs; the copy's sign-off fails only on levels and record, from how it was made
     - +11.7
     - 0.0
     - +6.0
     - 0
     - 0 in the ECO router's report; sign-off drc passes
     - 60,946 um², 64%
     - 0e4c38e with this ECO
   * - full-13
     - both
     - clean build of the mended top RTL: both levels SIGNOFF PASS; top ECO in two rounds, final +13.5 setup, +6.1 hold at FF; every own check passes, flat hold +6.1 at FF and +14.0 at SS, insertion delay 502.6 ps at SS
     - +13.5
     - 0.0
     - +6.1
     - 0
     - 0 in the ECO router's report; sign-off drc passes
     - 60,950 um², 64%
     - 0ec48b7

Records: top-place-1.rst, top-groute-1.rst, top-place-3.rst (runs 3 to 5 and
the second trial route), tile-route-1.rst, tile-signoff-1.rst, top-cts-1.rst (runs top-place-6 and 7,
top-cts-1 to 3 and top-route-1), top-route-2.rst (runs top-route-2,
top-place-8 and top-cts-4), full-1.rst (the first clean ``make signoff``: tile-route-2,
top-place-9, top-cts-5 and top-route-3), top-groute-3.rst (runs top-route-4
and top-groute-3), top-route-5.rst (with full-2), top-signoff-1.rst, full-3.rst (with top-place-10), ir-grid-1.rst, top-cts-6.rst, eco-1.rst, full-5.rst, eco-2.rst, full-6.rst, eco-3.rst, function-1.rst, test-slot-1.rst, full-7.rst, full-8.rst, full-9.rst, full-10.rst, eco-4.rst, full-11.rst, full-12.rst (with the probes and trials after it), eco-5.rst, full-13.rst and function-2.rst beside this table.
