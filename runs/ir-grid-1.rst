ir-grid-1: the top's static drop on full-3's placement
=====================================================

full-3's top sign-off run failed ``ir`` at 3.41% on VDD, at the spine SRAM
``u_feeder/u_act0``, and at 14.5% (102 mV) on VSS along one row at
y = 192.78 um, x = 140 to 410 um, just above the tiles. The limit is 2.5% at
the top.

Method
------

Each grid was rebuilt on full-3's ``cts.odb`` (placed, no signal wires) by
the grid commands of ``pdn_top.tcl`` after the old supply wires and pins had
been removed. The feed points came from ``scripts/power_sources.py`` on that
database, and ``analyze_power_grid`` ran with the instance powers of full-3's
sign-off run (its own ``ir/VDD.tcl`` and ``ir/VSS.tcl``), one net a session.
With full-3's grid this read 3.42% on VDD against sign-off's 3.41%, so the
figures compare. Sign-off's source boxes are 2 um wide and ours 1.6 um, which
put the VSS row at 11.8% against its 14.5%.

The VSS row
-----------

``pdn.log`` of full-3 has 34 lines like::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (309.1800 um, 192.7820 um) for VSS

The tiles' top edge is at 190.704 um and their placement halo is 2 um, so
the core grid's M5 straps start at 192.704 um. The first rail above is VSS at
192.78 um, and its M2 to M5 via stacks reach below the halo's edge, so pdngen
dropped them. That rail kept 5 of its 66 via stacks and was fed along 270 um
of M1 and M2 from its ends. A halo of 1.5 um above and below the tiles in the
tiles' grid (``-halo {3.0 1.5 3.0 1.5}``) gave no PDN-0195 and 66 stacks on
the rail.

Grids
-----

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst place
   * - full-3 (M5, M6 5.4 um, M7 10.8 um)
     - 3.42%
     - 11.81%
     - VSS row above the tiles
   * - h0: tiles' halo 1.5 um
     - 3.42%
     - 4.06%
     - spine SRAMs (``u_act0``, ``u_wgt1``)
   * - h4: h0, M5 2.7 um, M7 5.4 um
     - 2.35%
     - 2.58%
     - spine SRAMs
   * - h3: h0, M5 and M6 2.7 um
     - 2.17%
     - 2.41%
     - spine SRAMs
   * - h2: h0, M5 and M6 2.7 um, M7 5.4 um
     - 1.79%
     - 1.87%
     - spine SRAMs
   * - h1: h0, M5 and M6 2.7 um and M7 5.4 um in the SRAMs' own grid
     - no figure
     - no figure
     - PSM-0069, two SRAMs unconnected; not pursued

With h0, only the six spine SRAMs' own supply nodes were over 2.5%. Their
current enters through the M4 pins and the few M5 straps that cross them, so
the density of M5 and M6 mattered most.

Routing cost
------------

A global route of 30 iterations at most on each rebuilt ``cts.odb``, with the
flow's layer adjustments:

.. list-table::
   :header-rows: 1

   * - grid
     - extra iterations
     - overflow
     - wire
     - M5, M6, M7 use
   * - full-3
     - 4
     - 0
     - 626,950 um
     - 12.0%, 19.6%, 1.4%
   * - h2
     - 6
     - 0
     - 639,635 um
     - 13.3%, 20.2%, 2.1%

Grid h2 went into ``pdn_top.tcl`` with the halo. Detailed routing with it has
not been run yet.
