tile-route-1: the tile from placement to GDS
============================================

The first pass of the tile through scan stitching, clock tree, routing, fill
and GDS, on the placement of tile-place-1 (rebuilt this time with the same
figures, WNS -2.8 ps and TNS -22.5 ps). Every stage ran through make with 8
threads. The stages are ``scan_stitch.tcl``, ``cts.tcl``, ``route.tcl`` and
``final.tcl`` in ``flow/scripts``.

Scan
----

Two chains of 1,757 and 1,758 flops, stitched by location in bands of six
rows (``build/mac_tile/reports/scan_chains.rpt``). Each starts and ends at
the north end of the east edge.

Clock tree
----------

The builder made a macro tree for the 73 clock gates and a register tree for
the 1,147 ungated flops. Arrivals at the 3,515 flops, measured from the clock
pin as the port budgets take them::

    core_clk SS: 3515 sinks, arrival 215.8 to 259.8 ps, mean 228.0, skew 44.0, 458 port registers within 9.2 of the mean
    core_clk FF: 3515 sinks, arrival 122.3 to 149.6 ps, mean 132.4, skew 27.3, 458 port registers within 7.4 of the mean

Timing repair after the tree met setup (+4.0 ps at SS) and hold (+5.0 ps at
FF) with 955 hold buffers, and utilization rose from 59% to 63%.

Routing
-------

Global routing had no overflow (M2 at 64.7% of the capacity left by its 0.6
adjustment). Repair at global route, with 30% slew and 25% capacitance
margin, added 165 buffers and 575 hold buffers for the 10 ps hold margin that
``route.tcl`` keeps for flat timing at the top. Detailed routing converged in
seven iterations and 80 minutes::

    iteration   0     1     2     3    4    5    6
    violations  7421  1074  867   34   2    2    0

Most of the early violations were M2 end-of-line keep-out (333 of 867 after
the second iteration), which the router cleared in the third.

Result
------

Extracted with the platform's RC rules, with the kit's via resistances::

    SS: setup WNS 26.8 ps, TNS 0.0 ps; hold WNS 15.4 ps, TNS 0.0 ps
    TT: setup WNS 133.9 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
    FF: setup WNS 183.0 ps, TNS 0.0 ps; hold WNS 6.9 ps, TNS 0.0 ps
    core_clk SS: 3515 sinks, arrival 206.3 to 253.2 ps, mean 221.3, skew 46.9, 458 port registers within 10.2 of the mean
    core_clk FF: 3515 sinks, arrival 118.8 to 148.0 ps, mean 130.8, skew 29.2, 458 port registers within 11.9 of the mean

No slew, capacitance or fanout miss. Cell area 3,646 um², 64% of the core,
144,120 um of signal wire and 257,489 vias. The timing views written from the
routed database give the top an insertion delay of 167.3 to 228.1 ps at SS
and 105.5 to 140.4 ps at FF (the min and max clock tree path arcs).

.. image:: ../doc/images/mac_tile_routed.png
   :width: 120

The routed abstract differs from the placed one: wires reach into the
0.54 um margin on the west side, so the obstructions now start at x = 0.205
um. The top had been placed on the placed abstract, and is now rebuilt on the
routed one, or its wires could overlap the tile's.

The stitch and clock-tree stamps were refreshed by hand after this run,
because the scripts changed in ways that do not touch the tile (procedures of
the stitch script moved into ``scan_chains.tcl`` with a byte-identical result,
the SRAM clock pin handling of ``cts.tcl`` and the top's view paths in
``libraries.tcl``). A clean ``make signoff`` rebuilds all of it.
