full-12: a clean ``make signoff`` with the fed trunk and the tile views' early derate
===================================================================================

``make -j3 NUM_CORES=11 SIGNOFF_CORES=11 signoff RUN=full-12`` ran in a
fresh clone of 0e4c38e with an empty build folder, from 04:35 to 07:47 UTC
(make exit status 0: both levels SIGNOFF PASS, 16 own checks passed, two
open and listed in signoff/pending, none failed). A first start of the same
commit at 03:57 ended when its machine was shut down, in the tile's route
stage; its build folder did not survive. The run brought in two changes
since full-11, both in 0e4c38e:

- The top's tree stage (``flow/scripts/clock_top.tcl``): the root, both
  spine buffers and the south buffer drive only buffers beside them, one
  for each load more than 15 um away (BUFx16f); every ``core_clk`` clock
  gate takes ICGx4 in place of the ICGx2 that synthesis maps; a leaf takes
  as many delay stages as bring its mean nearest the target without
  passing it; and each balance pass reroutes globally only the nets that
  its delay buffers and the legalizing touched.
- The top's SDCs derate the tile views' arcs by 0.83 early.
  ``write_timing_model`` writes the late analysis's arcs without derates.
  Over the 2,128 tile outputs on full-11's final databases, hold on the
  views read 8.3 to 9.5% of the view's arc later than flat timing (19.6 ps
  at most at FF, 26.5 ps at TT, 37.4 ps at SS), so the top's hold repair
  needs the arcs at 0.855 (FF), 0.843 (TT) and 0.834 (SS) of the view's at
  most. With 0.83 the top's own timing read -16.7 ps on tile 7's
  ``drain_data[208]`` path at FF on full-11's databases, where flat timing
  reads -8.4 ps. A flat session has no ``mac_tile`` cell and sets no such
  derate.

The tree changes were tried first on full-11's placement, in a checkout of
their own, up to the route stage's global route: the slowest leaf before
the balance came out at 555.6 ps (full-11: 563.4 ps), 13 of 771 leaves
ended more than 10 ps past the target (full-11: 190), and setup after the
global route's repair read -27.0 ps (full-11: -42.1 ps).

Tile
----

::

    SS: setup WNS 25.7 ps, TNS 0.0 ps; hold WNS 16.2 ps, TNS 0.0 ps
    TT: setup WNS 139.0 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    FF: setup WNS 187.1 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record

No input of the tile changed since full-11, whose figures were 26.8 ps of
setup at SS and 144,091 um of wire; full-12 reads 25.7 ps and 144,122 um.
The machine was replaced between the two runs; the cause of the difference
was not looked for. The tile's ECO changed no cell.

Top: tree
---------

The tree stage fed 10 far loads of the root, 3 of ``core_clk_spine_1``,
4 of ``core_clk_spine_2`` and 5 of the south buffer. On its short global
route the slowest leaf before the balance was ``clknet_split_4_buffer``
(one flop of drain chain 1) at 541.8 ps, the target 526.8 ps, and after six
passes the leaves lay from 507.7 to 542.9 ps, three of 768 more than 10 ps
past the target.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the top only, SS
     - full-11
     - full-12
   * - tree stage, placement estimate
     - 467.3 to 567.4 ps
     - 463.1 to 521.4 ps
   * - route stage, global route
     - 530.4 to 598.2 ps
     - 498.9 to 570.8 ps
   * - ECO balance on the route's extraction (leaf means)
     - 560.2 to 584.3 ps, target 569.3 ps, 1,331 delay buffers
     - 543.6 to 568.0 ps, target 553.0 ps, 1,692 delay buffers
   * - final stage
     - 557.0 to 609.9 ps, skew 52.9 ps
     - 531.3 to 573.8 ps, skew 42.5 ps

The route stage's detailed route was clean after five passes (14,193,
2,264, 1,454, 41 and 0 violations).

Top: the ECO in rounds
----------------------

::

    ECO route stage's extraction: setup WNS -68.1 ps at SS, hold WNS -13.5 / -10.2 / -11.2 ps at SS / TT / FF
    ECO round 1, repaired before its reroute: setup WNS 13.0 ps at SS, hold WNS 9.6 / 9.6 / 8.0 ps at SS / TT / FF
    ECO round 1: 2190 cells new, moved or resized, 3124 nets to reroute
    ECO round 1, its reroute extracted: setup WNS 3.3 ps at SS, hold WNS 4.2 / -2.4 / -3.9 ps at SS / TT / FF
    ECO round 2, repaired before its reroute: setup WNS 12.5 ps at SS, hold WNS 11.6 / 9.4 / 8.0 ps at SS / TT / FF
    ECO round 2: 97 cells new, moved or resized, 197 nets to reroute
    ECO round 2, its reroute extracted: setup WNS 16.4 ps at SS, hold WNS 10.9 / 9.0 / 4.7 ps at SS / TT / FF

Round 1 inserted 10 buffers for slew and load and 471 hold buffers and
resized 29 cells (24 of them threshold swaps); round 2 inserted 95 hold
buffers and swapped 2 cells. Both detailed routes ended clean (the
first pass at 14,753 and 14,876 violations). The hold figures at FF count
the tiles' arcs at 0.83 early; the route stage's extraction read
-11.2 ps there, against -11.9 ps in full-11 without that derate. The
final stage::

    SS: setup WNS 16.4 ps, TNS 0.0 ps; hold WNS 10.9 ps, TNS 0.0 ps
    TT: setup WNS 159.5 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps
    FF: setup WNS 218.7 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps

Design area 61,142 um², 64% (tiles and macros included).

Top: sign-off
-------------

The hand-off was built (``PASS manifest: 21 files, run full-12, commit
0e4c38e6e9ad (modified tree)``; the one modified file was runs/signoff.csv,
which the tile's sign-off had just written with ``--record``)::

    PASS  slack        36 of 36 items passed, 329 s
    PASS  clocks       16 of 16 items passed, 529 s
    figures: ... setup_slack_ns=0.016439 hold_slack_ns=0.00474 timed_endpoints=39570 exceptions=10 excepted_endpoints=1248 max_delays_ns=0.938
    SIGNOFF PASS ramona_mac: 30 passed; not applicable: frozen, antenna, rebuilt, record

Static IR drop read 1.80% on VDD and 1.87% on VSS at the top (limit 2.5%)
and 0.31% in the tile; the three faults were caught; the gate-level runs
of all twelve bench runs passed on the synthesized and final netlists.
runs/signoff.csv holds this run's figures for both levels.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - full-11
     - full-12
   * - flat timing, shift mode
     - pass
     - pass: setup +367.7 ps at SS, hold +0.8 ps at FF, +2.3 ps at TT, +9.7 ps at SS
   * - flat timing, functional mode
     - hold -8.4 ps at FF, -7.9 ps at SS, -1.2 ps at TT (tile 7's drain outputs)
     - hold -4.6 ps at SS, -2.3 ps at TT, -0.2 ps at FF (``desc_data[35]`` into ``desc_beat_data[35]``); setup +16.4 ps at SS
   * - clock insertion over all sinks of both levels
     - SS 652.2 ps (a miss), skew 95.2 ps; FF 396.7 ps
     - SS 615.4 ps (a miss), skew 70.2 ps; FF 386.6 ps, skew 59.7 ps
   * - port registers at the top
     - 15.4 ps at SS, 18.3 ps at FF
     - 10.7 ps at SS, 21.3 ps at FF (limit 30)
   * - SLVT share
     - 0.58%
     - 0.57% of 243,847 cells
   * - scan shift (20 chains of the top, both of the tile), floorplan, four-state reset
     - pass
     - pass
   * - each check's reject case
     - every one failed on its bad input
     - every one failed on its bad input

The derate closed the tile outputs: ``u_drain/gen_chain[7]`` is no longer
among the flat misses. The flat misses are now inputs into the top's port
registers: ``desc_data[35]``, ``[34]`` and ``[43]`` at SS and TT, and
``desc_data[35]`` at FF. In the flat report at SS the input launches from
the reference register's clock at 495.1 ps (early) and the capture clock
at ``desc_beat_data[35]`` reads 602.3 ps (late). The flat session has no
tile views, so the sign-off command's ``at_mean_arrival`` takes the mean
over all 36,345 register clock pins, the tiles' included: 535.0 ps at SS,
against 554.7 ps over the top's 8,218 registers and 7 SRAM clock pins. The tiles'
flops sit early because the tree balances each tile by its latest flop.
So the flat session counts every input budget from a register 19.6 ps
earlier than the top's own sessions and sign-off do. A probe read the same
netlists with the reference picked among the top's registers (the register
``u_preload/gen_ctx[1].gen_column[4].word[3]``, 0.002 ps from that mean):
flat timing at SS then passes, setup +14.2 ps and hold +10.9 ps, with
``desc_data[35]`` at +14.5 ps. The specification counts port budgets from
the mean of the registers of the block's level, and the integration notes
from the top's registers, so the flat sessions now differ from both.

The insertion delay at SS is 36.8 ps below full-11's and still 20.4 ps over
the limit; the latest sinks are ``u_preload/gen_ctx[5].gen_column[2]``'s
flops (615.4 ps) and tile 6's (612.1 ps), the earliest 545.2 ps. The cause
is in the next section.

Insertion delay: where the tree's time goes
-------------------------------------------

Three probes read full-12's route database with the route's extraction
(``report_checks -format full_clock_expanded`` and a walk up the tree from
each of its 786 leaves, tiles and SRAMs included):

- The slowest leaf at the ECO, ``clkbuf_2_0_0`` of the
  ``u_preload/gen_ctx[6].gen_column[1]`` gate, carries 14 delay buffers
  from the tree stage on its way from the root: 3 after the root, 8 above
  the north gates' tree and 3 at its own input, about 240 ps.
- The leaf with the latest arrival once every delay buffer on its way is
  taken away is ``clknet_split_4_buffer``, one flop of drain chain 1
  (525.8 ps late arrival less one delay buffer). Its way has 13 stages:
  root, feed, spine 1, feed, spine 2, feed, south, feed, ``core_clk_south_0``,
  the gate, and three levels of the gate's tree. The feed beside the south
  buffer drives 152 um of wire to ``core_clk_south_0`` at x = 79 um (47 ps,
  144 ps of slew at its input), which serves the chain 0 and chain 1 gates
  at x = 56 and 133 um, and the chain 1 gate's tree spreads its flops from
  x = 110 to 197 um. Chain 0's leaves follow 50 ps behind (465 ps), then
  chain 7's, chain 6's and the tiles' (448 to 452 ps).
- The tree stage had balanced the leaves on its short global route, where
  chain 1's leaves stood at 541.8 ps; on the route's extraction they came
  out near 496 ps (ECO's measure) while the preload gates' leaves came out
  at 568 ps. The ECO's balance can only add delay, so its target stood
  15 ps before those over-delayed leaves.

Fixes tried after the run
-------------------------

1. The ECO gives back delay buffers at a leaf's own input when the leaf is
   late (tree stage's and its own), with the target set from the slowest
   leaf less those buffers. A probe of the ECO's balance alone on full-12's
   route database: the slowest leaf without its own buffers was
   ``u_preload/gen_ctx[1].gen_column[0]``'s at 567.0 ps, so the target fell
   by 1 ps and 2 buffers were given back. The delay sits on the branches
   above the leaves, not at their inputs. Not kept.
2. The same, from the leaves up through every node of the tree: each leaf
   asks for the stages that bring it to the target, takes them from its
   own input first, and passes the rest to its parent, which takes them
   for its latest child; early leaves then get delay at their inputs. A
   probe of the balance alone on full-12's route database: 468 delay
   buffers given back at 356 nodes, then 706 added and 88 taken out again
   in the leaf passes, and the top's sinks at SS
   on that extraction lay from 480.6 to 507.9 ps (skew 27.3 ps), against
   541.7 to 568.4 ps in full-12's ECO. The slowest leaf is then
   ``clknet_split_4_buffer`` at 507.9 ps. Run as the ECO and final stages
   on a copy of full-12's build (eco-5), it gave 547.1 ps of insertion
   delay at SS.
3. The south band's buffers each serve the gates within 40 um in place of
   100 um, so that the chain 1 gate gets a buffer of its own beside it. The
   tree stage and the route stage's global route on full-12's placement,
   against full-12's own: the slowest leaf with its delay buffers taken away
   fell from 535.6 to 505.4 ps, and the top's sinks after the global route
   lay from 476.8 to 554.5 ps (full-12: 498.9 to 570.8 ps). Judged at the
   global route only.

For flat timing, the top's SDCs now pick the reference register as the
sign-off command does but among the top's own registers (SRAMs left out)
where no tile view is read (66985d0). Flat timing of full-12's netlists
with those SDCs (``MODE_SDC`` pointing at them, the rest as in the run's
own check)::

    PASS flat timing func SS: setup WNS 14.2 ps, hold WNS 10.9 ps
    PASS flat timing func TT: setup WNS 159.5 ps, hold WNS 9.0 ps
    PASS flat timing func FF: setup WNS 218.3 ps, hold WNS 4.7 ps
    PASS flat timing shift FF: setup WNS 637.2 ps, hold WNS 7.2 ps

The FF hold equals the top's own in sign-off (+4.7 ps). The SDCs are inputs
of every top stage from synthesis on, so this needs a new build of the top
from synthesis, 3 one from the tree stage, and 2 the ECO stage again.

So the top's sign-off passes, and two own checks miss: flat hold in the
functional mode (-4.6 ps at SS) and the insertion delay at SS (615.4 ps).
Both stand in signoff/pending with their figures.

Release 1.0
-----------

In the same clone, moved to 7532202 (this record, the pending rows, the
README and the integration notes; no input of the build changed), both
levels were run with ``--release`` on full-12's build, from 07:59 to
08:51 UTC::

    signoff run signoff/mac_tile.toml --release -j 4 --out build/signoff/release_mac_tile
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mac_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    signoff run signoff/ramona_mac.toml --release -j 6 --out build/signoff/release_ramona_mac
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ramona_mac: 31 passed; not applicable: frozen, antenna, rebuilt

In a release run the ``record`` check holds the run's main figures within
2% of runs/signoff.csv, which make's run of full-12 had written; it passes
at both levels. Release 1.0 is this build:
both levels signed off by the sign-off command, with the two misses of the
project's own checks above open.
