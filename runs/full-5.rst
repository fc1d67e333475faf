full-5: a clean make signoff with the clock, grid and ECO fixes
===============================================================

``make -j3 signoff NUM_CORES=12 SIGNOFF_CORES=12`` was started at 13:47 UTC
on a clean clone of cc7d3de with an empty build folder, on a machine of 15
cores and 47 GB. It carried everything that landed after full-3: the tiles'
grid halo and the denser top straps (ir-grid-1), the clock balance fixes
(top-cts-6, and a tile counted at its latest latency less 15 ps), and the
ECO stage's slew and setup repair with its DRT-1231 retry (eco-1). The clone
had no lock folder beside it, so the sign-off runs give ``lock`` as not
applicable; ``signoff lock`` on the project passes (0 of 2 locked files
changed).

Minutes from the start, as the stage logs were last written::

    tile   synth 1.0, placement 3.6, tree 5.2, route 53.2, ECO 54.8, final 55.5, views 56.9
    top    synth 0.7, floorplan 57.5, placement 67.2, tree 76.0, route 144.7, ECO 226.6, final 225.4 (failed)

The tile
--------

The tile's ECO found nothing to repair (``ECO: 0 cells new, moved or
resized``; extracted SS setup +25.3 ps, FF hold +6.9 ps), and its sign-off
run passed::

    SIGNOFF PASS mac_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.025309 hold_slack_ns=0.006919 power_mw=7.7102 wire_length_um=1.4413e+05

Its tree read 215.8 to 259.8 ps at SS (skew 44.0 ps) and 122.3 to 149.6 ps
at FF, port registers within 9.2 and 7.4 ps of the mean.

The top's clock tree
--------------------

::

    core_clk balance: slowest leaf clkbuf_leaf_5_u_drain\/gen_chain\[6\].chain_clk at 526.3 ps
    core_clk balance: target 511.3 ps, step 16.0 ps, 1182 delay buffers added and 0 removed on 670 branches
    core_clk SS: 8218 sinks, arrival 484.6 to 546.2 ps, mean 513.2, skew 61.6, 456 port registers within 17.6 of the mean
    core_clk FF: 8218 sinks, arrival 285.8 to 357.8 ps, mean 314.2, skew 72.0, 456 port registers within 21.9 of the mean

The first line of arrivals is the stage's last global route. The eight
tiles' leaves (pin plus latest latency less 15 ps) lay at 506.7 to 513.8
ps.

Route and the first ECO
-----------------------

The global route converged after 3 extra iterations (624,745 um); the
repair there kept 40.0 ps of setup at SS and left hold at +4.1 ps (FF,
RSZ-0064). The detailed route ended clean after seven passes (14,307, 1,767,
1,200, 27, 1, 1 and 0 violations, 44.5 min).

The ECO stage's extraction read::

    SS: setup WNS -122.1 ps, TNS -1459.3 ps; hold WNS -0.6 ps, TNS -0.6 ps
    TT: setup WNS 146.1 ps, TNS 0.0 ps; hold WNS -1.1 ps, TNS -1.1 ps
    FF: setup WNS 226.5 ps, TNS 0.0 ps; hold WNS -8.7 ps, TNS -51.2 ps

The setup miss lay on 46 endpoints of ``u_remap/tile_preload``, 162 ps
worse than global route's estimate. The new setup repair brought it to
+6.9 ps on the extracted parasitics (83 cells resized, 74 of them to a
faster threshold flavor, and one buffer), and the hold repair added 166
cells::

    final |       0 |      83 |        1 |      0 |     0 |    +0.0% |    6.948 |   -14644.5 |        0.0 |      0 | u_remap/tile_preload\[34\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 166 hold buffers.
    ECO: 248 cells new, moved or resized, 491 nets to reroute

The detailed route stopped in its first pass on a pin whose net had not
been touched::

    [ERROR DRT-1231] Pin u_loader/gen_beat\[2\].word\[35\]$_DFF_P_/SE does not have access point
    ECO: detailed route stopped on u_loader/gen_beat\[2\].word\[35\]$_DFF_P_/SE (DRT-1231), so the nets of u_loader/gen_beat\[2\].word\[35\]$_DFF_P_ are routed again

The second attempt routed the whole top again (15,090 violations after pass
0, 2,801 after pass 1) and ended after twenty passes with 713, a count that
had held at 713 to 722 over its last nine passes, in the north and south
bands (183 M4 shorts, 110 M2 shorts, 208 end-of-line keep-outs on M2 to
M5). The final stage then
stopped on the placement check::

    [WARNING DPL-0005] Overlap check failed (8).
     u_preload/_5079_ (AO21x1_ASAP7_75t_R) overlaps u_preload/_4702_ (BUFx4f_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The ECO had locked every cell that existed before it, the nine that the
setup repair had sized up among them, so the legalizer could not move them
off their grown footprints. The stage now locks only cells whose place and
master are unchanged (commit a1abf9c).

Restart from the top's ECO
--------------------------

The clone was brought to a1abf9c and make was started again in the same
folder at 17:33 UTC with ``-o build/mac_tile/eco.inputs -o
build/ramona_mac/cts.inputs``: the tile's ECO had changed no cell, so the
fix leaves its result as it was, and the top's clock stage differs from
a1abf9c's in comments only (``git diff cc7d3de a1abf9c --
flow/scripts/clock_top.tcl``). Only the top's ECO and what follows it ran
again. The legalizer now moved 248 cells (174 before), and the detailed
route stopped again on the same SE pin with DRT-1231, so the retry routed
the top again from its guides.

The second attempt's route ended after twenty passes with 807 violations
(15,231, 2,749, 2,145, 853, then 807 in every pass from the fifth), 560 of
them in the north band and 194 in the south band, on nets that the first
route had laid clean. The final stage passed its placement check this time,
and read on its own extraction::

    SS: setup WNS -15.7 ps, TNS -16.0 ps; hold WNS 14.8 ps, TNS 0.0 ps
    TT: setup WNS 146.5 ps, TNS 0.0 ps; hold WNS 11.4 ps, TNS 0.0 ps
    FF: setup WNS 223.7 ps, TNS 0.0 ps; hold WNS -0.4 ps, TNS -0.4 ps
    core_clk SS: 8218 sinks, arrival 452.4 to 526.9 ps, mean 493.8, skew 74.5, 456 port registers within 24.8 of the mean
    core_clk FF: 8218 sinks, arrival 268.8 to 344.3 ps, mean 301.0, skew 75.5, 456 port registers within 39.3 of the mean

with 60,843 um² of cells at 64% of the top's own core. Since the retry
routed every net again from its guides, the ECO's setup and hold repairs
were judged on wires that were then replaced.

The sign-off script's own checks
--------------------------------

The sign-off script calls make for each own check, and those calls did not
carry make's ``-o`` options: they found the tile's ECO stamp changed, ran
the tile's ECO (0 cells changed) and final stage again, two of them at once
(one stopped reading the other's half-written SPEF, STA-1670), wrote the
tile's views again and had started the top again from its floorplan when
they were stopped, at global placement. The sign-off run itself was left to
go on. The top's databases from the floorplan to global placement are
therefore those of this second pass, from the same inputs; the ones after
it, which sign-off reads, are the restart's. The own checks were then run by
hand, each through its make target with every stage stamp held (``-o``).

The top's sign-off run
----------------------

``signoff run signoff/ramona_mac.toml -j 12 --record`` ran on the final
database and GDS in 49 minutes (DRC 2,913 s)::

    SIGNOFF FAIL ramona_mac (not signed off): 25 passed; failed: ir; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=6435.5 wire_length_um=5.5392e+05 power_mw=139.8 period_ns=0.938 setup_slack_ns=-0.013167 hold_slack_ns=-0.000443 ...

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - ir
     - fail, only on its pending row
     - VDD 1.79%, VSS 1.86% (full-3: 3.41% and 14.5%); the row for the old
       miss is removed
   * - slack
     - open
     - setup -13.2 ps at SS on 2 endpoints (``out_ready`` to
       ``u_packer/slot_count[0]``); hold -0.4 ps at FF on 1 endpoint
       (``u_drain/gen_chain[7]`` to ``gen_chain[6]``, word 242)
   * - electrical
     - open
     - slew 351.2 ps against 320 ps on 3 pins (``u_feeder/_0549_/A``,
       ``u_feeder/u_act_east/act_out[9]$_DFF_P_/SI``, ``hold15018/Y``)
   * - drc, lvs, routing, clocks, grid, power, the rest
     - pass
     - DRC ran on 203 of the die's 1,012 windows and did not meet the
       router's 807 violations

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, tile
     - PASS (100 s), and the run with an open SI fails as it must (97 s)
   * - scan shift, top and tiles
     - PASS, 20 chains, 36,674 flops (1,993 s)
   * - four-state reset simulation
     - PASS, and the run without reset fails as it must (sign-off script)
   * - flat timing func SS
     - FAIL, setup -8.7 ps (``scan_in[0]`` to ``u_tile0/step_pre_q[24]``;
       ``out_ready`` to ``u_packer/slot_count[0]`` -6.9 ps)
   * - flat timing func FF
     - FAIL, hold -0.4 ps (``u_drain/gen_chain[7]`` to ``gen_chain[6]``)
   * - flat timing func TT, shift SS, TT, FF
     - PASS (setup 133.5, 394.9, 573.7 and 619.4 ps; hold 10.5, 17.3, 11.9
       and 7.0 ps)
   * - flat timing rejects (half period)
     - fails as it must: setup WNS -477.7 ps
   * - clock insertion SS
     - PASS, 568.1 ps (limit 595) and 82.3 ps of skew (limit 100) over
       36,345 sinks; latest ``u_tile4`` lane 5 registers, earliest
       ``u_remap/tile_weight[9]`` at 485.8 ps (full-3: 621.3 ps, 119.1 ps)
   * - clock insertion FF
     - PASS, 368.0 ps, 80.9 ps of skew
   * - clock insertion rejects (slow tile clock buffers)
     - fails as it must: 2,001.8 ps
   * - SLVT share
     - PASS, 0.48% of 241,250 cells; the all-SLVT tile fails as it must
   * - floorplan check, tile and top
     - PASS on the placed databases (the top's from the second pass
       described above); the drain pin on the north edge fails as it must
   * - scan shift rejects, top (one SI left open)
     - fails as it must (about 35 minutes)

What is open after full-5
-------------------------

* The ECO's detailed route: the same untouched SE pin lost its access point
  in both attempts, and the retry in the same session routed every net again
  from its guides instead of keeping the wires of the first route. The
  retry has to destroy only the named nets and keep the rest, or run in a
  session of its own, and the pin's neighbourhood has to be looked at.
* The slack and slew misses stand on the retry's wires, which no repair
  saw; on the first route's wires, the ECO's repairs had read +6.9 ps of
  setup at SS and +8.0 ps of hold margin at FF before routing.
* The sign-off script's own make calls have to run without rebuilding when
  make was started with ``-o``.
