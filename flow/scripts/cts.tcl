source flow/scripts/fences.tcl

# Corners
# Setup is repaired at SS and hold at FF, so both views are loaded.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
        }
    }
}

read_db $::env(BUILD_DIR)/stitch.odb
read_sdc constraints/mac_tile_flow.sdc
source $platform/setRC.tcl
source flow/mac_tile/settings.tcl
set_dont_use $::env(DONT_USE)

# Hold cells
# The platform bars every *xp* cell, the HB delay cells too. Freed, they
# fixed the same hold misses with 900 cells in place of 1,400 buffers, and
# legalization then moved cells 4 um at most instead of 20.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock tree
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6 and M5 has 19, so the builder would size for far more delay than
# the wires have.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The clock pin has signal pins on the next M5 tracks on both sides, closer
# than the double spacing of the tree's root rule, so the net from the pin
# keeps the default rule.
[[ord::get_db_block] findNet core_clk] setNonDefaultRule NULL

join_fences
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Port budgets
# The SDC counts port delays from the mean register arrival, which exists
# only now that the tree is built.
set ::clock_tree_built 1
read_sdc constraints/mac_tile_flow.sdc

# Timing repair
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/cts.odb

# Timing after the tree
set reports $::env(BUILD_DIR)/reports
estimate_parasitics -placement

# Arrivals are measured as the SDC's port budgets take them, midway between
# early and late, from the clock port with its driving cell. scan_en reaches
# every flop and is held constant in each signoff mode, so it makes no port
# registers.
proc report_clock_arrivals {file} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set port_registers {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] eq "scan_en"} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin direction] ne "input"} continue
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    set stream [open $file w]
    foreach corner [dict keys $means] {
        set mean [dict get $means $corner]
        set arrivals {}
        set port_offset 0
        dict for {pin corners} $pins {
            set arrival [dict get $corners $corner]
            lappend arrivals $arrival
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
            }
        }
        puts $stream [format "%s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f, port registers within %.1f of the mean" \
            $corner [llength $arrivals] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}] [expr {$mean * 1e12}] \
            [expr {([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) * 1e12}] \
            [expr {$port_offset * 1e12}]]
    }
    puts $stream "Port registers: [dict size $port_registers]"
    close $stream
}

report_clock_arrivals $reports/cts_clock.rpt

set summary [open $reports/cts_summary.rpt w]
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $summary
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
