top-cts-6: clock balance at the top after full-3
===============================================

full-3's own insertion check read 621.3 ps at SS against 595, with 119.1 ps
of skew. Two causes were found on its final netlist and SPEF, and the tree
stage was run again on full-3's ``stitch.odb`` with each fix (commit
da26b65, 4 threads, in a folder of its own).

Causes
------

The ten latest sinks all belong to one preload gate::

    621.3  u_preload/gen_ctx[6].gen_column[0].word[26]$_DFF_P_/CLK
    620.9  u_preload/gen_ctx[6].gen_column[0].word[13]$_DFF_P_/CLK

Its four leaves had means of 615 to 621 ps, where the next latest leaf was at
568.5 ps. The gate's clock input had eleven delay buffers from the first
pass, and spread by legalization they took 17.5 to 26.4 ps each against the
16 ps step. The balancing took delay away from leaves only, so the gate's
chain stayed: on a global route of full-3's ``cts.odb`` its flops were
already about 73 ps behind the mean.

Per level, the flat check gave the tiles' flops these spans::

    u_tile0 513.2 to 565.7    u_tile4 520.9 to 573.4
    u_tile3 522.1 to 574.6    u_tile6 545.5 to 598.1
    u_tile5 516.7 to 569.2    u_tile7 543.6 to 596.1

Tiles 6 and 7 share the buffer ``core_clk_east_1``, whose net has most of
its resistance next to the driver and 33 fF of tile pins, and their pins
arrived 25 ps after the other six. A tile's pin is 16.6 fF, most of it the
tile's own wire to its root. With a pair on one buffer, the balancing could
move both tiles only together.

Fixes
-----

* A branch whose sinks are all more than a step late gives back whole
  stages from its input.
* Each tile has its own buffer 2.5 um above its clock pin, so each tile is a
  leaf of its own.
* The measured step is held to 14 to 22 ps, since it jumped to 24.9 ps once
  few stages moved.
* The stage writes ``reports/cts_clock_leaves.rpt``, each leaf's mean on the
  last global route.

Results
-------

Arrivals of the top's flops at SS on the stage's last global route
(``cts_clock_groute.rpt``):

.. list-table::
   :header-rows: 1

   * - run
     - target
     - arrivals
     - mean
     - skew
     - port registers
   * - full-3
     - 532.3 ps
     - 505.9 to 585.6 ps
     - 535.4 ps
     - 79.7 ps
     - within 13.9 ps
   * - branch stages only (ctstest3)
     - 532.3 ps
     - 501.2 to 556.6 ps
     - 528.9 ps
     - 55.4 ps
     - within 12.4 ps
   * - top-cts-6, all fixes
     - 527.0 ps
     - 510.2 to 556.9 ps
     - 531.7 ps
     - 46.7 ps
     - within 9.9 ps

In top-cts-6 the eight tiles' leaves lie at 526.1 to 539.6 ps, the pin plus
the middle of the tile's own latency (206 to 253 ps at SS). The latest top
leaves are the drain chains' at 552 to 555 ps. From full-3's shifts, the
flat check should read about 570 ps at most after routing, but that needs a
full run, which has not been made with these fixes.
