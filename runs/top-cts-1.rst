top-cts-1 and 2: the top's clock tree, and the north band
=========================================================

Both runs start from top-place-6, the top placed on the routed tile's
abstract and views (WNS -7.1 ps, TNS -17.3 ps at SS with ideal clocks), with
its four scan chains stitched (2,739, 2,739, 2,740 core flops and 336 fabric
flops). Clock figures are from ``build/ramona_mac/reports/cts_clock.rpt``
(top registers, measured as the port budgets take them) and
``cts_clock_tree.rpt`` (every sink, tiles at their pin arrival plus the
latency that the tile's view gives), with wires estimated from placement.

top-cts-1: the tree builder alone
---------------------------------

One ``clock_tree_synthesis`` call for the whole clock, with the SRAM clock
pins taken off and hung on register-tree leaves afterwards::

    core_clk SS: 8218 sinks, arrival 456.5 to 610.8 ps, mean 535.3, skew 154.4, 456 port registers within 78.8 of the mean
    core_clk FF: 8218 sinks, arrival 269.5 to 404.4 ps, mean 329.7, skew 134.9, 456 port registers within 60.2 of the mean
    SS: setup WNS -63.4 ps, TNS -3252.7 ps; hold WNS 6.7 ps, TNS 0.0 ps
    FF: setup WNS 133.5 ps, TNS 0.0 ps; hold WNS -6.6 ps, TNS -6.6 ps

The builder clustered the eight tile pins in groups of four across 344 um,
so the tile pins were reached at about 310 ps instead of the planned 200, and
the register tree was then delayed to match the tiles' latency. Gated
branches were balanced coarsely. Insertion (611 ps), skew (154 ps) and the
port registers (79 ps) all missed.

top-cts-2: a tree designed from the floorplan
---------------------------------------------

``flow/scripts/clock_top.tcl`` places a trunk along the north band (a root
between the two tile groups, two half drivers, four pair drivers for the
tile pins), taps for the west zone, the north band, the spine and the south
band, and a tap beside each SRAM. The builder then runs only on the tap nets,
the gated nets and ``fabric_clk``. Early branches get BUFx4f delay stages at
their inputs, measured and legalized in three passes, toward a target 15 ps
before the slowest leaf::

    core_clk SS: 8218 sinks, arrival 328.9 to 470.6 ps, mean 455.2, skew 141.7, 456 port registers within 14.4 of the mean
    core_clk FF: 8218 sinks, arrival 192.6 to 298.5 ps, mean 277.4, skew 106.0, 456 port registers within 20.7 of the mean
    all sinks SS: 328.9 to 494.6 ps, skew 165.7 ps; insertion 494.6 ps, limit 595 ps: met
    SS: setup WNS -48.7 ps, TNS -191.5 ps; hold WNS 6.0 ps, TNS 0.0 ps
    FF: setup WNS 159.8 ps, TNS 0.0 ps; hold WNS -8.5 ps, TNS -8.5 ps

Tile pins arrive at 254.5 to 266.6 ps and the SRAM pins at 455.2 to 473.4
ps. The skew miss is one flop: ``u_remap/tile_weight[21]`` is clocked at
340.8 ps and every other top register at 448 ps or later, so without it the
sinks span 422 to 495 ps (73 ps). Setup misses by 48.7 ps on the clock gating
checks of the four packer gates from ``out_ready``, whose gates are clocked
about 190 ps before their flops. Both are open.

Global route and the north band
-------------------------------

The first global route on top-cts-1 (``route.tcl``, 100 congestion
iterations allowed) was still in its 42nd extra iteration after 40 minutes
and was stopped. A trial of two iterations on the same database gave::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      452202     127406   28.17%      4 / 0 / 4365
    M4      901013     281015   31.19%      5 / 0 / 3241
    M6      776176     157593   20.30%      3 / 0 / 767
    Total   4702393    914511   19.45%      13 / 11 / 8509

and 8,201 on top-cts-2. Sorted by place, 6,823 of the overflow lay in gcells
of zero horizontal capacity over the four western tiles, and 1,397 in the
north band beside them. The nets were the preload, weight, activation and
test vector buses of the western tiles and the pattern write data to the west
zone, which all pass the corner of the band beside the spine, and repair
buffers that sit in the feeder strip at mid-height. Moving the six repair
buffers whose pins all lay in one band into that band changed the overflow
by less than 1%, so the band itself was short of tracks.

The north band was widened from 16.14 to 21.54 um (20 rows), which makes the
outline 431.12 x 207.9 um. The top is rebuilt from its floorplan with it.

top-place-7 and top-cts-3: the widened band
-------------------------------------------

With the 21.54 um north band (commit a812131), the top placed at
WNS -1.9 ps and TNS -3.9 ps with no slew miss, and the same clock script
gave::

    core_clk SS: 8218 sinks, arrival 423.7 to 463.7 ps, mean 448.4, skew 40.1, 456 port registers within 10.4 of the mean
    core_clk FF: 8218 sinks, arrival 250.5 to 298.9 ps, mean 272.9, skew 48.4, 456 port registers within 21.8 of the mean
    all sinks SS: 414.3 to 481.2 ps, skew 67.0 ps; insertion 481.2 ps, limit 595 ps: met
    all sinks FF: 250.5 to 308.6 ps, skew 58.1 ps
    SS: setup WNS -44.4 ps, TNS -123.3 ps; hold WNS 7.7 ps, TNS 0.0 ps
    FF: setup WNS 160.3 ps, TNS 0.0 ps; hold WNS 4.8 ps, TNS 0.0 ps

Insertion, skew over all sinks and the port registers now meet their limits
at CTS with estimated wires. The setup miss is still the packer's clock
gating checks. The nets that the scan stitching made after placement repair
are not buffered yet (the worst is the scan input wire of chain 19 across the
die, 1.77 ns of slew), which repair at global route is left to fix.

A trial global route of two iterations on top-cts-3 gave a total overflow of
614, against 8,201 on top-cts-2::

    M2      484123     119256   24.63%      3 / 0 / 250
    M4      963397     283115   29.39%      2 / 0 / 234
    M6      818507     153936   18.81%      3 / 0 / 84
    Total   4998191    886110   17.73%      8 / 7 / 614

What is left lies between x = 150 and 200 um, in the band beside the spine
(252) and over the westernmost tile next to it (316), on a handful of nets
such as ``read_act_bank`` and ``u_drain/line_tag[2][2]`` whose pins sit in
the feeder strip at mid-height.

top-route-1: global route on top-cts-3
--------------------------------------

The global route of ``route.tcl`` on top-cts-3 needed 43 extra iterations
and 33 minutes to clear its overflow, and ended with none::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      484123     125108   25.84%      0 / 0 / 0
    M4      963397     282173   29.29%      0 / 0 / 0
    M7      789468      18904    2.39%      0 / 0 / 0
    Total   4998191    951366   19.03%      0 / 0 / 0

Repair with the routed estimates then found 658 slew and 8 capacitance
misses (900 buffers in 440 nets, among them the scan nets) and 517 setup
endpoints::

    Iter  | ... |    WNS   |   StTNS    | Viol | Worst
       0* | ... | -135.799 | -17375.3   |  517 | u_tile7/sig_sel[1]
    final | ... | -111.792 | -15553.1   |  321 | u_packer/u_out_gate/u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2088 endpoints with hold violations.

Setup at global route is 67 ps worse than at CTS. The worst endpoints are the
enable of the packer's output clock gate, which depends on ``out_ready``
through logic although the plan registers every top port next to its pin,
and the signature select into the tiles (``sig_sel``), which crosses the
south band to the far tiles within the tile's 600 ps input budget. Both call
for RTL or budget work, which is the next step.

The run was then stopped during hold repair. The shift simulation of the
netlist written after top-cts-3 had found that ``clock_top.tcl`` gave each of
its buffers the name of the net it drives, which Icarus refuses in a Verilog
netlist (``'core_clk_south_1' has already been declared in this scope``).
The buffers now take the net's name with ``_buffer`` appended, and the top is
rebuilt from its clock tree.

The shift simulation of the rebuilt netlist after the clock tree, with the
routed tile's netlist under it, then passed::

    SCAN SHIFT PASS: 20 chains, 36674 flops
