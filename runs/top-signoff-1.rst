top-signoff-1: the first sign-off run on a routed top
=====================================================

The routed top of top-route-5 (``route.odb``, before its ECO stage, on
full-1's routed tile) was taken through ``final.tcl`` and the GDS stream at
commit 7bbb861 in a build folder of its own, and the sign-off command was run
on it with every check but the function group's bench, coverage and mutants
and the DRC deck::

    signoff run signoff/ramona_mac.toml -j 4 --only gatesim,logic,layout,lvs,timing,project

The run took 33 minutes. DRC was started on its own at ``-j 2`` and stopped
after 40 of its 194 windows (52 minutes), so it gave no verdict. From those
windows, a DRC run at the top will take about an hour at 8 cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - size, equiv, grid, placement, electrical, parasitics, corners, lvs, power, exceptions, constrained, sdc, macros, gatesim, rtl, levels
     - pass
     - lvs 968 s, gatesim 24 of 24 runs
   * - structure
     - fail
     - 15 unread inputs not listed (``desc_data[61:48]``, ``ahb_htrans[0]``)
   * - crossings
     - fail
     - 645 crossings with no ``[[crossing]]`` entry
   * - slack
     - fail
     - setup -20.7 ps at SS (11 endpoints), hold -8.1 ps at FF (9 endpoints)
   * - clocks
     - fail
     - clock slew 69.8 ps at TT against 60, 35 of 8,554 flop clock pins
   * - ir
     - fail
     - 5.17% on VDD and 5.28% on VSS against 2.5%, at ``u_feeder/u_wgt1``
   * - routing
     - fail
     - the four M4 spacing violations of top-route-5
   * - goals, record
     - error
     - the bench was not run, and ``runs/signoff.csv`` had no row for the top

Structure and crossings
-----------------------

The top's configuration had no list of unread inputs and no crossing
schemes. Descriptor bits 61:48 belong to neither kind of descriptor, and the
slave reads only bit 1 of the transfer type. The crossings are the two
toggle handshakes between the AHB slave and the core registers, the held
data behind them (``status_*`` into ``mirror_*``, ``write_kind`` and
``write_value``), and each domain's registered reset into the other's
in-reset flag. With those entries (commit e45aea3), a run of the two checks
on the same netlist passed (structure 7 of 7, crossings 6 of 6).

Clock slew
----------

The pins over 60 ps sat on two kinds of leaf. The builder left the buffer of
one leaf of ``u_core_regs/snapshot_clk`` 50 um from its 15 flops, and one
leaf of the spine's register tree took flops at x = 198 um and at x = 263 um.
Asking the builder for clusters of 12 sinks within 30 um changed neither
leaf. The top's clock script now moves every leaf buffer to the middle of
its flops and splits a leaf wider than 30 um at its widest gap, the far group
taking a copy of the buffer (commit 0bcedcc). On the same placement, with
placement parasitics at TT:

.. list-table::
   :header-rows: 1

   * - clock tree
     - worst flop clock slew
     - pins over 55 ps
     - skew at SS
     - port registers from the mean, SS and FF
   * - as in top-route-5
     - 85.1 ps
     - 81
     - 92.9 ps
     - 49.5 ps, 35.2 ps
   * - wide leaves split (85 splits, 209 buffers moved)
     - 41.9 ps
     - 0
     - 75.8 ps
     - 27.6 ps, 27.2 ps

This tree has not been routed yet.

Static IR drop
--------------

The drop is worst on the spine's SRAMs and about 20 mV across the whole
spine, against 4 to 14 mV over the tiles. The currents that the analysis
wrote showed the largest drops per segment on M7 (13.8 mV), M9 (13.2 mV),
M6 (8.9 mV) and M8 (8.1 mV) in the spine. The grid of the routed database was
rebuilt with changed straps, the feed points were derived again with
``scripts/power_sources.py``, and OpenROAD's static analysis was run on VDD
with the sign-off run's instance powers:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop on VDD
   * - as built (1.6 um M8 and M9 at 21.6 and 16.2 um pitch over the die)
     - 5.15%
   * - M8 and M9 at 10.8 and 8.1 um pitch
     - 3.81%
   * - the same, straps 2.0 um wide (the widest that M8 allows)
     - 3.49%
   * - the same, with M7 straps at 5.4 um pitch over the SRAMs
     - 3.63%
   * - the same, with M5, M6 and M7 straps of their own over the SRAMs
     - failed, the SRAMs' M4 pins lost their vias
   * - the third grid with M7 at 5.4 um pitch over the whole die
     - 2.82%
   * - the same, with M5 and M6 at 2.7 um pitch over the whole die
     - 1.80%

The third grid went into the flow (commit 0bcedcc), because M8 and M9 carry
no signals. It still misses the 2.5% limit, and what is left lies in M6 and
M7 over the SRAMs and in the SRAMs' own M4 pins (7.6, 8.1 and 3.9 mV at the
worst segments). The last two grids meet the limit but take a fifth of the
M7 tracks over the tiles, where the top's long wires run, and as much of M5
and M6 in the top's logic. Their effect on routing has not been tried.

Slack and routing
-----------------

The setup and hold misses are those that the ECO stage of top-route-5 was
to repair, and the global-route repair of the top now keeps 40 ps of setup
margin (commit 02be8f8). The four M4 violations are those that the row
between the stacked SRAMs (commit 5d1d19d) should clear.
