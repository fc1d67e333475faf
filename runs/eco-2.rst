eco-2: the ECO stage's reroute from guides, on full-5's routed top
==================================================================

In full-5 the top's ECO route stopped twice on
``u_loader/gen_beat[2].word[35]$_DFF_P_/SE`` with DRT-1231, a pin whose net
the ECO had not touched, and the second ``detailed_route`` in the same
session stalled at 807 violations. Its first pass had met 15,231
violations after only 491 nets had lost their wires, about as many as the
route stage's first pass from no wires at all (14,307): the router works
through every net from its guide either way. Commit 6f5f71f therefore
removes the wires of every signal and clock net after the ECO's repairs and
legalization, keeps the guides of the incremental global route, and runs
one detailed route, with no retry in the same session.

The run: 6f5f71f's ECO stage on full-5's routed top (``route.odb``, with
full-5's final tile views), 3 threads, in a folder of its own, with the
detailed route cut to ``-droute_end_iter 1`` so that it showed the first
pass and no more. It ran beside full-6 and was stopped in its second pass.

Results
-------

The repairs on the extracted parasitics (SS setup -122.1 ps, FF hold
-8.7 ps before them) with the top's new margins (setup 12 ps, slew and
capacitance 10%)::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 14 nets.
        final |       0 |      97 |        1 |      0 |     0 |    +0.0% |   13.717 |   -14644.5 |        0.0 |      0 | u_remap/tile_preload\[44\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 166 hold buffers.
    ECO: 263 cells new, moved or resized, 533 nets to reroute
    ECO: wires of 41242 nets removed; each is routed again from its guide

The detailed route's first pass ended, 70 minutes in on 3 threads, with::

    [INFO DRT-0199]   Number of violations = 14249.

and no DRT-1231; full-5's route had stopped between 30% and 40% of that
pass. The run was stopped 6 minutes into the second pass, so it gives no
routed database and no timing after the route; full-6 runs the same stage
to the end.
