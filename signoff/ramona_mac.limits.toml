# ramona_mac: the top level, with eight mac_tile columns and seven SRAM macros.
kind = "block"
kit = "asap7"

# About 17,000 cells of top-level logic are planned. The setting is twice that, because synthesis settings alone move the count by half.
cells = 34000

# The 3% static IR limit per rail is split between the levels: 2.5% in the top grid, 0.5% inside the tile.
[limits]
ir_drop_pct = 2.5

# Signals route up to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, for the IR analysis.
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 8.0

# Scan shift: the tester runs both clocks at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Functional: core at 1.066 GHz, fabric at 400 MHz, asynchronous to each other.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift: every port at the tester's budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock pins, driven by the accelerator's clock spine.
[[timing.port]]
name = ["core_clk", "fabric_clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Input stream and descriptors: 420 ps each way.
[[timing.port]]
name = ["in_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Result stream: 470 ps each way.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Fault output to the safety manager.
[[timing.port]]
name = ["safety_fault"]
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite on the fabric clock: 1.25 ns each way.
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput, test slots included, from the workload run's FIGURE macs_per_cycle line.
[[goal]]
figure = "bench_macs_per_cycle"
min = 56.0

# Outline frozen at RTL freeze: 431.12 x 224.1 um, from tiles sized at 57% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 96620.0
