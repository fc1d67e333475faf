source flow/scripts/fences.tcl
source flow/scripts/reports.tcl

# Setup is repaired at SS and hold at FF, so both views are loaded.
set corners {SS FF}
source flow/scripts/corners.tcl

set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/stitch.odb
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
source flow/$level/settings.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Hold cells
# The platform bars every *xp* cell, the HB delay cells too. Freed, they
# fixed the same hold misses with 900 cells in place of 1,400 buffers, and
# legalization then moved cells 4 um at most instead of 20.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SRAM clock pins
# The tree builder would put SRAMs on the macro tree with the tiles, where
# they would be clocked well before the flops that launch their address and
# capture their data. They leave the clock net here, and the top's clock
# script gives each a tap of its own.
set rams {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    [$inst findITerm clk] disconnect
    lappend rams $inst
}

# Clock tree
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6 and M5 has 19, so the builder would size for far more delay than
# the wires have.
set_wire_rc -clock -layer M5
if {$level eq "ramona_mac"} {
    source flow/scripts/clock_top.tcl
} else {
    clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
        -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
        -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
}
set_propagated_clock [all_clocks]

# The clock pin has signal pins on the next M5 tracks on both sides, closer
# than the double spacing of the tree's root rule, so the net from the pin
# keeps the default rule.
foreach clock_port {core_clk fabric_clk} {
    set net [$block findNet $clock_port]
    if {$net ne "NULL"} { $net setNonDefaultRule NULL }
}

join_fences
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Port budgets
# The SDC counts port delays from the mean register arrival, which exists
# only now that the tree is built.
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc

# Timing repair
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/cts.odb

# Timing after the tree
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement
file delete $reports/cts_clock.rpt
foreach clock [all_clocks] {
    report_clock_arrivals [get_name $clock] $reports/cts_clock.rpt
}
report_slack $reports/cts_summary.rpt $corners
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
if {$level eq "ramona_mac"} {
    report_clock_tree $reports/cts_clock_tree.rpt
}
report_design_area
