include = "signoff/ramona_mac.limits.toml"
design = "design.json"
patience = 4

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

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "mac_tile"
lef = "build/mac_tile/views/mac_tile.lef"
gds = "build/mac_tile/final.gds"
lib = { slow = "build/mac_tile/views/mac_tile_SS.lib", typical = "build/mac_tile/views/mac_tile_TT.lib", fast = "build/mac_tile/views/mac_tile_FF.lib" }

# Scan chains through the top's flip-flops are stitched during layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the project's own scripts after synthesis"
