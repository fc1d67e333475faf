set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(BUILD_DIR)/$::env(EXTRACT_DB).odb

# The rules carry no via resistance, so the cuts get the kit's values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$::env(EXTRACT_DB).spef
