include = ["signoff/ramona_mac.limits.toml", "signoff/ramona_mac.bumps.toml"]
design = "design.json"
patience = 4

# The tile's routed views, which the top is built with. CI places the tile
# but does not route it, and gives -D tile_views=views for the placed ones.
[vars]
tile_views = "views_final"

[files]
synth = "build/ramona_mac/synth.v"
odb = "build/ramona_mac/final.odb"
gds = "build/ramona_mac/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ramona_mac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ramona_mac_shift.sdc"]

# Ports that the specification gives no budget: resets with their interface,
# scan with a short budget in the functional mode
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "mac_tile"
lef = "build/mac_tile/$tile_views/mac_tile.lef"
gds = "build/mac_tile/final.gds"
lib = { slow = "build/mac_tile/$tile_views/mac_tile_SS.lib", typical = "build/mac_tile/$tile_views/mac_tile_TT.lib", fast = "build/mac_tile/$tile_views/mac_tile_FF.lib" }

# Scan chains through the top's flip-flops are stitched during layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the project's own scripts after synthesis"
