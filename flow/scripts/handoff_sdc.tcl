# Stand-alone constraints of one level in one mode, written at SS
# Each mode has a session of its own, so that nothing that one mode's file
# sets can carry over into the other's. With the tree marked built, every
# port delay is written with its reference pin.
set level $::env(LEVEL)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release
    }
}
if {$level eq "ramona_mac"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty build/mac_tile/views_final/mac_tile_SS.lib
}

read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${level}_$mode.sdc
