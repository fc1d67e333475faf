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
