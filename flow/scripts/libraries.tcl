# Timing views at the slow corner (SS, 0.63 V, 100 C)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT RVT SLVT} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*]
    }
}

# Macros at the top
# The fakeram views are typical only, which the constraints derate by 10%.
if {$::env(LEVEL) eq "ramona_mac"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty build/mac_tile/views_final/mac_tile_SS.lib
}
