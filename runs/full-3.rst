full-3: a clean make signoff, with the top restarted twice
==========================================================

``make -j3 signoff NUM_CORES=12`` was started on a clean clone of 02be8f8
with an empty build folder. It built the tile to GDS and its routed views,
and the tile's sign-off run passed again::

    SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.026813 hold_slack_ns=0.006875 power_mw=7.7096 wire_length_um=1.4412e+05

While the tile was built, top-signoff-1 found the top's clock slew and IR
misses, and the fixes for them (commit 0bcedcc) were in before the top's
floorplan started. Make was stopped once the tile's views were written, the
clone was brought to the new commit, and make was started again in the same
folder. Its content stamps left the whole tile as it was, so the tile's
figures above come from the first start.

The top was then started three times.

First attempt: slew limit in global placement
---------------------------------------------

With the design slew limit of 320 ps in the flow constraints (commit
02be8f8), timing-driven global placement pulled seven of the test-vector
flops of ``u_test`` east of x = 150 um, 250 um from the rest of their
``broadcast_clk`` tree (global placement at fe9137e had none there). That
tree became the slowest leaf, and balancing delayed everything to it::

    core_clk balance: slowest leaf wire9269 at 647.1 ps
    core_clk SS: 8218 sinks, arrival 514.9 to 631.1 ps, mean 595.1, skew 116.2, 456 port registers within 64.3 of the mean

The limit now applies only once every cell is placed (commit 8c8f89c), and
make was started again from the top's floorplan.

Second attempt: the south band
------------------------------

The clock tree came out with its slowest leaf at 533.7 ps (target 518.7 ps),
and the tree stage's own report, on placement parasitics, read::

    core_clk SS: 8218 sinks, arrival 386.7 to 522.4 ps, mean 484.6, skew 135.7, 456 port registers within 36.7 of the mean
    core_clk FF: 8218 sinks, arrival 229.8 to 327.8 ps, mean 291.9, skew 98.0, 456 port registers within 22.8 of the mean

Five flops (three ``u_remap/tile_weight`` bits and two ``u_test/tv_act``
bits) lay 50 to 100 ps before the rest on those estimates. That was not
followed further, because the global route did not converge: it was in its
38th extra iteration after 40 minutes when make was stopped. A global route
of three iterations on the placed top located the overflow (1,490) in the
south band's corner west of the spine, on ``u_drain`` and ``u_packer`` nets,
where the packer and the 258 result-stream registers under the spine meet
the drain network. The same route on the placement of top-route-5 had 250,
spread along the north band.

The south band was widened by 20 rows to 21.6 um (run top-place-10: the
floorplan through placement, then the same three-iteration route, read no
overflow), the outline became 431.12 × 224.1 um, and make was started again
from the top's floorplan (commit c7959b6).

Third attempt
-------------

The clock tree split 89 wide leaves and moved 198 leaf buffers. Its slowest
leaf was one of the split copies, and balancing took the tree to it::

    core_clk balance: slowest leaf clknet_split_3_buffer at 547.3 ps
    core_clk balance: target 532.3 ps, step 16.0 ps, 1190 delay buffers added and 0 removed on 709 branches

The global route converged after 5 extra iterations (1 min 55 s, 626,876
um), and on it the top's flops read::

    core_clk SS: 8218 sinks, arrival 502.4 to 593.7 ps, mean 534.9, skew 91.3, 456 port registers within 15.4 of the mean
    core_clk FF: 8218 sinks, arrival 297.7 to 355.5 ps, mean 325.0, skew 57.9, 456 port registers within 14.3 of the mean

The repair kept 40 ps of setup margin (WNS +40.2 ps at SS on the global
route) and left one hold endpoint. After the incremental route the top read
-2.1 ps of setup at SS and -11.7 ps of hold at FF, which the ECO stage is to
repair.

Feeding each split copy from the nearest net up its own tree, rather than
from the leaf's own input, was tried on the same placement. The slowest leaf
then became a drain chain leaf at 596.1 ps, because the copies loaded the
upper nets of the drain trees, so that change was not taken.

Detailed route and extraction
-----------------------------

The detailed route ended clean in 53 minutes, against four violations left
after 64 passes in top-route-5. The row between the stacked SRAMs removed
the M4 spacing violations at their pins:

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-5
     - full-3
   * - 0
     - 10,822 violations, 21.5 min
     - 6,038 violations, 19.4 min
   * - 1
     - 1,225 violations, about 18 min
     - 897 violations, 21.2 min
   * - end
     - 4 violations after 64 passes, 74 min
     - 0 violations, 53 min, 552,576 um

The ECO stage extracted the routed top in a session of its own::

    SS: setup WNS -29.8 ps, TNS -56.3 ps; hold WNS -4.9 ps, TNS -6.1 ps
    TT: setup WNS 154.4 ps, TNS 0.0 ps; hold WNS -7.0 ps, TNS -18.9 ps
    FF: setup WNS 207.2 ps, TNS 0.0 ps; hold WNS -15.3 ps, TNS -126.6 ps

Its hold repair (3 ps margin) found 56 endpoints and brought them to +3.0
ps with 14 cells::

    ECO: 0 delay cells in front of endpoints left by repair_timing
    ECO: 47 cells new, moved or resized, 94 nets to reroute

The ECO stage repairs hold only, so the setup miss at SS stays.

ECO stage and final database
----------------------------

The ECO stage's detailed route ended clean after three passes (67, 2 and 0
violations, 34 minutes). The final stage then read, on the layout it
extracted::

    SS: setup WNS -29.8 ps, TNS -56.3 ps; hold WNS 13.9 ps, TNS 0.0 ps
    TT: setup WNS 154.4 ps, TNS 0.0 ps; hold WNS 6.9 ps, TNS 0.0 ps
    FF: setup WNS 207.2 ps, TNS 0.0 ps; hold WNS 1.6 ps, TNS 0.0 ps

with 60,823 um² of cells at 64% of the top's own core. The first GDS stream
of the top stopped on an empty ``mac_tile`` cell: a comma inside the
Makefile's ``call`` had cut the tile's LEF and GDS off the stream's arguments
(fixed in commit 10fbf4b). Make was started once more in the same folder,
rebuilt only the GDS, and went on to the sign-off run.

The top's sign-off run
----------------------

``signoff run signoff/ramona_mac.toml -j 14 --record`` ran on the final
database and GDS in 51 minutes, most of it in DRC, with the project's own
checks beside it::

    SIGNOFF FAIL ramona_mac (not signed off): 26 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=-0.029838 hold_slack_ns=0.000534 power_mw=139.95 wire_length_um=5.5262e+05 die_area_um2=96614 cell_area_um2=6415.4

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, size, design, structure, bench, equiv, crossings, coverage, gatesim, parasitics, placement, corners, power, grid, mutants, rtl, exceptions, clocks, constrained, sdc, lvs, macros, routing, drc, levels, goals
     - pass
     - clocks 16 of 16 (the TT clock slew of top-signoff-1 is gone), routing 6 of 6, DRC 3 of 3 (3,033 s)
   * - slack
     - fail
     - setup -29.8 ps at SS on 2 endpoints (``u_remap/preload_ctx[0]`` to ``u_remap/tile_preload[87]``); hold passes by 0.5 ps
   * - electrical
     - fail
     - slew 431.1 ps against 320 ps on 3 pins (``u_remap/_1772_/A1``, ``u_remap/_1489_/B``, ``u_preload/_6405_/Y``)
   * - ir
     - fail
     - VDD 3.41% at ``u_feeder/u_act0`` (5.17% in top-signoff-1); VSS 14.5%, 102 mV, on the first row above the tiles

The VSS miss is new and local: 1,305 of 826,009 terminals lie over 2.5%,
nearly all in the one row at y = 192.78 um between x = 140 and 410 um, just
above the tiles. That rail behaves as if it were fed from its ends only. The
grid there has not been examined yet.

The project's own checks on the final netlists and parasitics of both
levels. The scan simulations are the sign-off script's; timing, insertion
and SLVT share were run by hand with the same scripts beside the sign-off
run, because the script's own runs of them were still queued behind the
scan simulations:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion SS
     - FAIL, insertion 621.3 ps (limit 595), skew 119.1 ps (limit 100), latest sinks ``u_preload/gen_ctx[6].gen_column[0]``
   * - clock insertion FF
     - PASS, 369.1 ps, skew 81.7 ps
   * - flat timing func SS
     - FAIL, setup -29.8 ps (the top's own miss; the ``tv_act`` miss of -539.2 ps is gone)
   * - flat timing func FF
     - FAIL, hold -3.4 ps on tile drain outputs into ``u_drain``
   * - SLVT share
     - PASS, 0.52% of 241,096 cells
   * - flat timing func TT, shift SS, shift FF
     - PASS (setup 151.1, 394.1 and 638.9 ps; hold 6.9, 25.6 and 2.8 ps)
   * - scan shift, tile
     - PASS, 2 chains, 3,515 flops, and the run with an open SI fails as it must
   * - scan shift, top and tiles
     - PASS, 20 chains, 36,674 flops (46 minutes)
   * - floorplan check, tile and top
     - PASS on full-3's placed databases
   * - four-state reset simulation
     - PASS, no control output unknown in 200 cycles after reset

The sign-off script had finished the scan simulations and their rejects
runs for the tile when this record was written, and was running the top's
rejects run. Its rejects runs of flat timing, insertion, SLVT share and the
floorplan check had not run in full-3. The four-state and floorplan rejects
run in CI on every landing.

The top's balance target came from its slowest leaf on the global route
(532.3 ps), and the extracted top flops at the end of that leaf's subtree
lie 28 ps later than on the global route. The insertion limit needs the
slowest leaf brought in, not more delay on the rest.
