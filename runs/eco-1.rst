eco-1: slew and setup repair in the ECO stage, on full-3's routed top
=====================================================================

full-3's sign-off run of the top failed slack (setup -29.8 ps at SS on two
endpoints, ``u_remap/preload_ctx[0]`` to ``u_remap/tile_preload[87]``) and
electrical (431.1 ps of slew against 320 ps on ``u_remap/_1772_/A1``,
``u_remap/_1489_/B`` and ``u_preload/_6405_/Y``). The ECO stage then
repaired hold only.

The ECO stage was run by hand on full-3's routed top (``route.odb``, with
full-3's final tile views), 4 threads, in a folder of its own, with
``repair_design`` and ``repair_timing -setup -setup_margin 5`` ahead of the
hold repair on the extracted parasitics. The run's logs were lost when the
machine was replaced, so the figures below are those noted while it ran, and
no log line is quoted.

Results
-------

* The three slew pins are one net, driven by ``u_preload/_6405_``, and the
  setup miss ran through it. ``repair_design`` buffered that net, and the
  setup repair that followed reported no setup violation at SS.
* With 10 ps of hold margin, the hold repair added 361 cells, and 720 nets
  were marked to be routed again. The detailed route stopped in its third
  pass with DRT-1231 (a pin without access point) on
  ``u_preload/gen_ctx[1].gen_column[0].word[12]$_DFF_P_/SE``, a pin whose
  net the ECO had not touched. The run ended there, so it gave no routed
  database and no timing after the route.

What followed
-------------

* The ECO stage repairs slew and setup before hold, with each level's
  margins in its settings (top: 5 ps setup, 8 ps hold; tile: 5 ps and
  3 ps), commit a760214. The setup repair there may only add, move or
  resize cells (``-skip_pin_swap -skip_gate_cloning
  -skip_buffer_removal``), since those are the cells whose nets the stage
  routes again; eco-1 ran it without these options.
* A detailed route that stops on DRT-1231 has the nets of each named cell
  unrouted, and runs again, twice at most (commit cc7d3de).
* The top's hold margin is 8 ps, not 10: flat timing in full-3 read the
  tile drains into ``u_drain`` 6.4 ps worse than the top's own repair did,
  and 10 ps took 361 cells.

These were first run together in full-5.
