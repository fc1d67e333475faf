include = "signoff/mac_tile.limits.toml"
design = "designs/mac_tile.json"

[files]
synth = "build/mac_tile/synth.v"
odb = "build/mac_tile/final.odb"
gds = "build/mac_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]

# Port budgets of the tile, derived from the top's distribution timing in
# constraints/mac_tile_func.sdc
[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_rst_n", "step_*", "test_sel", "tv_*", "sig_sel*"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["drain_data*"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sig_byte*"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's RTL, which tests the tile where it stands, holds these macros.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the project's own scripts after synthesis"

# A fault in the tile that the top's online test must catch
[[fault]]
name = "drain_stuck_column7"
patch = "tests/cases/faults/drain_stuck_column7.patch"
fails = "bench:run/test=workload"
