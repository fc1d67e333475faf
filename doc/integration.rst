Ramona-MAC integration notes
============================

Ramona-MAC is delivered as one hard macro, ``ramona_mac``, for the ASAP7 kit.
It contains eight placements of the hardened tile ``mac_tile`` and seven SRAM
macros from the kit (four ``fakeram_256x64`` and three ``fakeram_256x128``).
The block runs on ``core_clk`` at 1.066 GHz, with an AHB-Lite slave on
``fabric_clk`` at 400 MHz. The ports and registers are specified in
*Ramona-MAC interface*, and the design in *Ramona-MAC specification*.

The figures in these notes come from run full-13 (commit 0ec48b7), a clean
build of both levels, where a section names it; sections that name full-6
(commit 6f5f71f) or full-11 (commit f5672b3) still give that run's figures.
In full-13 both levels pass the sign-off command, and every one of the
project's own checks passes too, flat timing across both levels and the
insertion delay among them.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/`` from
their final databases, and ``make signoff`` runs it too. The file names are
fixed, and the run name recorded in the manifest is given with ``RUN=``
(``local`` by default).

.. list-table::
   :header-rows: 1
   :widths: 16 27 27 30

   * - view
     - ``ramona_mac``
     - ``mac_tile``
     - notes
   * - GDS
     - ``ramona_mac.gds``
     - ``mac_tile.gds``
     - The top GDS contains the tiles. Its two ``fakeram`` cells are empty,
       because the kit has no layout for them.
   * - abstract LEF
     - ``ramona_mac.lef``
     - ``mac_tile.lef``
     - pins, obstructions and supply pins
   * - netlist
     - ``ramona_mac.v``
     - ``mac_tile.v``
     - with scan flip-flops and stitched chains
   * - SPEF
     - ``ramona_mac.spef``
     - ``mac_tile.spef``
     - extracted from the routed layouts (ASAP7 has one set of extraction
       rules)
   * - SDC
     - ``ramona_mac_func.sdc``, ``ramona_mac_shift.sdc``
     - ``mac_tile_func.sdc``, ``mac_tile_shift.sdc``
     - one file per mode
   * - Liberty
     - ``ramona_mac_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``mac_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one session per corner
   * - model comparison
     - ``ramona_mac_vs_flat.rpt``
     -
     - the top's Liberty against flat timing at SS and FF
   * - manifest
     - ``MANIFEST.csv``
     -
     - level, view, corner or mode, size, SHA-256, run, commit and tree state
       of each file

The top's Liberty is written by OpenROAD from the final database and SPEF,
with the tile's Liberty of the same corner. The session leaves out the clock
ports' driving cell, which would otherwise be counted into every arc. The
abstract comes from the SS session. A top netlist can be timed either with
the tile Liberty or flat, with the tile netlist and its SPEF read once for
each ``u_tile`` instance.

The SRAM views (LEF and Liberty) come from the ASAP7 platform and are not
part of the hand-off. Only a typical Liberty view exists for them, so the
constraints derate their timing by 10% in every corner. The hand-off's SDC
files are written by ``write_sdc`` from a session of the final layout at SS,
one for each mode, so every port delay is already counted from its level's
reference register (``-reference_pin``) and the files hold only SDC
commands. They resolve in a session that loads the block's netlist, since
the reference pins are register clock pins inside it.

Read-back
~~~~~~~~~

Each view is read back by the tool an integrator would use, and the manifest
is written only after all of them have passed. Every read-back also fails on
a view spoiled on purpose (``make handoff-rejects``). The hand-off was first
made on a copy of full-6's build while the target was being added, so its
manifest records commit f898b2b with a modified tree. It gave these results.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - read-back
     - ``ramona_mac``
     - ``mac_tile``
   * - GDS in KLayout, against the LEF
     - top cell ``ramona_mac``, 203 cells, 431.12 × 224.1 um, all 9 layers
       of the LEF drawn
     - top cell ``mac_tile``, 120 cells, 35.1 × 168.0 um, all 6 layers of
       the LEF drawn
   * - LEF and Liberty in OpenROAD, at SS, TT and FF
     - 588 pins agree. 15 inputs have no arc, which are the unread
       ``ahb_htrans[0]`` and ``desc_data[61:48]``.
     - 466 pins agree
   * - netlist, SPEF and both SDC files in OpenSTA at SS
     - 38,831 cells, all linked (tiles by the hand-off's tile Liberty).
       80 drivers have no parasitics and none of them has a load. Setup
       -15.7 ps in ``func`` (``out_ready`` to ``u_packer/slot_count[0]``)
       and +393.4 ps in ``shift``, hold +12.2 ps and +18.1 ps, with the
       written SDC files.
     - 25,305 cells, all linked and annotated. Setup +25.3 ps in ``func``
       and +5,771.8 ps in ``shift``, hold +14.8 ps and +28.1 ps.

The timing read-back judges only that every check has constrained paths.
Slack is judged by the flow and by sign-off.

Limits of the top's timing model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison in ``ramona_mac_vs_flat.rpt`` times the hand-off netlists and
SPEF of both levels flat, with propagated clocks and without clock
uncertainty, once with the constraints' 5% derates and once without. It
samples 44 ports with 146 model arcs at SS and at FF, and every flat path
has its arc. Without derates the input arcs of the functional ports agree
with flat timing to 0.1 ps. The model has these limits, with the figures
of the hand-off on full-6's databases.

.. list-table::
   :header-rows: 1
   :widths: 28 47 25

   * - limit
     - effect (flat timing with derates against the model)
     - what to do
   * - The arcs contain no derate and no clock uncertainty.
     - At SS, setup at a functional input is up to 38.7 ps larger
       (``out_ready``) and hold up to 38.5 ps larger (``desc_valid``).
       Clock-to-output is up to 30.3 ps later (``safety_fault``). At FF the
       same figures are 23.3, 21.5 and 18.7 ps.
     - Apply the chip's derates and uncertainty to the model.
   * - One clock-to-output arc serves as both min and max, and it carries
       the late value.
     - The earliest output arrival is up to 73.5 ps before the model's at
       SS on a functional output (``out_valid``, 40.7 ps at FF), and
       105.3 ps on ``scan_out[0]``.
     - Check hold downstream of the outputs with the netlist and SPEF.
   * - ``scan_en`` reaches every scan flip-flop.
     - Setup is about 4.5 ns at SS (4.37 to 4.66 ns in the model, up to
       4.97 ns flat with derates) and 3.1 to 3.4 ns at FF.
     - Nothing. The 10 ns shift clock covers it.
   * - Chains 0 to 15 run straight into the tiles, which the model takes
       from the tile's Liberty.
     - At ``scan_in[10]`` flat setup is 53.5 ps above the model at SS even
       without derates, and 89.5 ps with them.
     - Time the scan inputs flat if their budget is tightened.

Pins and outline
----------------

The outline is 431.12 × 224.1 um, about twice as wide as it is tall. It was
set from synthesis at RTL freeze, and its bands were widened after the first
global routes of the top (see *Ramona-MAC specification*, section
Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - pins
   * - north
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``desc_valid``,
       ``desc_ready``, ``desc_data[63:0]``, ``core_rst_n``, and ``core_clk``
       at the middle of the edge
   * - south
     - ``out_valid``, ``out_ready``, ``out_data[255:0]``
   * - west
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``safety_fault``
   * - east
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``

Signals route up to M7 inside the block. M8 and M9 carry the supplies
``VDD`` and ``VSS``, and the block's supply pins are its M9 straps (see
Power).

Clocks
------

``core_clk`` is the LPDDR5-8533 command clock (0.938 ns). The chip's clock
spine delivers it at the middle of the north edge and balances this block
against its neighbours without adding delay. The block meets the spine with
the insertion delay and skew below, measured on full-13's final netlists and
SPEF of both levels with ``scripts/clock_insertion.tcl`` (SS and FF in the
run's own checks, TT by the same script on the same files afterwards). A sink is a
register clock pin or an SRAM clock pin, 36,360 in all (8,233 top registers,
7 SRAM clock pins and 3,515 registers in each tile). Each sink takes the late
arrival of the rising edge, with the 5% late derate and a
``BUFx4_ASAP7_75t_R`` driving the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``core_clk``, all sinks of both levels
     - SS
     - TT
     - FF
     - limit
   * - earliest arrival
     - 430.2 ps
     - 327.5 ps
     - 259.9 ps
     -
   * - latest arrival (insertion delay)
     - 502.6 ps
     - 385.1 ps
     - 324.5 ps
     - 595 ps at SS
   * - mean arrival
     - 460.2 ps
     - 349.7 ps
     - 288.0 ps
     -
   * - skew (latest minus earliest)
     - 72.4 ps
     - 57.6 ps
     - 64.5 ps
     - 100 ps

In full-6 the clock-tree-path arcs in the top's Liberty, which carry neither
the derate nor the pin's driver, read 415.7 to 514.8 ps for the rising edge
at SS; those of later runs were not read. The spine should balance against the table
above.

The port budgets count from the mean arrival of the top's registers, each
taken midway between its early and late arrival. ``scripts/port_registers.tcl``
measured it on the same netlists, together with the distance of each port
register from it. The specification holds port registers within 30 ps of
the mean at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_clk``, the top's 8,233 registers
     - SS
     - FF
   * - mean arrival (full-13)
     - 444.6 ps
     - 270.7 ps
   * - port registers, farthest from the mean (full-13)
     - 11.5 ps (``out_data[252]``, early)
     - 15.8 ps (``in_data[4]``, early)

``fabric_clk`` enters on the west edge. It is asynchronous to ``core_clk``,
and its insertion delay is not capped. It drives only the AHB slave and its
holding registers, 337 sinks, measured by the same script.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``fabric_clk``
     - SS
     - TT
     - FF
   * - earliest and latest arrival
     - 91.8 to 110.3 ps
     - 66.4 to 81.9 ps
     - 52.5 to 66.7 ps
   * - mean arrival
     - 103.1 ps
     - 75.2 ps
     - 60.1 ps

Resets
------

Both resets are synchronous and active low. Each pin is sampled by a register
next to it and must be driven synchronously to its own clock, with that clock
running.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - rule
   * - power-on
     - ``core_rst_n`` and ``fabric_rst_n`` low together for at least 16
       ``core_clk`` and 4 ``fabric_clk`` cycles. This is the only reset that
       clears the fault record, ``CONTROL`` and the expected signature.
   * - core reset alone
     - at least 16 ``core_clk`` and 4 ``fabric_clk`` cycles. The fault record,
       ``CONTROL``, the expected signature and ``safety_fault`` are kept.
   * - fabric reset alone
     - at least 16 ``fabric_clk`` and 4 ``core_clk`` cycles. The core keeps
       running and ``safety_fault`` is kept.

The ready outputs (``in_ready``, ``desc_ready``, ``ahb_hreadyout``) and
``out_valid`` fall after the first rising edge at which their domain's reset
pin is sampled low, and the ready outputs rise after the first edge at which
the pin is sampled high again. An AHB write to a core-side register that
reaches the core while the core is in reset gets an ERROR response and has no
effect. The behaviour of each port around a reset, including transfers at the
first low edge and the loads and writes that a reset cuts, is given in
*Ramona-MAC interface*, section Fault record and reset behaviour.

Port budgets
------------

A budget is the time used outside the block. For an input it is the delay
from the clock at the port registers to the pin, and for an output the time
from the pin to the capturing register outside. Budgets count from the mean
clock arrival of the block's registers (see Clocks). The minimum outside delay
is taken as zero, each input is driven by a ``BUFx4_ASAP7_75t_R`` and each
output drives 5 fF. Every functional port is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 20 35 10 10 25

   * - interface
     - ports
     - clock
     - edge
     - budget (``func``)
   * - operand stream
     - ``in_valid``, ``in_ready``, ``in_data``
     - core
     - north
     - 420 ps each way
   * - descriptors
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - core
     - north
     - 420 ps each way
   * - core reset
     - ``core_rst_n``
     - core
     - north
     - 420 ps
   * - result stream
     - ``out_valid``, ``out_ready``, ``out_data``
     - core
     - south
     - 470 ps each way
   * - fault output
     - ``safety_fault``
     - core
     - west
     - 330 ps
   * - AHB-Lite slave
     - ``ahb_*``
     - fabric
     - west
     - 1.25 ns each way
   * - fabric reset
     - ``fabric_rst_n``
     - fabric
     - west
     - 1.25 ns
   * - scan chains 0 to 18
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - core
     - east
     - 250 ps in, 200 ps out
   * - scan chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - fabric
     - east
     - 250 ps in, 200 ps out

In the ``shift`` mode every port has 3 ns each way. The tester drives the
scan ports in that mode only, and their functional budget keeps them
constrained. Chains 0 and 1 cross the whole north band to tile 0, about
400 um, and 250 ps outside the block leaves 350 ps for that crossing within
the tile's 600 ps input budget. ``scan_en`` is held low in the ``func`` mode
and high in the ``shift`` mode, and its timing matters only when it switches
between them. It must then settle about 4.5 ns before the next clock edge at
SS (see Limits of the top's timing model).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They run
from south to north, 2 um wide, with the straps of each supply 8.1 um apart.
The M8 straps below them are also 2 um wide, at a pitch of 10.8 um. The chip
feeds the block from bumps over these straps, and the IR analysis assumed the
following pattern.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bump array
     - 9 columns by 5 rows, 45 bumps, centred on the block
   * - pitch and pad
     - 50 um, 16 um pads
   * - first bump centre
     - 15.56 um from the west edge, 12.05 um from the south edge
   * - supply assignment
     - ``VDD`` and ``VSS`` alternating in both directions, ``VDD`` at the
       first bump (23 ``VDD`` and 22 ``VSS`` bumps)
   * - feed points
     - every 4 um along each M9 strap of the bump's supply under its pad,
       239 on ``VDD`` and 241 on ``VSS``

``make bumps`` writes the feed points from the top's power grid. The limit
is 3% static IR drop per rail, measured from the bumps, of which the top grid
takes 2.5% and the grid inside each tile 0.5%. Any drop in the chip before
the bumps is outside this budget. The sign-off runs of full-13 read the
following, with the worst drop at the SRAMs of the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - rail
     - static IR drop
     - limit
   * - ``ramona_mac``
     - ``VDD``
     - 1.78% (12.5 mV)
     - 2.5%
   * - ``ramona_mac``
     - ``VSS``
     - 1.86% (13.0 mV)
     - 2.5%
   * - ``mac_tile``
     - both
     - 0.31%
     - 0.5%

The SRAM macros have no power model of their own. The IR analysis counts them
at full rate with the figures below, which are estimates, and so are the IR
results that use them. The logic power comes from the workload run of the
testbench on the final netlist.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
     - total
   * - ``fakeram_256x64``
     - 4
     - 5 mW
     - 20 mW
   * - ``fakeram_256x128``
     - 3
     - 8 mW
     - 24 mW

Six of the seven macros sit in the central spine, a strip about 65 um wide
that draws 36 mW. The M8 and M9 straps were sized for that load and keep the
same width and pitch over the whole block. Below them the top's M7 straps
are at 5.4 um and its M5 and M6 straps at 2.7 um.

Scan
----

All flip-flops are scan flip-flops, in 20 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and no chain mixes the two clock domains.
Tile ``p`` carries chains ``2p`` and ``2p+1``. The lengths below are counted
from full-6's stitch reports, and the scan shift simulation of full-6 passed
all 20 chains (36,674 flops) with the polarity given.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 14 24

   * - chains
     - runs through
     - clock
     - flops each
     - data at ``scan_out``
   * - 0, 2, 4, ... 14
     - ``u_tile0`` to ``u_tile7``, tile chain 0
     - core
     - 1,757
     - inverted
   * - 1, 3, 5, ... 15
     - ``u_tile0`` to ``u_tile7``, tile chain 1
     - core
     - 1,758
     - as shifted in
   * - 16
     - top, core-domain flip-flops
     - core
     - 2,739
     - inverted
   * - 17
     - top, core-domain flip-flops
     - core
     - 2,739
     - inverted
   * - 18
     - top, core-domain flip-flops
     - core
     - 2,740
     - as shifted in
   * - 19
     - top, fabric-domain flip-flops
     - fabric
     - 336
     - as shifted in

``scan_en`` high selects shift in all chains and also enables every clock
gate, so that gated clocks run during shift. Shift runs both clocks at
100 MHz (10 ns). ASAP7 scan flip-flops have an inverting output, which is
why some chains return their data inverted. The chains are stitched by
location during layout, and their order is known from the final netlist
only. The hand-off carries both levels' stitch reports
(``ramona_mac_scan_chains.rpt`` and ``mac_tile_scan_chains.rpt``), which
list it by chain from the scan input on, and its read-back traces every
chain through the netlists from port to port.

Safety output
-------------

``safety_fault`` goes to the safety manager of the chip. It is a core-domain
register output on the west edge and rises when a column fails its online
test. ``STATUS.FAULT_COLUMN`` then names the column.

While ``safety_fault`` is high, the failed column stays isolated and the spare
carries its work. Results remain correct. No further online test runs
while the fault is recorded. The remaining seven columns are therefore not
tested until the record is cleared, and the safety manager has to decide what
follows. The output stays high through a reset of either domain alone. It
falls only when ``FAULT_CLEAR`` is written over AHB or at a power-on reset.
After a clear, the next test runs on the same column again.

Tests run only in test-slot ops that software places in the descriptor stream,
with ``CONTROL.TEST_EN`` set and a valid expected signature. Each passing
test moves the spare on by one column, and a column is tested once in eight
passing tests. The time between two tests of one column is thus eight times
the interval between test slots that start a test.

Limits and results
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - item
     - limit
     - full-13
   * - ``core_clk`` setup at SS (0.63 V, 100 C) with 5% OCV
     - 0.938 ns, slack at least 0
     - tile +26.8 ps, top +13.5 ps, flat across both levels +13.5 ps
   * - hold at FF
     - slack at least 0
     - tile +7.0 ps, top +6.1 ps, flat across both levels +6.1 ps at FF,
       +10.7 ps at TT and +14.0 ps at SS
   * - insertion delay, ``core_clk`` pin to any sink, SS
     - at most 595 ps
     - 502.6 ps
   * - clock skew over all sinks
     - at most 100 ps
     - 72.4 ps at SS, 64.5 ps at FF
   * - port registers from the mean, SS and FF
     - within 30 ps
     - 11.5 ps at SS, 15.8 ps at FF
   * - static IR drop per rail
     - at most 3% (2.5% top, 0.5% tile)
     - top 1.78% on ``VDD`` and 1.86% on ``VSS``, tile 0.31%
   * - SLVT cells
     - at most 35%
     - 0.53% of 242,194 cells
   * - sustained throughput, test slots included
     - 56 MACs per cycle
     - 56.000 on RTL and in full-13's gate-level runs of the synthesized and
       final netlists (run test-slot-1)

Timing views
------------

The tiles' Liberty views, and the top's, are written by OpenROAD's
``write_timing_model``, which gives each arc the late analysis's delay
without derates, for hold as well. On full-11's databases, hold through
the tiles' outputs read up to 9.5% of the arc later on the views than in
flat timing, so the top's SDCs derate the tile views 0.83 early. An
integrator who checks hold on the block's outputs by its Liberty view
should allow the same.

Release 1.1 is commit d6d954c with the build of full-13 (a clean build of
0ec48b7, whose RTL and flow d6d954c keeps). ``signoff run --release`` at
d6d954c gave SIGNOFF PASS at both levels.
