# Timing views of the corners in $corners, one scene each
# The platform ships two releases of some FF views. The releases named here
# are the flow's own.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach flavor {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
        }
    }

    # Macros at the top
    # The fakeram views are typical only, so every corner reads the same one
    # and the constraints derate it by 10%. The tiles are timed by their
    # routed views, one for each corner.
    if {$::env(LEVEL) eq "ramona_mac"} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner build/mac_tile/views_final/mac_tile_$corner.lib
    }
}
