eco-3: the ECO stage with the clock nets' wires kept, on full-6's routed top
===========================================================================

full-6's ECO removed the wires of every net, clock nets included, and routed
them again from their guides. Its repairs had left no endpoint below
+13.5 ps of setup at SS or +8.0 ps of hold at FF on the first route's
wires, yet the final stage read -16.6 ps and -1.0 ps. Clock nets that the
ECO did not touch carry the arrivals that both repairs counted on, so this
trial keeps their wires.

The run: the ECO stage of cbf9189 with one change, that a clock net whose
pins the ECO did not change keeps its wires, on full-6's routed top
(``route.odb``, full-6's final tile views), 12 threads, in a folder of its
own, and then the final stage on its result. It ran beside CI (8 jobs) and
a sign-off run of two checks for its first 25 minutes. The change is not in
the flow.

Results
-------

The repairs were full-6's (263 cells new, moved or resized), and::

    ECO: wires of 39357 nets removed; each is routed again from its guide; 1885 clock nets keep theirs

The detailed route met no DRT-1231 and ended clean after five passes
(15,105, 1,302, 828, 38 and 0 violations). The final stage's extraction::

    SS: setup WNS -14.4 ps, TNS -14.4 ps; hold WNS 13.3 ps, TNS 0.0 ps
    TT: setup WNS 147.4 ps, TNS 0.0 ps; hold WNS 10.4 ps, TNS 0.0 ps
    FF: setup WNS 226.9 ps, TNS 0.0 ps; hold WNS -1.3 ps, TNS -2.0 ps
    core_clk SS: 8218 sinks, arrival 450.9 to 527.6 ps, mean 493.5, skew 76.7, 456 port registers within 25.0 of the mean
    core_clk FF: 8218 sinks, arrival 268.8 to 345.2 ps, mean 300.7, skew 76.4, 456 port registers within 41.7 of the mean

against full-6's -16.6 ps and -1.0 ps. Keeping the clock wires did not
restore the repairs' margins: setup moved by 2 ps and hold by 0.3 ps, and
the clock arrivals came out within 1 ps of full-6's at SS. The loss lies on
the data wires that the reroute lays, not in the clock tree. The change
stays out of the flow; the two endpoints need a repair that is judged
after the ECO's route, or margins that cover what the reroute costs them.
No sign-off run was made on this result.
