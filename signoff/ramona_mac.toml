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
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]",
    "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
    "desc_data[60]", "desc_data[61]"]
reason = "descriptor bits 61:48 belong to neither kind of descriptor and are ignored (interface specification, Descriptors)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers IDLE and BUSY alike and NONSEQ and SEQ alike, so only bit 1 of the transfer type is read"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.status_ack", "u_ahb_regs.write_request", "u_core_regs.status_toggle", "u_core_regs.write_ack",
    "u_core_regs.write_reject", "u_core_regs.power_on_flag"]
reason = "handshakes between the AHB slave and the core registers, and the core's power-on flag, each bit into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_alive", "fabric_alive"]
reason = "each domain's registered reset, taken into the other domain's in-reset flag through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.status_*"]
to = ["u_ahb_regs.mirror_*"]
reason = "status held in the core registers while a status toggle is open; the slave takes it when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.write_kind", "u_ahb_regs.write_value"]
reason = "held by the slave while a write request is open; the core registers take them when the synchronised request changes"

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

# Faults of this design that the bench must catch
[[fault]]
name = "drain_stuck_column7"
patch = "tests/cases/faults/drain_stuck_column7.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "context_tag_ignores_map"
patch = "tests/cases/faults/context_tag_ignores_map.patch"
fails = "bench:run/test=map_latency"

[[fault]]
name = "write_ack_lost_in_core_reset"
patch = "tests/cases/faults/write_ack_lost_in_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "drain_spacing_counts_down"
patch = "tests/cases/faults/drain_spacing_counts_down.patch"
fails = "bench:run/test=same_context"
