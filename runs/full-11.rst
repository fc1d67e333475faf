full-11: a clean ``make signoff`` with the ECO in rounds
=======================================================

``make -j3 NUM_CORES=11 SIGNOFF_CORES=11 signoff RUN=full-11`` ran in a
fresh clone of f5672b3 with an empty build folder, from 21:59 to 01:07 UTC
(make exit status 2). It brought in two changes since full-10:

- 9476354: the ECO works in rounds. After each reroute the routed database
  is extracted and repaired on its own wires; only the nets a round touches
  get new guides, and up to three rounds run. The delay-cell step keeps the
  smallest cell that meets hold and setup, else the largest that keeps
  setup, else none (full-10 kept an HB4 on the slot counter).
- f5672b3: the route, ECO and final stages read the SDC once the
  parasitics are in. The port budgets' reference register is picked from
  the timing when the SDC is read, and in full-10's ECO the early reference
  at FF stood at 288.1 ps against 298.5 ps on the same wires read in
  sign-off's order.

A first start at 9476354 (21:41) was stopped in the tile's route stage when
the second change was found; its build folder was removed.

Tile
----

Unchanged from full-9 to the ps::

    SS: setup WNS 26.8 ps, TNS 0.0 ps; hold WNS 14.6 ps, TNS 0.0 ps
    FF: setup WNS 187.3 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
    core_clk SS: 3515 sinks, arrival 205.8 to 253.7 ps, mean 221.3, skew 47.9, 458 port registers within 9.9 of the mean
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

Its ECO changed no cell (``ECO round 1: no cell changed, the round ends the
ECO``).

Top: tree and route
-------------------

.. list-table::
   :header-rows: 1

   * - report, core_clk at the top only
     - full-11
   * - tree stage, placement estimate, SS
     - 467.3 to 567.4 ps, skew 100.1, port registers 37.3 ps
   * - route stage, global route, SS
     - 530.4 to 598.2 ps, skew 67.8, port registers 15.9 ps
   * - ECO balance on the route's extraction, SS (leaf means)
     - 560.2 to 584.3 ps, target 569.3 ps, 1,331 delay buffers
   * - final stage, SS
     - 557.0 to 609.9 ps, mean 571.1, skew 52.9, port registers 15.4 ps
   * - final stage, FF
     - 325.4 to 371.6 ps, mean 346.0, skew 46.2, port registers 18.3 ps

The tree came out about 40 ps later than full-10's on full-9's placement
(global route 499.3 to 563.4 ps there). The slowest leaves on the route's
extraction were those of the ``u_remap/operand_clk`` gate (577.9 to
584.3 ps), and the ECO's balance, whose target lies 15 ps before the
slowest leaf, brought every other leaf up to them.

The route stage's detailed route was clean after seven passes (14,466,
2,137, 1,615, 40, 2, 2 and 0 violations).

Top: the ECO in rounds
----------------------

::

    ECO route stage's extraction: setup WNS -46.9 ps at SS, hold WNS -2.2 / -0.2 / -11.9 ps at SS / TT / FF
    ECO round 1, repaired before its reroute: setup WNS 15.7 ps at SS, hold WNS 8.3 / 8.2 / 8.0 ps at SS / TT / FF
    ECO round 1: 1931 cells new, moved or resized, 3186 nets to reroute
    ECO round 1, its reroute extracted: setup WNS -9.7 ps at SS, hold WNS 6.4 / 2.0 / -2.1 ps at SS / TT / FF
    ECO round 2, repaired before its reroute: setup WNS 14.3 ps at SS, hold WNS 10.3 / 9.5 / 8.0 ps at SS / TT / FF
    ECO round 2: 68 cells new, moved or resized, 135 nets to reroute
    ECO round 2, its reroute extracted: setup WNS 13.1 ps at SS, hold WNS 8.5 / 10.1 / 5.3 ps at SS / TT / FF

Round 1 inserted 9 slew buffers, resized 125 cells and inserted 480 hold
buffers; round 2 resized 11 cells and inserted 58 hold buffers. The first
reroute took 25 ps of setup and 10 ps of hold from the repair; the second,
which touched 135 nets, took 1.2 ps of setup and 2.7 ps of hold. Both
detailed routes ended clean (seven passes each, the first at 15,721 and
15,659 violations). No net was left without a guide or without wires, no
delay cell was needed, and the swaps had nothing to do. The final stage read
the same figures as the ECO's last extraction::

    SS: setup WNS 13.1 ps, TNS 0.0 ps; hold WNS 8.5 ps, TNS 0.0 ps
    TT: setup WNS 154.3 ps, TNS 0.0 ps; hold WNS 10.1 ps, TNS 0.0 ps
    FF: setup WNS 216.1 ps, TNS 0.0 ps; hold WNS 5.3 ps, TNS 0.0 ps

Design area 61,227 um², 64% (tiles and macros included).

Top: sign-off
-------------

The hand-off was built (``PASS manifest: 21 files, run full-11``), and the
top's sign-off passed every check but one::

    FAIL  slack        36 of 37 items passed, 341 s
            fail pending/*: nothing fails under the pending row ramona_mac:slack: remove the row
    SIGNOFF FAIL ramona_mac (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

The only failing item was signoff/pending's row for full-10's hold miss,
which full-11 had closed. d646181 removed that row (and the met
port-register row), and the top's sign-off was run again on the same
build (``signoff run signoff/ramona_mac.toml -j 11 --record`` in the
clone, with signoff/pending of d646181), from 01:15 to 01:45 UTC::

    PASS  ir           2 of 2 items passed, 723 s
    PASS  drc          3 of 3 items passed, 1293 s
    figures: ... setup_slack_ns=0.013052 hold_slack_ns=0.005333 timed_endpoints=39570 exceptions=10 excepted_endpoints=1248 max_delays_ns=0.938
    SIGNOFF PASS ramona_mac: 30 passed; not applicable: frozen, antenna, rebuilt, record

Static IR drop read 1.80% on VDD and 1.87% on VSS (limit 2.5%); the
port registers lay within 15.4 ps (SS), 13.5 ps (TT) and 18.3 ps (FF) of
their mean in sign-off's clocks check; the gate-level runs of all twelve
bench runs passed on the synthesized and the final netlists. runs/signoff.csv
holds this run's figures for the top and make's run's for the tile.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, shift mode
     - pass: setup +389.9 ps at SS, hold +7.6 ps at FF, +12.7 ps at TT, +19.8 ps at SS
   * - flat timing, functional mode
     - setup +13.1 ps at SS passes; hold misses: -8.4 ps at FF, -7.9 ps at SS, -1.2 ps at TT
   * - clock insertion over all sinks of both levels
     - SS 652.2 ps against 595 ps (a miss), skew 95.2 ps; FF 396.7 ps, skew 51.8 ps
   * - port registers at the top
     - 15.4 ps at SS, 18.3 ps at FF (limit 30)
   * - SLVT share
     - 0.58% of 244,590 cells
   * - floorplan, four-state reset
     - pass
   * - scan shift, all 20 chains of the top (36,674 flops) and both chains of the tile
     - pass (1,346 s and 50 s)
   * - each check's reject case
     - every one failed on its bad input, as it should

The flat hold misses are tile 7's drain outputs into ``u_drain/gen_chain[7]``
(five endpoints under zero at FF). On the worst, the top's own timing on
the tile's FF view reads +8.6 ps, and flat timing -8.4 ps, with the same
capture clock (386.7 ps). In the top's timing the tile's pin ``core_clk``
sees 202.3 ps, the view's arc to ``drain_data[208]`` takes 200.7 ps, and
the data reaches the register's D at 404.5 ps. In flat timing the launch
register inside the tile is clocked at 310.0 ps, and the flop, an inverter
and the output buffer bring the data to D at 387.4 ps. So the tile's FF
view hides 17 ps of hold at the top, twice what the ECO's 8 ps margin
allows for. In the tile alone at FF (its final database and SPEF, the
flow SDC read as for the views), the path from ``core_clk`` to
``drain_data[208]`` arrives at 185.3 ps early and 216.6 ps late, with the
SDC's 5% derates. The view's arc, 200.7 ps at the top with the top's early
derate applied, lies between the two: the view does not carry the early
path, so the top's hold through a tile output counts a later arrival than
flat timing does. The view's table for that pin reads 212.5 ps at 5.76 fF
(fall 213.1 ps). A second FF view written from the same session with
``set_timing_derate -late 0.95`` added came out with the same table to the
last digit, so ``write_timing_model`` takes no derate, and its arc is the
late path's delay without derates. A fix has to make the top's hold repair see the
early path (a view for hold written from it, or a margin on paths out of
the tiles that this gap sets); none was run in this session.

The insertion miss follows from the tree: the top's sinks reach 609.9 ps at
SS in the final stage, and the own script, which takes the late arrival,
reads 652.2 ps. full-7's tree gave 554.8 ps there.

So the top's sign-off passes, and two own checks miss: flat hold in the
functional mode and the insertion delay at SS. Both stand in
signoff/pending with their figures. The release run was not made.
