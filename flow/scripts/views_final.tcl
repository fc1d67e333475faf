# Timing view at one corner
# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each corner has a session of its own.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
}

read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

# write_timing_model would count the clock port's driving cell into every arc.
set timing_model_views 1
set clock_tree_built 1
read_sdc constraints/mac_tile_flow.sdc

set views $::env(BUILD_DIR)/views_final
write_timing_model -library_name mac_tile_$corner $views/mac_tile_$corner.lib

# Abstract, netlist and constraints
# They are the same at every corner, so the slow corner's session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mac_tile.lef
    set physical_only {TAPCELL_ASAP7_75t_L}
    foreach flavor {L R SL} {
        lappend physical_only FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    write_verilog -remove_cells $physical_only $views/mac_tile.v
    foreach mode {func shift flow} {
        file copy -force constraints/mac_tile_$mode.sdc $views/mac_tile_$mode.sdc
    }
}
