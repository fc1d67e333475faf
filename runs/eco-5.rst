eco-5: the ECO's clock balance gives back the tree stage's delay, on full-12's route
===================================================================================

The ECO stage and the final stage were run again on a copy of full-12's
build folder, in a clone of 0e4c38e with the new ``flow/scripts/eco_clock.tcl``
and ``flow/scripts/eco_clock_spef.py`` in place (the ones committed with this
record), by ``make NUM_CORES=11 build/ramona_mac/final.v``: only the top's
``eco`` and ``final`` stages ran, since no other stage's inputs changed. It ran
from 07:54 to 08:57 UTC, then ``make clock-insertion`` (four threads).

The change
----------

full-12's ECO balance could only add delay, toward a target 15 ps before the
slowest leaf on the route's extraction. Those slowest leaves, the preload
gates', were late because the tree stage, which balances on a short global
route, had put 8 to 14 delay buffers on their way from the root (see
full-12's record). Now the balance first walks the tree from the leaves up:
each leaf asks for the stages that bring its mean nearest the target, takes
them from the delay buffers at its own input, and passes what is left to its
parent, which takes it from the buffers at its input for the latest of its
children, and so on up to the root. The target lies 15 ps before the slowest
leaf once every delay buffer on its way is counted out. A leaf left early by
a give-back above it gets delay at its input in the leaf passes that follow,
as before. The removed buffers' nets are dropped from the route's extraction
and the pin they fed is renamed on the net above, as for the new chains.

::

    ECO clock: leaf means 476.6 to 568.0 ps, sinks 475.6 to 568.4 ps at SS; slowest leaf clkbuf_2_0_0_u_preload\/gen_ctx\[6\].gen_column\[1\].word_clk at 568.0 ps; 975 delay buffers can be taken out
    ECO clock: slowest leaf without delay buffers clknet_split_4_buffer at 506.7 ps, target 491.7 ps
    ECO clock give-back: 468 delay buffers taken out at 356 nodes
    ECO clock give-back: leaf means 421.8 to 507.9 ps, sinks 421.4 to 507.9 ps; slowest leaf clknet_split_4_buffer at 507.9 ps, target 492.9 ps
    ECO clock pass 4: leaf means 482.0 to 507.9 ps, sinks 480.6 to 507.9 ps, 15.5 ps a stage

The leaf passes added 706 delay buffers and took out 88, against 1,692
added in full-12.

The rounds
----------

::

    ECO round 1, repaired before its reroute: setup WNS 15.1 ps at SS, hold WNS 8.7 / 8.5 / 8.0 ps at SS / TT / FF
    ECO round 1: 922 cells new, moved or resized, 1312 nets to reroute
    ECO round 1, its reroute extracted: setup WNS 14.8 ps at SS, hold WNS -13.5 / -11.9 / -11.1 ps at SS / TT / FF
    ECO round 2, repaired before its reroute: setup WNS 14.8 ps at SS, hold WNS 8.7 / 8.4 / 8.0 ps at SS / TT / FF
    ECO round 2: 146 cells new, moved or resized, 291 nets to reroute
    ECO round 2, its reroute extracted: setup WNS 11.7 ps at SS, hold WNS 7.3 / 7.2 / 6.0 ps at SS / TT / FF

Round 1 inserted 253 hold buffers (full-12: 471), round 2 four. Its first
reroute took 22 ps of hold at SS from the repair, more than full-12's
(5 ps): the round rerouted the clock nets whose buffers the balance had
taken out or added, and the hold repair had timed them on the renamed
extraction. Round 2 repaired that on the routed wires. Both detailed
routes ended clean (nine and seven passes, the first at 14,420 and 14,330
violations). The final stage::

    SS: setup WNS 11.7 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps
    TT: setup WNS 163.9 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps
    FF: setup WNS 222.0 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    core_clk SS: 8218 sinks, arrival 443.1 to 507.9 ps, mean 489.6, skew 64.8, 456 port registers within 14.5 of the mean

Design area 60,946 um² (full-12: 61,142 um²).

Insertion delay
---------------

``scripts/clock_insertion.tcl`` on eco-5's final netlist and SPEF with the
tile's final netlist and SPEF::

    PASS clock insertion SS: core_clk insertion delay 547.1 ps (limit 595), skew 71.7 ps (limit 100)
    PASS clock insertion FF: core_clk insertion delay 351.2 ps (limit 595), skew 63.1 ps (limit 100)

At SS the sinks lie from 475.4 to 547.1 ps (mean 508.3 ps), the latest
being ``u_preload/gen_ctx[1].gen_column[1]``'s flops; full-12 read 545.2 to
615.4 ps. This meets the specification's 595 ps on full-12's placement and
tree with 47.9 ps to spare.

Sign-off and own checks on eco-5's build
----------------------------------------

``signoff run signoff/ramona_mac.toml -j 8`` in the same clone, after
``make build/ramona_mac/final.gds`` (09:10 to 09:37 UTC)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mac_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 6538.5, recorded as 6819.4 (within 136)
            fail power_mw: 78.432, recorded as 141.7 (within 2.83)
    figures: ... setup_slack_ns=0.011734 hold_slack_ns=0.005984 ... power_mw=78.432 ...
    SIGNOFF FAIL ramona_mac (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

The other 29 items passed: slack, clocks, DRC, LVS, routing, IR (1.71% on
VDD, 1.80% on VSS), gate-level simulation, faults and the rest. The two
failures come from how this run was made, not from the layout: the clone
sits at 0e4c38e, whose runs/signoff.csv holds full-11's figures, and the
tile's sign-off in the copied build folder was made in full-12's folder, so
this run finds no run of the tile's own for the GDS at its new path. The
power figure fell from full-12's 141.3 mW to 78.4 mW with the ECO's ~1,000
fewer delay buffers on ``core_clk``; the split of that drop was not looked
into. eco-5 is not a sign-off run: a clean build of the commit that carries
this ECO has to give these figures.

``make port-registers``::

    PASS port registers SS: within 14.5 ps of the mean (limit 30)
    PASS port registers FF: within 17.6 ps of the mean (limit 30)

Flat timing with the SDCs of 66985d0 (``MODE_SDC``), on eco-5's final
netlist and SPEF and the tile's::

    PASS flat timing func SS: setup WNS 11.7 ps, hold WNS 7.3 ps
    PASS flat timing func TT: setup WNS 162.8 ps, hold WNS 7.2 ps
    PASS flat timing func FF: setup WNS 222.1 ps, hold WNS 6.0 ps
    PASS flat timing shift SS: setup WNS 373.1 ps, hold WNS 20.7 ps
    PASS flat timing shift TT: setup WNS 558.6 ps, hold WNS 12.5 ps
    PASS flat timing shift FF: setup WNS 649.9 ps, hold WNS 7.5 ps

So on full-12's placement and tree, with this ECO and those SDCs, both of
full-12's open own checks pass. The next clean run of the top carries both,
and the south band's buffers of 67f924d as well.
