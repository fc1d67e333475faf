full-9: a clean make signoff with the ECO's clock balance sized from the root
==============================================================================

``make -j3 NUM_CORES=12 SIGNOFF_CORES=12 signoff RUN=full-9`` in a fresh
clone of 161e609 with an empty build folder, from 16:08 to 18:04 UTC
(``make`` exit status 2). Against full-8 it carried two ECO fixes: the clock
leaves are sized from the root down, so that a leaf below an early one is not
pushed past the target, and nets left without a guide get a complete global
route before the ECO's reroute. The machine was faster than full-8's: the
tile's route took 22 minutes, and the top reached its ECO 85 minutes after
the tile's views.

Tile
----

The tile signed off again::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    figures: ... die_area_um2=5896.8 ... setup_slack_ns=0.026813 hold_slack_ns=0.006875

Its ECO found nothing to repair (``ECO: 0 cells new, moved or resized``).

The top's tree stage
--------------------

The tree stage's balance took its target from one slow leaf::

    core_clk balance: slowest leaf wire9110 at 566.8 ps
    core_clk balance: target 551.8 ps, step 16.0 ps, 1233 delay buffers added and 0 removed on 662 branches

``wire9110`` is one of two buffers that the tree builder's repair put on a
leaf net of the remap's operand gate: the leaf buffer at x = 303 um drove
five flops at x = 360 to 404 um and, through ``max_length9111`` and
``wire9110``, two flops (``u_remap/tile_weight[0]`` and ``[6]``) at x = 83
and 92 um. The wide-leaf pass skips a leaf that drives a buffer, so this
one was neither split nor moved. The target came out 57 ps above full-7's
(495.1 ps), and the six balance passes did not settle: each short global
route ended congested, and passes removed up to 227 buffers that the pass
before had added. The tree stage read::

    core_clk SS: 8218 sinks, arrival 482.1 to 577.4 ps, mean 551.2, skew 95.3, 456 port registers within 69.1 of the mean

The ECO's clock balance
-----------------------

Sized from the root down, the balance no longer overshot::

    ECO clock: leaf means 421.4 to 571.9 ps, sinks 416.1 to 571.9 ps at SS, target 556.9 ps
    ECO clock: 1 of 767 leaves lie below another leaf
    ECO clock pass 1: step 18.0 ps, 875 delay buffers added and 0 removed on 610 leaves
    ECO clock pass 2: step 16.0 ps, 125 delay buffers added and 0 removed on 125 leaves
    ECO clock pass 2: leaf means 486.1 to 571.9 ps, sinks 480.8 to 571.9 ps, 16.2 ps a stage
    ECO clock pass 3: step 16.2 ps, 0 delay buffers added and 1 removed on 1 leaves

The one nested leaf is the operand gate's leaf above ``wire9110``. Its own
five flops arrived at 421.4 ps, the two below it near the target, so it
could take only four stages (486.1 ps). Sized leaf by leaf as in full-8, it
would have taken eight and put the two flops below it some 65 ps past the
target, which is the likely cause of full-8's overshoot. Those five flops
drive tile pins, so they count as port registers, and the ECO's own clock
report read::

    core_clk SS: 8218 sinks, arrival 480.8 to 571.7 ps, mean 556.6, skew 90.9, 456 port registers within 75.8 of the mean

The fix belongs in the tree stage (below).

Nets without a guide
--------------------

The ECO's new check named the cause of full-8's 100 drivers without
parasitics::

    ECO: 45 nets with two or more pins have no guide
    ECO: no guide on core_clk_eco_delay_2
    ...
    ECO: after a complete global route, 0 nets with two or more pins have no guide
    ECO: 0 nets with two or more pins have no wires after the reroute

The clock balance makes its chains' nets before the incremental global
route starts, so a chain net whose two buffers the legalizer did not move
never got a guide, and the detailed router left it unrouted. The complete
global route gave every net a guide, and the reroute left none without
wires.

The ECO's repairs and the final stage
-------------------------------------

.. list-table::
   :header-rows: 1

   * - ECO step
     - setup WNS at SS
     - hold WNS at FF
   * - route's extraction
     - -27.9 ps
     - -11.1 ps
   * - after the clock balance
     - -32.1 ps
     - -23.3 ps
   * - after repair (18 hold buffers), before the reroute
     - +12.1 ps
     - +8.0 ps
   * - after the reroute (clean in seven passes)
     - -45.7 ps
     - -30.1 ps
   * - after three rounds of threshold swaps
     - +4.2 ps
     - -26.8 ps (156 endpoints)

The reroute took 38 ps of hold, mostly into ``u_remap/tile_preload`` from
the preload words. The worst path shows the corner problem behind it: the
launch clock passes twelve delay buffers of the tree stage's balance
(``core_clk_delay_201`` to ``212``) and arrives at 302.6 ps at FF, the
capture clock passes the operand gate's long net (``core_clk_delay_1236``
alone takes 80.4 ps) and arrives at 401.3 ps. Cell delay shrinks at FF and
wire delay does not, so branches balanced at SS with long buffer chains
arrive early at FF against branches whose delay is wire. Not yet fixed.

The swaps' ``repair_timing -sequence vt_swap`` sized four cells up as well
as swapping 34, on routed wires, and the final stage stopped on the
overlaps::

    [WARNING DPL-0005] Overlap check failed (2).
     u_preload/_4604_ (BUFx12f_ASAP7_75t_SL) overlaps u_feeder/load_slew8685 (BUFx16f_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

so the top's final stage, hand-off and sign-off did not run, and neither did
the own checks. fe5e3de puts a swapped cell whose footprint changed back to
its master.

The tree stage's fix
--------------------

47fb13b takes the builder's repair buffers off the leaf nets before the
wide-leaf pass, feeds a split or moved leaf from the nearest net that feeds
its tree's leaves, and measures each balance pass on a global route that
runs its congestion iterations to the end. Run on full-9's stitched
database (4 threads, beside the ECO), the tree stage read:

.. list-table::
   :header-rows: 1

   * - tree stage
     - full-9
     - 47fb13b on full-9's placement
   * - slowest leaf, target
     - 566.8 ps, 551.8 ps
     - 534.5 ps, 519.5 ps
   * - top sinks at SS
     - 482.1 to 577.4 ps, skew 95.3
     - 501.1 to 560.0 ps, skew 58.9
   * - port registers from the mean, SS / FF
     - 69.1 / 18.3 ps
     - 21.4 / 17.6 ps

A first try kept the short global route and fed only split copies from the
nearest net: the moved leaf kept its far input, arrived at 583.7 ps, and the
sinks spread from 494.6 to 582.0 ps. full-10 takes the top from this tree
stage on full-9's tile and placement.
