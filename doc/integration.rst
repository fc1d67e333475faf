Ramona-MAC integration notes
============================

Ramona-MAC is delivered as one hard macro, ``ramona_mac``, for the ASAP7 kit.
Inside it are eight placements of the hardened tile ``mac_tile`` and seven
SRAM macros from the kit (four ``fakeram_256x64`` and three
``fakeram_256x128``). The block runs on ``core_clk`` at 1.066 GHz, with an
AHB-Lite slave on ``fabric_clk`` at 400 MHz. The ports and registers are
specified in *Ramona-MAC interface*, and the design in *Ramona-MAC
specification*.

The tile has passed the sign-off run on its routed layout (run
tile-signoff-1). The top has not been signed off yet, so the figures given
for it below are targets.

Views
-----

The Makefile of the repository builds the views under ``build/`` from a clean
checkout with the installed tools. ``make mac_tile-gds mac_tile-views-final``
gives the tile's GDS, DEF, netlist and SPEF as ``build/mac_tile/final.*`` and
its abstract, Liberty, netlist and constraints in ``build/mac_tile/views_final/``.
``make ramona_mac-gds`` gives the same ``final.*`` set for the top under
``build/ramona_mac/``, and ``make signoff`` builds both and runs the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - view
     - ``ramona_mac``
     - ``mac_tile``
     - notes
   * - GDS
     - yes
     - yes
     - the top GDS contains the tiles
   * - LEF
     - yes
     - yes
     - abstracts with pins, obstructions and supply pins
   * - Liberty
     - no
     - SS, TT and FF
     - written from the routed tile, one corner per session
   * - Verilog netlist
     - yes
     - yes
     - with scan flip-flops and stitched chains
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``
     - one file per mode
   * - SPEF
     - yes
     - yes
     - extracted from the routed layouts (ASAP7 has one set of extraction
       rules)

The SRAM views (LEF, Liberty, GDS) come from the ASAP7 platform and are not
copied into the delivery. Only a typical Liberty view exists for them, so
their timing is derated by 10% in every corner. A top netlist can be timed
either with the tile Liberty or flat with the tile netlist and its SPEF.

Pins and outline
----------------

The outline is 431.12 × 224.1 um, about twice as wide as it is tall. It was
set from synthesis at RTL freeze, and its bands were widened after the first
global routes of the top (see the specification).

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
``VDD`` and ``VSS``, with the block grid ending in M9 straps that the chip
bumps connect to.

Clocks
------

``core_clk`` is the LPDDR5-8533 command clock (0.938 ns). The clock spine of
the chip delivers it at the middle of the north edge and balances this block
against its neighbours without adding delay. The block meets the spine with
the following contract:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - target
   * - insertion delay from the ``core_clk`` pin to any sink (flip-flops,
       tile sinks and SRAM clock pins), SS
     - at most 595 ps
   * - skew between any two sinks
     - at most 100 ps
   * - port registers against the mean arrival of all registers of their
       level, SS and FF
     - within 30 ps
   * - driver assumed at each clock pin
     - ``BUFx4_ASAP7_75t_R``

The mean arrival at the port registers is the reference for the port budgets
below. It can be read at SS and FF from the delivered netlist and SPEF, and
the spine uses it to balance the block.

``fabric_clk`` enters on the west edge. It is asynchronous to ``core_clk``,
and its insertion delay is not capped. Only the AHB slave and its holding
registers run on it.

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
     - at least 16 ``core_clk`` and 4 ``fabric_clk`` cycles. The fault record
       and ``safety_fault`` are kept.
   * - fabric reset alone
     - at least 16 ``fabric_clk`` and 4 ``core_clk`` cycles. The core keeps
       running and ``safety_fault`` is kept.

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port around a reset is given in *Ramona-MAC interface*,
section Fault record and reset behaviour.

Port budgets
------------

A budget is the time used outside the block. For an input it is the delay
from the clock at the port registers to the pin, and for an output the time
from the pin to the capturing register outside. Budgets count from the mean
clock arrival at the port registers of the block. The minimum outside delay is
taken as zero, each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output
drives 5 fF. Every top port is registered next to its pin.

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

In the ``shift`` mode every port has 3 ns each way.

Power
-----

The static IR drop limit is 3% per rail, measured from the bumps. The chip
feeds the block from bumps about 50 um apart with 16 um pads, placed over the
M9 straps. Of the 3%, the top grid takes 2.5% and the grid inside each tile
0.5%. Any drop in the chip before the bumps is outside this budget.

The SRAM macros have no power model of their own. The IR analysis counts them
at full rate with the following figures, and its results are estimates:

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
that draws 36 mW. For that load the M8 and M9 straps are 2 um wide at a
pitch of 10.8 um and 8.1 um over the whole block, so each 16 um pad has two
M9 straps of its supply under it. Below them the top's M7 straps are at
5.4 um and its M5 and M6 straps at 2.7 um. The logic power
comes from the workload run of the testbench on the final netlist.

Scan
----

All flip-flops are scan flip-flops, in 20 chains. Chains 0 to 15 run through
the tiles, 16 to 18 through the core-domain flip-flops of the top and 19
through its fabric-domain flip-flops. The assignment is given in *Ramona-MAC
interface*, section Scan. No chain mixes the two clock domains.

``scan_en`` high selects shift in all chains and also enables every clock gate,
so that gated clocks run during shift. Shift runs both clocks at 100 MHz
(10 ns). The chains are stitched by location during layout, and their length
and order are known from the final netlist only. ASAP7 scan flip-flops have
an inverting output, so a chain may invert its data.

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

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - target
   * - ``core_clk`` at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
     - 1.066 GHz
   * - sustained throughput, test slots included
     - 56 MACs per cycle
   * - result words and cycles with and without test slots
     - identical
   * - insertion delay, ``core_clk`` pin to any sink
     - at most 595 ps
   * - clock skew
     - at most 100 ps
   * - static IR drop per rail
     - at most 3% (2.5% top, 0.5% tile)
   * - SLVT cells
     - at most 35%
   * - activation read to all multiplier inputs
     - at most 5 cycles (4 by design)
