source flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/place.odb
set timing_model_views 1
read_sdc constraints/mac_tile_flow.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/mac_tile.lef
write_timing_model -library_name mac_tile_SS $::env(BUILD_DIR)/views/mac_tile_SS.lib
