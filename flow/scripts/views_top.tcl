# Timing model of ramona_mac at one corner, and its abstract
# Each corner has a session of its own, because with several loaded every
# model would get the slow corner's clock-to-output.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
}

# Macros
# The fakeram views are typical only, so every corner reads the same one.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty build/mac_tile/views_final/mac_tile_$corner.lib

read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

# Without the clock ports' driving cells, which would go into every arc
set timing_model_views 1
set clock_tree_built 1
read_sdc constraints/ramona_mac_flow.sdc

set handoff $::env(HANDOFF_DIR)
write_timing_model -library_name ramona_mac_$corner $handoff/ramona_mac_$corner.lib

# Abstract
# It is the same at every corner, so the slow corner's session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/ramona_mac.lef
}
