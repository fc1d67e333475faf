# mac_tile: one physical column of the Ramona-MAC array, hardened and placed eight times.
kind = "block"
kit = "asap7"

# About 26,000 cells are planned. The setting is twice that, because synthesis settings alone move the count by half.
cells = 52000

# The 3% static IR limit per rail is split between the levels: 0.5% inside the tile, 2.5% in the top grid.
[limits]
ir_drop_pct = 0.5

# The tile routes on M1 to M6 and gives the top its power pins on M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Scan shift at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional: 1.066 GHz, setup uncertainty 30 ps, hold 8 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

# Outline frozen at RTL freeze: 35.10 x 168 um, at 57% starting utilization after the scan swap.
[[goal]]
figure = "die_area_um2"
max = 5900.0
