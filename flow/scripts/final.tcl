source flow/scripts/reports.tcl
set corners {SS TT FF}
source flow/scripts/corners.tcl

set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/eco.odb
source $platform/setRC.tcl
set reports $::env(BUILD_DIR)/reports

# Fill
# Plain fillers only: decap cells put in after routing have M1 shapes that
# can break spacing to the wires already there. Each gap takes the filler of
# its neighbours' threshold flavor.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Final database
# Written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
set physical_only {TAPCELL_ASAP7_75t_L}
foreach flavor {L R SL} {
    lappend physical_only FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $physical_only $::env(BUILD_DIR)/final.v
report_design_area

# Parasitics
# The rules carry no via resistance, so the cuts get the kit's values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# The port budgets' reference register is picked from the timing when the
# SDC is read, so it is read on the extracted parasitics, as sign-off does.
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc

# Routed timing
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $reports/route_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $reports/route_paths_$corner.rpt
}
report_slack $reports/route_summary.rpt $corners
file delete $reports/route_clock.rpt
foreach clock [all_clocks] {
    report_clock_arrivals [get_name $clock] $reports/route_clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
