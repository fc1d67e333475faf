eco-4: the ECO stage in rounds, on full-10's routed top
=======================================================

full-10's ECO repaired on the route stage's extraction, routed every net
again from its guide, and then read hold -19.1 ps at FF and setup -80.4 ps
at SS on its own extraction of that route. The worst hold paths were scan
shifts between neighbouring preload registers, a flop's QN straight into
the next one's SI, whose clocks the reroute had put 67 ps apart at FF
(launch 273.7 ps, capture 340.6 ps)::

    u_preload/gen_ctx[0].gen_column[1].word[31]$_DFF_P_/SI  322.6  303.5  -19.1 (VIOLATED)

This trial ran the ECO stage of 9476354 (the ECO in rounds, and the
delay-cell rule that keeps the smallest cell that meets hold and setup,
else the largest that keeps setup, else none) on full-10's route database
and full-9's final tile views, at 4 threads beside the start of full-11.
The SDC was still read ahead of the parasitics here (f5672b3 came later).

Round 1
-------

The clock balance was full-10's to the ps (four passes, sinks 515.4 to
541.0 ps at SS). On ``u_packer/slot_count[0]`` no delay cell kept setup::

    ECO: no delay cell keeps setup at u_packer/slot_count[0]$_SDFF_PN0_/D (-64.4 ps with HB4xp67_ASAP7_75t_R), none kept
    ECO round 1, repaired before its reroute: setup WNS 5.7 ps at SS, hold WNS 10.9 / 8.2 / -0.7 ps at SS / TT / FF
    ECO round 1: 1570 cells new, moved or resized, 2584 nets to reroute
    ECO round 1, its reroute extracted: setup WNS -16.9 ps at SS, hold WNS -15.0 / -18.5 / -18.8 ps at SS / TT / FF

So without the HB4 the reroute left setup at -16.9 ps, not -80.4 ps, and
hold moved as in full-10 (-0.7 to -18.8 ps at FF).

Round 2
-------

On the routed wires the repairs needed few cells::

    [INFO RSZ-0051] Resized 6 instances: 1 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 115 hold buffers.
    ECO round 2, repaired before its reroute: setup WNS 13.4 ps at SS, hold WNS 13.3 / 10.4 / 8.0 ps at SS / TT / FF
    ECO round 2: 119 cells new, moved or resized, 239 nets to reroute

The second reroute did not end: the session was killed by the kernel at
60% of the router's first pass, at 24 GB, while full-11's top route took
another 24 GB of the machine's 47 GB. So this trial shows that a round
on the routed wires repairs what the first reroute cost with 119 cells,
but not what the second reroute then costs; full-11, whose ECO runs the
same rounds alone on the machine, answers that. Nothing else was run on
this result.
