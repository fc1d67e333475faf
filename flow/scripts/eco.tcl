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

# Worst slack in ps of the paths that the arguments select, in any group
proc worst_slack {side corner args} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -scenes $corner {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The next slower threshold flavor of a cell (SLVT, LVT, RVT), if the flow
# may use it
proc slower_cell {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavor]} { return "" }
    set slower $base[dict get {SL L L R} $flavor]
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $slower]} { return "" }
    }
    if {![llength [get_lib_cells -quiet */$slower]]} { return "" }
    return $slower
}

# Hold by threshold swaps: along each path that misses at FF, from its
# endpoint back, each logic cell takes the slower flavor if that helps the
# endpoint and leaves every path through the cell the setup margin at SS.
# Paths and pins are kept by name, since a swap invalidates the timer's
# objects.
proc swap_for_hold {hold_margin setup_margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set start [get_property $path startpoint]
        set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
        lappend misses [list [get_full_name [get_property $path endpoint]] $launch $outputs]
    }
    puts "ECO: [llength $misses] endpoints under the hold margin at FF"
    set swapped 0
    foreach miss $misses {
        lassign $miss endpoint launch outputs
        set slack [worst_slack min FF -to [sta::find_pin $endpoint]]
        foreach output [lreverse $outputs] {
            if {$slack >= $hold_margin} break
            set inst [[sta::find_pin $output] instance]
            set name [get_full_name $inst]
            if {$name eq $launch} continue
            set cell [get_name [get_property $inst liberty_cell]]
            set slower [slower_cell $cell]
            if {$slower eq ""} continue
            replace_cell $name $slower
            set new_slack [worst_slack min FF -to [sta::find_pin $endpoint]]
            set setup [worst_slack max SS -through [sta::find_pin $output]]
            if {$new_slack <= $slack || $setup < $setup_margin} {
                replace_cell $name $cell
                puts [format "ECO: %s kept as %s (hold %.1f ps with %s, setup %.1f ps)" $name $cell $new_slack $slower $setup]
                continue
            }
            puts [format "ECO: %s to %s, hold at %s %.1f to %.1f ps" $name $slower $endpoint $slack $new_slack]
            set slack $new_slack
            incr swapped
        }
    }
    puts "ECO: $swapped cells swapped to a slower flavor for hold"
}

# Extracted parasitics
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own and this one reads its SPEF.
exec env EXTRACT_DB=route openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl \
    >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/route.spef
}
report_slack $reports/eco_before.rpt $corners

# Cells, places and masters before the repair
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# The incremental global route starts ahead of the clock balance, so that
# the nets of its delay chains get guides along with the repairs' nets.
# Started after it in full-9, it left 45 chain nets without a guide, and the
# complete global route that then gave them one moved every other net's
# guide as well, where the reroute took 38 ps of hold at FF.
global_route -start_incremental

# The top's clock leaves balanced again on the route's extraction
if {$level eq "ramona_mac"} {
    source flow/scripts/eco_clock.tcl
}

# Slew and setup repair
# Extracted wires are slower than global route's estimate. On the top they
# left three pins over the slew limit and two endpoints 30 ps short of setup
# at SS (full-3), so both are repaired here, ahead of hold. Only moves that
# leave a new, moved or resized cell are allowed, since those are what the
# reroute below finds: a swapped pin or a removed buffer would keep its old
# wires.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Hold repair
# repair_timing leaves a few endpoints in each round (RSZ-0064). Each gets
# the smallest delay cell in front of its pin that meets hold and keeps
# setup at SS, since an HB4 costs 130 ps there (the slot counter's path in
# full-6 carried one and missed setup by 16 ps).
set hold_margin $eco_hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set added 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
    lappend endpoints [get_full_name $pin]
}
foreach endpoint $endpoints {
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [sta::find_pin $endpoint] -buffer_name eco_hold_$added \
        -net_name eco_hold_net_$added
    incr added

    # insert_buffer may add a number to the names it is given (full-10 found
    # no eco_hold_0), so the new cell is taken as the driver of the endpoint.
    set name [[[[[sta::sta_to_db_pin [sta::find_pin $endpoint]] getNet] getFirstOutput] getInst] getName]
    foreach cell $delay_cells {
        replace_cell $name $cell
        set hold [worst_slack min FF -to [sta::find_pin $endpoint]]
        if {$hold >= 0 && [worst_slack max SS -to [sta::find_pin $endpoint]] >= 0} break
    }
    puts [format "ECO: %s in front of %s, hold %.1f ps" $cell $endpoint $hold]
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

# Nets without a guide
# The detailed router leaves a net without a guide unrouted, and the
# extraction then has no parasitics for it. In full-8 the hand-off's flat
# session found 100 such drivers with loads at the top, all new since the
# ECO clock balance, whose nets are made before the incremental global route
# starts. Where any net lacks a guide, every net is routed globally again,
# with the route stage's layer adjustments.
proc unguided_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} { lappend names [$net getName] }
    }
    return $names
}
set unguided [unguided_nets $block]
puts "ECO: [llength $unguided] nets with two or more pins have no guide"
foreach name [lrange $unguided 0 19] { puts "ECO: no guide on $name" }
if {[llength $unguided]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt -verbose
    set unguided [unguided_nets $block]
    puts "ECO: after a complete global route, [llength $unguided] nets with two or more pins have no guide"
    if {[llength $unguided]} { error "nets without a guide: [lrange $unguided 0 19]" }
}
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

# Nets without wires, which the extraction would leave bare
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
    }
    return $names
}
set open [unrouted_nets $block]
puts "ECO: [llength $open] nets with two or more pins have no wires after the reroute"
foreach name [lrange $open 0 19] { puts "ECO: no wires on $name" }

# Threshold swaps on the routed wires
# The reroute took up to 30 ps of setup and 9 ps of hold from endpoints that
# the repair above had left clean (eco-3). So the routed database is
# extracted once more, and an endpoint that still misses is repaired on those
# wires by threshold swaps alone. A swap keeps the cell's footprint and pins,
# so no net is routed again and the extraction stays valid. Setup swaps to
# faster cells, hold to slower ones where setup allows, in up to three
# rounds, since each can cost the other a few ps.
write_db $::env(BUILD_DIR)/eco_route.odb
exec env EXTRACT_DB=eco_route openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl \
    >@ stdout 2>@ stderr
foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_route.spef
}
report_slack $reports/eco_routed.rpt $corners

# The vt_swap sequence can also size a cell up (four in full-9), which then
# overlaps its routed neighbours, and the final stage's placement check
# stopped on two such overlaps. A cell whose footprint changed goes back to
# its master from before the swaps.
set swap_masters {}
foreach inst [$block getInsts] {
    dict set swap_masters [$inst getName] [$inst getMaster]
}
proc revert_resized {block masters} {
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        set old [dict get $masters $name]
        set new [$inst getMaster]
        if {$new eq $old || ([$new getWidth] == [$old getWidth] && [$new getHeight] == [$old getHeight])} continue
        replace_cell $name [$old getName]
        incr reverted
    }
    puts "ECO: $reverted cells sized by the swaps put back to their footprint"
}

# The swaps run outside an incremental global route. Inside one, its end
# took the wires off every net of a swapped cell, and full-10's final
# extraction had no parasitics for 71 drivers (the hand-off's flat session
# stopped on them).
foreach round {1 2 3} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]
    puts [format "ECO swaps, round %d: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $round $setup $hold]
    if {$setup >= $eco_swap_margin && $hold >= $eco_swap_margin} break
    if {$setup < $eco_swap_margin} {
        repair_timing -setup -sequence vt_swap -setup_margin $eco_swap_margin
        revert_resized $block $swap_masters
    }
    swap_for_hold $eco_swap_margin $eco_swap_margin
}
report_slack $reports/eco_swapped.rpt $corners
set open [unrouted_nets $block]
if {[llength $open]} {
    error "[llength $open] nets with two or more pins have no wires after the swaps: [lrange $open 0 19]"
}
write_db $::env(BUILD_DIR)/eco.odb
file delete $::env(BUILD_DIR)/eco_route.odb
