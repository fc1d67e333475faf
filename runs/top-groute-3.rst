top-route-4 and top-groute-3: the north band's crossing and the clock balance
=============================================================================

top-route-4: the rebuilt clock tree on the old outline
------------------------------------------------------

The top was rebuilt at c081fc4 on the routed tile of full-1 (the tile's
inputs are unchanged since then, and its ECO stage found nothing to do:
``ECO: 0 cells new, moved or resized, 0 nets to reroute``), with the tree's
root rule taken off every clock net (commit 8351dfd). The clock stage
balanced on short global routes in three passes (800, 592 and 0 delay
buffers) and ended with::

    core_clk SS: 8218 sinks, arrival 452.0 to 531.8 ps, mean 484.0, skew 79.8, 456 port registers within 31.4 of the mean
    core_clk FF: 8218 sinks, arrival 280.8 to 346.9 ps, mean 303.6, skew 66.1, 456 port registers within 34.5 of the mean

The second pass had measured 12.5 ps a stage and put mostly single buffers
on leaves, which cost about 25 ps each, so many leaves overshot the target
of 460.9 ps, and the stage had no way to take a buffer back.

The full global route then needed 60 extra iterations::

    [INFO GRT-0303] Global routing runtime = 01:34:23
    [INFO GRT-0018] Total wirelength: 659401 um

and the clock arrivals on it moved away from those of the short routes::

    core_clk SS: 8218 sinks, arrival 455.5 to 584.4 ps, mean 503.9, skew 128.9, 456 port registers within 64.3 of the mean
    core_clk FF: 8218 sinks, arrival 283.7 to 399.0 ps, mean 321.1, skew 115.3, 456 port registers within 68.0 of the mean

Repair found 704 slew and 23 capacitance misses, put 1,160 buffers into 485
nets and started on 633 setup endpoints at -363.0 ps
(``u_remap/tile_preload``). The run was stopped there once the cause below
was found.

The balance
-----------

The clock stage now lets a leaf whose mean lies more than half a stage past
the target give back the delay buffers that an earlier pass put at its
input, and runs four passes (commit a9b796d). On the same placed top it
added 800, 592, 4 and 14 buffers and removed 0, 25, 539 and 272, and ended
with::

    core_clk SS: 8218 sinks, arrival 435.7 to 496.1 ps, mean 460.3, skew 60.5, 456 port registers within 25.1 of the mean
    core_clk FF: 8218 sinks, arrival 266.1 to 327.6 ps, mean 288.9, skew 61.4, 456 port registers within 24.1 of the mean

The crossing above the spine's west corner
------------------------------------------

A global route of that tree, stopped after 30 extra iterations with the
congestion allowed, left 1,531 overflow. 1,157 of the overflowing cells had
no horizontal capacity at all: they lie over tile 3, the tile west of the
spine, which blocks M1 to M6. Seventeen nets still ran straight across it,
each over its full width (x = 159 to 193 um)::

    net:step_act_west[26]      61 cells  (159, 59) to (193, 59)
    net:weight_word[8]         61 cells  (159, 39) to (193, 39)
    net:write_data[111]        61 cells  (159, 101) to (193, 101)
    net:test_sel[5]            61 cells  (159, 103) to (193, 103)

The rest lay in the north band above the corner of tile 3 and the spine's
west strip (x = 180 to 200 um), over its full height. Every net between the
spine and the west half (activation, weight, preload, test vector, pattern
write data) crosses the band there, so the crossing was full. The router
pushes the wires over the tile into the band only as its penalty grows,
hence the 60 iterations, and the last of them moved the clock nets at the
corner: the guides of ``clknet_leaf_18_core_clk_north_regs``, which serves
input port registers, added up to 168 um more than twice the net's
half-perimeter of 61 um, and the loader's beat clocks 95 to 155 um.

The north band was widened by 40 rows, from 21.54 to 32.34 um, and the
outline is now 431.12 x 218.7 um (commit fe9137e).

top-groute-3: the wider band
----------------------------

Placement, scan, the clock stage and a full global route on the new outline
(4 threads, full-1's tile). The balance added 739, 73, 33 and 26 buffers and
removed 0, 150, 53 and 32. The global route needed 4 extra iterations::

    [INFO GRT-0303] Global routing runtime = 00:02:03
    [INFO GRT-0018] Total wirelength: 606946 um
    Total          5604818        927669           16.55%             0 /  0 /  0

and the clock kept the balance that the short routes had given::

    core_clk SS: 8218 sinks, arrival 452.7 to 518.9 ps, mean 486.4, skew 66.2, 456 port registers within 18.2 of the mean
    core_clk FF: 8218 sinks, arrival 276.8 to 322.0 ps, mean 299.4, skew 45.2, 456 port registers within 18.7 of the mean

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4 (21.54 um band)
     - top-groute-3 (32.34 um band)
   * - extra iterations of the global route
     - 60
     - 4
   * - global route time
     - 94 min
     - 2 min
   * - wire length
     - 659,401 um
     - 606,946 um
   * - core_clk skew at SS on the global route
     - 128.9 ps
     - 66.2 ps
   * - port registers from the mean, SS and FF
     - 64.3 and 68.0 ps
     - 18.2 and 18.7 ps

The die grows by 4,656 um² (5.2%). The bump feed points were written again
for the taller grid (9 x 5 bumps in place of 9 x 4).
