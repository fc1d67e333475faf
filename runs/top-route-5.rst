top-route-5: the first routed top
=================================

The top of top-groute-3 (32.34 um band, commit fe9137e, on full-1's routed
tile) was taken on from its clock tree through ``route.tcl``, ``eco.tcl``
and ``final.tcl`` at 12 threads, the stage scripts run by hand in a build
folder of its own. The clean ``make signoff`` that was started beside it
(full-2, below) was stopped so that this run had the machine.

Global route and repair
-----------------------

The global route needed 4 extra iterations (2 min 14 s, 606,946 um), and
its clock arrivals are those of top-groute-3. Repair at global route::

    [INFO RSZ-0034] Found 498 slew violations.
    [INFO RSZ-0038] Inserted 713 buffers in 346 nets.
    setup SS   107 endpoints, -106.0 ps (u_remap/tile_preload[32])  ->  +5.7 ps
    hold FF    1,292 endpoints, -48.5 ps (u_remap/tile_preload[96]/SI)  ->  -6.1 ps, one endpoint
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses were scan paths from ``u_preload`` into ``u_remap``, whose
clock leaves lie at the early and the late end of the tree. After the
incremental global route, ``global_route_slack.rpt`` reads -38.5 ps of setup
at SS and -5.4 ps of hold at FF on ``core_clk``.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-3 (21.54 um band)
     - top-route-5 (32.34 um band)
   * - 0
     - 14,100 violations, 38.5 min
     - 10,822 violations, 21.5 min
   * - 1
     - 1,742 violations, 57.4 min
     - 1,225 violations, about 18 min
   * - end
     - stopped
     - 4 violations after 64 passes, 74 min in all

The four that stayed are M4 spacing violations where a wire reaches the
lowest pin of a spine SRAM that stands on top of another one::

    violation type: Metal Spacing
        srcs: inst:u_feeder/u_act1/u_ram net:u_feeder/act_rdata\[64\]
        bbox = (212.2000, 143.2800) - (212.2240, 143.3280) on Layer M4

The fakeram pins begin 48 nm above the macro's edge, and the macros of each
spine column were stacked edge to edge, so the wire to that pin lies 48 nm
from the obstruction of the macro below. The router tried them for 60
passes without change. One row now separates the macros of each column
(commit 5d1d19d); that floorplan passes the floorplan check but has not been
routed yet.

Extracted timing
----------------

The ECO stage extracted the routed top in a session of its own and read::

    SS: setup WNS -20.7 ps, TNS -88.1 ps; hold WNS -1.1 ps, TNS -1.1 ps
    TT: setup WNS 120.0 ps, TNS 0.0 ps; hold WNS 0.2 ps, TNS 0.0 ps
    FF: setup WNS 193.8 ps, TNS 0.0 ps; hold WNS -8.1 ps, TNS -22.5 ps

Its hold repair (3 ps margin) found 31 endpoints, brought them to +1.6 ps
and put one delay cell in front of an endpoint left over::

    ECO: 1 delay cells in front of endpoints left by repair_timing
    ECO: 26 cells new, moved or resized, 51 nets to reroute

The ECO stage repairs hold only, so the setup miss at SS stays.

The ECO stage's detailed route went through every pass of the design again
(39 violations after the first, 18 minutes each for the first two) and was
in its 60th pass with the same four violations left, 72 minutes into the
stage, when this record was written. The run therefore has no final
database, GDS or sign-off run yet. The ECO's route should be limited to the
regions it touched, since a full pass of the top costs as much as the change.

The project's own checks on the routed top
-------------------------------------------

The routed top was written out as a netlist (``route.odb``, taps left out)
and checked with the ECO stage's extracted SPEF and the routed tile's
netlist and SPEF. These figures are from before the ECO stage::

    PASS SLVT share 0.49% of 239900 cells (limit 35%)
    PASS clock insertion SS: core_clk insertion delay 540.7 ps (limit 595), skew 76.4 ps (limit 100)
    PASS clock insertion FF: core_clk insertion delay 338.9 ps (limit 595), skew 64.5 ps (limit 100)
    FAIL flat timing func SS: setup WNS -539.2 ps, hold WNS -1.1 ps
    FAIL flat timing func FF: hold WNS -8.1 ps
    PASS flat timing shift SS: setup WNS 367.2 ps, hold WNS 9.0 ps
    FAIL flat timing shift FF: hold WNS -2.3 ps

The TT runs of flat timing were not made. The setup miss is on ``tv_act``,
the test vector that ``u_test`` sends to every tile::

     623.2 v u_test/_0938_/Y (INVx8_ASAP7_75t_R)          fanout 8, 123.9 fF
    1817.6 v u_tile7/hold3132/Y (HB4xp67_ASAP7_75t_R)     1194.4 ps, slew 146.3 ps
    1866.0 v u_tile7/tv_act_q[17]$_DFF_P_/D               slack -539.2 ps

One inverter drives the bit to all eight tile pins on a wire of about 370
um, and the first cell inside each tile is a hold cell. The top's own timing
on the tile's Liberty view, with the same SPEF, gives this path as::

     623.2 v u_test/_0938_/Y (INVx8_ASAP7_75t_R)          124.0 fF
    1171.3 v u_tile7/tv_act[17] (mac_tile)                slew 1641.7 ps, 548.1 ps of wire
      -3.9     library setup time                         slack -11.5 ps

The view's setup time at the pin does not grow with the slew, while the
hold cell behind the pin takes 1,194 ps on that edge. No slew limit applies
at the tile's pins either, so repair at the top left the net alone. The miss
stands in ``signoff/pending`` under ``flat_timing``. A slew limit on the
tile's input pins in the top's flow constraints would have the repair
buffer such nets; it is not in yet.

full-2
------

``make -j3 signoff NUM_CORES=12`` on a clean clone of c081fc4 built and
signed off the tile again (make's ``mac_tile.rc`` is 0) and reached the top's
global route on the old outline. The clone was then brought to fe9137e, and
make, started again, rebuilt the top from its floorplan on the same tile.
Its detailed route was stopped in the first pass so that top-route-5 had
the cores and the memory (a top detailed route takes about 21 GB).
