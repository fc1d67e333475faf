source flow/scripts/fences.tcl
source flow/scripts/reports.tcl
set corners {SS TT FF}
source flow/scripts/corners.tcl

set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/cts.odb

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timing at the moment it is read. Read before
# the parasitics, it picks another register than sign-off does on the
# extracted wires: in full-10's ECO, the input budgets' early reference at FF
# stood at 288.1 ps against 298.5 ps on the same wires read in sign-off's
# order, so hold on input paths looked 10 ps worse than it is. The clocks and
# ports are read here without the tree's latencies, for the global route to
# know the clock nets, and again once the route gives parasitics.
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
source flow/$level/settings.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set reports $::env(BUILD_DIR)/reports

# Global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
file delete $reports/global_route_clock.rpt
foreach clock [all_clocks] {
    report_clock_arrivals [get_name $clock] $reports/global_route_clock.rpt
}
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/global_route_hold.rpt

# Repair after global route
# Extraction gives long wires about a quarter more capacitance than the
# global route's estimate, so slew and capacitance are repaired with margin.
repair_design -slew_margin 30 -cap_margin 25
repair_timing -setup -setup_margin $route_setup_margin

# Hold keeps 10 ps here, about 3 ps of which the extracted layout loses. The
# rest is left for flat timing at the top, which can read in-tile hold a few
# ps worse than the tile's own views do.
repair_timing -hold -hold_margin 10 -setup_margin $route_hold_setup_margin
global_route -start_incremental
join_fences

# A repair buffer on a wire across the spine can land over an SRAM, more than
# 100 rows from a free site, so the legalizer may look as far as placement's.
detailed_placement -max_displacement {500 400}
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -format slack_only -digits 1 > $reports/global_route_slack.rpt
report_checks -path_delay min -scenes FF -format slack_only -digits 1 >> $reports/global_route_slack.rpt
write_db $::env(BUILD_DIR)/global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $::env(BUILD_DIR)/route.odb
