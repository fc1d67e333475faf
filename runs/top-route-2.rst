top-route-2, top-place-8 and top-cts-4: the first route through repair
=======================================================================

top-route-2: route on the rebuilt top-cts-3
-------------------------------------------

Commit db4b33c, the top rebuilt from its clock tree with the renamed clock
buffers, routed with ``route.tcl`` at 8 threads. The global route cleared
its overflow after 44 extra iterations in 42.5 minutes (M2 25.2%, M4 29.4%).
Repair with the routed estimates found 655 slew and 9 capacitance misses and
put 907 buffers into 436 nets. Setup and hold at global route::

    setup SS   -286.2 ps (u_tile0/scan_in[1])  ->  -94.4 ps after repair, 251 endpoints
    worst after repair: u_packer/u_out_gate/u_icg/ENA
    hold FF    1,862 endpoints, -111.7 ps (u_remap/tile_preload[96])  ->  -55.6 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair put in only 18 buffers. The detailed placement that follows then
stopped::

    [ERROR DPL-0036] Detailed placement failed on wire12298.

``wire12298`` is a repair buffer on a wire that crosses the spine. It was
placed over an SRAM, and the legalizer's default window of 100 rows did not
reach a free site. ``route.tcl`` now calls ``detailed_placement
-max_displacement {500 400}``, the window that placement uses, and writes
``global_route.odb`` with arrival and hold reports once the global route is
done, so that a later stop does not cost the global route again (commit
52e20d8).

The output packer
-----------------

The worst setup endpoint in top-route-1 and 2 was the enable of the packer's
output clock gate, which depended on ``out_ready`` through logic, while its
gate was clocked early. ``out_data`` now loads through a plain enable with no
clock gate, and each slot's gate is enabled by the arrival of a word for that
slot alone, so no gate enable depends on ``out_ready`` (commit 0aedf06,
listed in the specification's RTL freeze section). The bench (16 runs),
coverage and mutants passed again with the same four survivors as in
function-1. The top's cell area after synthesis went from 11,205.6 to
11,237.9 um².

top-place-8 and top-cts-4
-------------------------

The top rebuilt at 0aedf06 placed at WNS 0.0 ps with ideal clocks. The
clock tree (``clock_top.tcl``, arrivals from placement estimates) gave::

    SS: setup WNS +4.0 ps; hold WNS +7.0 ps
    FF: hold WNS +4.6 ps
    core_clk SS: 8218 sinks, arrival 435.0 to 490.7 ps, mean 465.9, skew 55.7, 456 port registers within 20.2 of the mean
    core_clk FF: 8218 sinks, arrival 264.2 to 311.7 ps, skew 47.5, port registers within 18.9
    fabric_clk SS: 82.1 to 96.9 ps

Setup and hold met after the tree for the first time at the top.

Clock arrivals on a global route
--------------------------------

A global route of three congestion iterations on the top-cts-4 database (3
minutes), with parasitics from that route, moved the clock arrivals well
away from the estimates that the tree had been balanced on::

    core_clk SS: arrival 469.4 to 556.6 ps, mean 498.5, skew 87.3, port registers within 35.4 of the mean
    core_clk FF: arrival 289.7 to 360.4 ps, skew 70.7, port registers within 38.6

.. list-table:: Mean shift of each branch, placement estimate to global route, SS
   :header-rows: 1

   * - branch
     - shift (ps)
   * - north band registers
     - +60.3
   * - west zone (registers, gates)
     - +54.1, +54.8
   * - south band 1 and 2
     - +35
   * - north band gates
     - +31.9
   * - south band 0
     - +25.5
   * - spine gates, registers
     - +17.5, +10.8

The root net is a star of long wires and the delay chains of the early
branches start with a BUFx4f after a long wire (``core_clk_delay_5``, 95.8 ps
at FF), so the estimate's wire model misses most on the long branches. The
worst hold on that route was -36 ps, between the north band's gated and free
branches, whose arrivals were 93 ps apart at FF. ``clock_top.tcl`` now
measures each balancing pass on a short global route (three congestion
iterations) instead of placement estimates, and writes the last pass's
arrivals to ``reports/cts_clock_groute.rpt`` (commit ecf8741). That change
has not yet been through a full clock tree stage on the design; the first
run with it is the clean ``make signoff``.

Runs lost
---------

Three runs that were going when the machine was shut down left nothing
behind: the route of top-cts-4 with the previous ``route.tcl`` (global route
done in 54 minutes with no overflow and 665,927 um of wire, stopped in
repair), the route of the same database with the widened legalizer window,
and the clock tree with global-route balancing. Their figures are not
recorded.
