source flow/scripts/fences.tcl

# Corners
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach flavor {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
        }
    }
}

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/mac_tile_flow.sdc
source $platform/setRC.tcl
source flow/mac_tile/settings.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set reports $::env(BUILD_DIR)/reports

# Global route
# Most pins are reached on M2, so it keeps the most headroom, and M4 to M6
# take the longer wires.
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair after global route
# Extraction gives long wires about a quarter more capacitance than the
# global route's estimate, so slew and capacitance are repaired with margin.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 25
repair_timing -setup -setup_margin 5

# Hold keeps 10 ps here, about 3 ps of which the extracted layout loses. The
# rest is left for flat timing at the top, which can read in-tile hold a few
# ps worse than the tile's own views do.
repair_timing -hold -hold_margin 10
global_route -start_incremental
join_fences
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -format slack_only -digits 1 > $reports/global_route_slack.rpt
report_checks -path_delay min -scenes FF -format slack_only -digits 1 >> $reports/global_route_slack.rpt

# Detailed route
set_thread_count 4
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $::env(BUILD_DIR)/route.odb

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
report_design_area

# Parasitics
# The rules carry no via resistance, so the cuts get the kit's values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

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

# Routed timing
set summary [open $reports/route_summary.rpt w]
foreach corner {SS TT FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $reports/route_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $reports/route_paths_$corner.rpt
    set scene [sta::find_scene $corner]
    puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $summary
report_clock_arrivals $reports/route_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
