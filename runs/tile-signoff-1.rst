tile-signoff-1: the tile's first full sign-off run
==================================================

``signoff run signoff/mac_tile.toml -j 6 --record`` on the database and GDS
of tile-route-1, with the RTL at 55330bc. It took 19 minutes::

    SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run before it, on the RTL of 6160898, failed one check::

    FAIL  gatesim      0 of 2 items passed, 805 s
          fail synth/test=workload: fails from seed3, ones: %Error: output_packer.sv:207:
          Assertion failed in ramona_mac_tb.dut.u_packer: 'assert' failed.

The gate-level workload starts the flip-flops at random values or at ones.
The internal core reset of the top (``core_alive``) is itself a flip-flop, so
it could power up high, and the output packer's FIFO checks then ran at time
0 on state that no reset had cleared yet. The checks in every module now
start at the first reset (commit 55330bc). The design itself was not changed:
synthesis of the tile gave the same netlist apart from source line
attributes, and the run above checked equivalence of the RTL with the
netlist again.

Figures from ``build/signoff/mac_tile/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack (SS)
     - +26.8 ps
     - >= 0
   * - hold slack (FF)
     - +6.9 ps
     - >= 0
   * - clock latency (mean, SS)
     - 221.3 ps
     - 250 ps budget
   * - clock skew (SS)
     - 46.9 ps
     -
   * - port registers from the mean
     - 11.9 ps
     - 30 ps
   * - static IR drop
     - 0.31% (2.2 mV)
     - 0.5%
   * - power (TT, workload)
     - 7.71 mW
     -
   * - utilization
     - 64.2%
     -

The DRC check ran the deck on 36 of the die's 68 windows and left 12,874
markers in 14 rules that stock blocks break too. ASAP7 has no LVS deck, so
the LVS check traced metal and vias to the cells' pins and extracted no
devices.
