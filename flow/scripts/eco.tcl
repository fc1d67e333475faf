source flow/scripts/fences.tcl
source flow/scripts/reports.tcl
set corners {SS TT FF}
source flow/scripts/corners.tcl

set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
source flow/$level/settings.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Extracted parasitics
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own and this one reads its SPEF.
exec openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_route.spef
}
report_slack $reports/eco_before.rpt $corners

# Cells, places and masters before the repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Slew and setup repair
# Extracted wires are slower than global route's estimate. On the top they
# left three pins over the slew limit and two endpoints 30 ps short of setup
# at SS (full-3), so both are repaired here, ahead of hold. Only moves that
# leave a new, moved or resized cell are allowed, since those are what the
# reroute below finds: a swapped pin or a removed buffer would keep its old
# wires.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Hold repair
# repair_timing leaves a few endpoints in each round (RSZ-0064). Those get a
# delay cell in front of the failing pin, which is what the repair would
# have put there.
set hold_margin $eco_hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set added 0
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
}
puts "ECO: $added delay cells in front of endpoints left by repair_timing"

# Legalize the new and resized cells alone, then reroute every net whose
# pins were changed or moved. A routed cell that the legalizer moved would
# short the wires around its new place, so the cells that are as they were
# are locked. A resized cell is left free: in full-5 nine cells sized up by
# the setup repair were locked where they had grown over a neighbour, and the
# final stage's placement check found eight overlaps.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement -max_displacement {500 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells new, moved or resized, [dict size $touched] nets to reroute"
if {$changed == 0} {
    write_db $::env(BUILD_DIR)/eco.odb
    exit
}
global_route -end_incremental

# The router routes every net again from its guide in any case: on the top
# its first pass met 15,231 violations after 491 nets were rerouted, as many
# as the route stage's first pass from no wires at all (14,307, full-5), so
# the kept wires spared it no work.
# There, twice, it stopped ten minutes in on a flop pin that had lost its
# access point (DRT-1231) on an untouched net, and a second detailed_route in
# the same session then stalled at 807 violations for 16 passes. So every
# signal and clock net loses its wires here and keeps the guide that global
# route gave it, as after the route stage's global route. Violations not
# cleared after 20 passes stay for sign-off to report.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO: wires of $unrouted nets removed; each is routed again from its guide"
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
write_db $::env(BUILD_DIR)/eco.odb
