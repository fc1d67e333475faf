source flow/scripts/libraries.tcl
source flow/scripts/fences.tcl
read_db $::env(BUILD_DIR)/global_place.odb
read_sdc constraints/$::env(LEVEL)_flow.sdc
source $platform/setRC.tcl
source flow/$::env(LEVEL)/settings.tcl
set_dont_use $::env(DONT_USE)

# Electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# Detailed placement
# Repair puts buffers along the Steiner tree, so a net that crosses a tile
# gets some over the tile, where the nearest rows can be 84 um away. The
# displacement limit of 400 um lets them reach a band.
join_fences
detailed_placement -max_displacement {500 400}
optimize_mirroring
check_placement -verbose
# Supplies of the buffers added here
global_connect
write_db $::env(BUILD_DIR)/place.odb

# Placed timing at SS
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -digits 1 >> $reports/place_paths.rpt
report_wns -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
