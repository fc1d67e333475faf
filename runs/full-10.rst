full-10: the top again from its clock tree, on full-9's tile and placement
==========================================================================

This is not a clean ``make signoff``. The build folder was copied from
full-9 without the top's tree, route, ECO and final stages, and ``make -j3
NUM_CORES=12 SIGNOFF_CORES=12 signoff RUN=full-10`` ran in a clone of
47fb13b from 18:17 UTC, so that only the top's tree stage and what follows
were built again (the tile's GDS was streamed again and its sign-off run
again). Three ECO fixes came into the clone before the top's ECO stage ran
from them: fe5e3de (a swapped cell whose footprint changed goes back to its
master), 92d57b4 (the incremental global route starts ahead of the clock
balance) and 6ff79cf with f4614c4 (the delay cell in front of an endpoint is
found as its driver).

The first ECO stopped at 19:09 on its own delay-cell step::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR STA-0125] instance 'eco_hold_0' not found.

``insert_buffer`` had named the cell ``eco_hold_015417``, not the name it
was given, and this step had not run in any earlier build. The second start
of ``make`` (20:06) reran the tile's ECO as well, since ``eco.tcl`` is also
the tile's. It was stopped; the tile's ECO database it wrote was
byte-for-byte the one before (its ECO changes nothing), its final database
was restored from full-9, and ``make`` ran again from 20:17 with every stage
stamp held (``-o``), as the sign-off script does, so that only the top's ECO
and what follows it ran.

Tile
----

The tile's sign-off ran again on full-9's tile::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - report, core_clk at the top only
     - full-9
     - full-10
   * - tree stage, global route, SS
     - 482.1 to 577.4 ps, skew 95.3, port registers 69.1 ps
     - 501.1 to 560.0 ps, skew 58.9, port registers 21.4 ps
   * - route stage, global route, SS
     - 460.5 to 586.0 ps, skew 125.5, port registers 87.4 ps
     - 499.3 to 563.4 ps, skew 64.2, port registers 11.1 ps
   * - ECO, after its balance on the route's extraction, SS
     - 480.8 to 571.7 ps, skew 90.9, port registers 75.8 ps
     - 515.4 to 541.0 ps, skew 25.5, port registers 9.2 ps
   * - the same at FF
     - 289.3 to 358.2 ps, skew 68.9, port registers 45.0 ps
     - 297.0 to 347.2 ps, skew 50.2, port registers 24.6 ps

The ECO's balance::

    ECO clock: leaf means 473.1 to 541.6 ps, sinks 472.7 to 541.7 ps at SS, target 526.6 ps
    ECO clock: 0 of 768 leaves lie below another leaf
    ECO clock pass 1: step 18.0 ps, 938 delay buffers added and 0 removed on 662 leaves
    ECO clock pass 4: leaf means 515.7 to 540.4 ps, sinks 515.4 to 541.0 ps, 17.9 ps a stage

The route stage's detailed route was clean after seven passes (14,316,
2,258, 1,501, 56, 5, 5 and 0 violations). With the incremental global route
started ahead of the balance, every chain net had its guide::

    ECO: 0 nets with two or more pins have no guide

The ECO's repairs
-----------------

The route's extraction read setup -54.2 ps at SS and hold -14.1 ps at FF.
The repairs inserted 3 slew buffers, resized 7 cells for setup (+12.1 ps)
and inserted 3 hold buffers, which left one endpoint::

    ECO: HB4xp67_ASAP7_75t_R in front of u_packer/slot_count[0]$_SDFF_PN0_/D, hold 39.9 ps

No delay cell met both hold at FF and setup at SS on that endpoint, and the
step then keeps the largest. That is the ``out_ready`` path of full-6, and
the rule should keep the smallest cell that meets hold instead.

The reroute and the final stage
-------------------------------

The reroute was clean after seven passes, and no net was left without
wires. The ECO's extraction of it and the final stage read:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at SS / TT / FF
   * - after the repair, before the reroute
     - +12.1 ps
     - -0.5 ps at FF (one endpoint, then the delay cell)
   * - ECO's extraction of its reroute
     - -80.4 ps
     - -15.4 / -18.8 / -19.1 ps
   * - after the swaps (8 cells for setup, 3 for hold)
     - +7.3 ps
     - -19.1 ps at FF, 22 endpoints
   * - final stage's extraction
     - +7.4 ps
     - -15.4 / -25.8 / -34.7 ps

The setup miss after the reroute was the slot counter's path through the
HB4 cell. The final extraction read hold 15 ps worse at FF than the ECO's
own extraction of the same route, and the cause was found next: the swaps
ran inside an incremental global route, whose end took the wires off every
net of a swapped cell. The final stage's clock report::

    core_clk SS: 8218 sinks, arrival 482.4 to 551.8 ps, mean 526.0, skew 69.4, 456 port registers within 12.6 of the mean
    core_clk FF: 8218 sinks, arrival 284.7 to 349.9 ps, mean 321.1, skew 65.2, 456 port registers within 26.3 of the mean

So the port registers lie within the 30 ps limit at SS and FF in the top's
own report, and the reroute spread the top's sinks from 25.5 ps to 69.4 ps
at SS.

The hand-off's flat session stopped::

    Driver with loads and no parasitics: input362/Y
    Driver with loads and no parasitics: u_packer\/_3112_/Y
    ...
    Drivers without parasitics 151 (71 with loads), with part of their net missing 0
    FAIL flat session not loaded: 71 drivers with loads have no parasitics

``u_packer/_3112_`` drives ``net672``, which the final SPEF names in its map
but gives no section. A count on the final database found 71 nets with two
or more pins and no wires (``net580``, ``net362``, ``net672``,
``preload_values[200]`` and more), where the ECO's own check right after
its reroute had found none. These are the nets of the cells swapped after the
reroute, on the ``out_ready`` path among them. 40804af runs the swaps
outside the incremental global route and stops the ECO stage if any net has
no wires. ``make`` ended with exit status 2 at 20:57, so the top's sign-off
run and the own checks did not run, and the session ended before the fix
could be run.
