# Tile views for the top, one corner a session
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {LVT RVT SLVT} {
        # The platform ships two releases of some FF views; the older one is the flow's.
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]] 0]
    }
}

read_db $::env(BUILD_DIR)/place.odb
set timing_model_views 1
read_sdc constraints/mac_tile_flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/mac_tile.lef
}
write_timing_model -library_name mac_tile_$corner $::env(BUILD_DIR)/views/mac_tile_$corner.lib
