source flow/scripts/fences.tcl
source flow/scripts/reports.tcl
set corners {SS TT FF}
source flow/scripts/corners.tcl

set level $::env(LEVEL)
read_db $::env(BUILD_DIR)/route.odb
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

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timing when it is read, so it is read once the
# extracted parasitics are in. Read ahead of them in full-10, its input
# budgets' early reference at FF stood at 288.1 ps, against 298.5 ps on the
# same wires read in sign-off's order, so hold on input paths looked 10 ps
# worse than sign-off finds it. The ECO's clock balance moves the mean by a
# few ps after this; OpenSTA can't replace an input delay with a reference
# pin, so the choice stands for the session.
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
report_slack $reports/eco_before.rpt $corners

# Cells, places and masters, taken before each round's repair
proc placement_of {block} {
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $placed
}

# Slew, setup and hold repair
# Extracted wires are slower than global route's estimate. On the top they
# left three pins over the slew limit and two endpoints 30 ps short of setup
# at SS (full-3), so both are repaired here, ahead of hold. Only moves that
# leave a new, moved or resized cell are allowed, since those are what the
# reroute below finds: a swapped pin or a removed buffer would keep its old
# wires.
# repair_timing leaves a few endpoints in each round (RSZ-0064). Each gets
# the smallest delay cell in front of its pin that meets hold and keeps
# setup at SS, since an HB4 costs 130 ps there (the slot counter's path in
# full-6 carried one and missed setup by 16 ps). Where no delay cell meets
# both, the largest that keeps setup stays, and where none keeps setup the
# delay cell is taken out again: full-10 kept an HB4 there, and its
# reroute read setup -80.4 ps on the slot counter.
proc repair_round {round} {
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 5

    set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::eco_hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
        lappend endpoints [get_full_name $pin]
    }
    set added 0
    set removed 0
    foreach endpoint $endpoints {
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [sta::find_pin $endpoint] \
            -buffer_name eco${round}_hold_$added -net_name eco${round}_hold_net_$added

        # insert_buffer may add a number to the names it is given (full-10 found
        # no eco_hold_0), so the new cell is taken as the driver of the endpoint.
        set name [[[[[sta::sta_to_db_pin [sta::find_pin $endpoint]] getNet] getFirstOutput] getInst] getName]
        set kept ""
        set kept_hold -inf
        foreach cell $delay_cells {
            replace_cell $name $cell
            set hold [worst_slack min FF -to [sta::find_pin $endpoint]]
            set setup [worst_slack max SS -to [sta::find_pin $endpoint]]
            if {$setup >= 0 && $hold > $kept_hold} {
                set kept $cell
                set kept_hold $hold
            }
            if {$hold >= 0 && $setup >= 0} break
        }
        if {$kept eq ""} {
            set cells [get_cells -quiet $name]
            if {[llength $cells] != 1} { error "delay cell $name in front of $endpoint not found" }
            remove_buffers $cells
            incr removed
            puts [format "ECO: no delay cell keeps setup at %s (%.1f ps with %s), none kept" $endpoint $setup $cell]
            continue
        }
        if {$kept ne $cell} { replace_cell $name $kept }
        incr added
        puts [format "ECO: %s in front of %s, hold %.1f ps" $kept $endpoint $kept_hold]
    }
    puts "ECO round $round: $added delay cells in front of endpoints left by repair_timing, $removed taken out"
}

# Legalize the new and resized cells alone, then reroute every net whose
# pins were changed or moved. A routed cell that the legalizer moved would
# short the wires around its new place, so the cells that are as they were
# are locked. A resized cell is left free: in full-5 nine cells sized up by
# the setup repair were locked where they had grown over a neighbour, and the
# final stage's placement check found eight overlaps.
# Returns the number of cells new, moved or resized.
proc legalize_and_release {block placed round} {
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
    puts "ECO round $round: $changed cells new, moved or resized, [dict size $touched] nets to reroute"
    return $changed
}

# Nets without a guide
# The detailed router leaves a net without a guide unrouted, and the
# extraction then has no parasitics for it. In full-8 the hand-off's flat
# session found 100 such drivers with loads at the top, all new since the
# ECO clock balance, whose nets are made before the incremental global route
# starts.
proc unguided_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} { lappend names [$net getName] }
    }
    return $names
}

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

# The detailed route
# The router routes every net again from its guide in any case: on the top
# its first pass met 15,231 violations after 491 nets were rerouted, as many
# as the route stage's first pass from no wires at all (14,307, full-5), so
# the kept wires spared it no work.
# There, twice, it stopped ten minutes in on a flop pin that had lost its
# access point (DRT-1231) on an untouched net, and a second detailed_route in
# the same session then stalled at 807 violations for 16 passes. So every
# signal and clock net loses its wires here and keeps the guide that global
# route gave it, as after the route stage's global route. Violations not
# cleared after 20 passes stay for sign-off to report. Where any net lacks a
# guide, every net is routed globally again, with the route stage's layer
# adjustments.
proc reroute {block round} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "ECO round $round: wires of $unrouted nets removed; each is routed again from its guide"
    set unguided [unguided_nets $block]
    puts "ECO round $round: [llength $unguided] nets with two or more pins have no guide"
    foreach name [lrange $unguided 0 19] { puts "ECO: no guide on $name" }
    if {[llength $unguided]} {
        foreach {layer adjustment} $::layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 100 -congestion_report_file $::reports/eco_congestion_$round.rpt -verbose
        set unguided [unguided_nets $block]
        puts "ECO round $round: after a complete global route, [llength $unguided] nets with two or more pins have no guide"
        if {[llength $unguided]} { error "nets without a guide: [lrange $unguided 0 19]" }
    }
    detailed_route -output_drc $::reports/eco_drc_$round.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
    set open [unrouted_nets $block]
    puts "ECO round $round: [llength $open] nets with two or more pins have no wires after the reroute"
    if {[llength $open]} {
        error "[llength $open] nets with two or more pins have no wires after the reroute: [lrange $open 0 19]"
    }
}

# Extraction of the routed database, in a session of its own, and its SPEF
# read at every corner
proc extract_routed {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    exec env EXTRACT_DB=$name openroad -exit -no_init -threads [ord::thread_count] flow/scripts/extract.tcl \
        >@ stdout 2>@ stderr
    foreach corner $::corners {
        read_spef -corner $corner $::env(BUILD_DIR)/$name.spef
    }
    file delete $::env(BUILD_DIR)/$name.odb
}

proc report_round {label} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]
    set holds {}
    foreach corner $::corners {
        lappend holds [format "%.1f" [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
    }
    puts [format "ECO %s: setup WNS %.1f ps at SS, hold WNS %s ps at %s" $label $setup [join $holds " / "] [join $::corners " / "]]
    return [list $setup $hold]
}

# Rounds
# Round 1 repairs on the route stage's extraction. Its reroute from the
# guides moved hold by up to 38 ps (full-9) and 35 ps (full-10) at FF from
# what the repair had left: the nets that the ECO's clock balance made are
# timed on global route's estimate until they are routed, and full-10's
# worst hold paths after the reroute were scan shifts between neighbouring
# registers whose clocks then stood 67 ps apart. So each later round
# extracts the routed database and repairs on those wires. Only the nets
# that a round touches get a new guide; the rest keep theirs, and the
# router, which routes every net again from its guide, then lays the
# untouched nets much as before. Up to $eco_rounds rounds run, and a round
# that leaves setup at SS and hold at FF met ends them.
set eco_rounds 3
report_round "route stage's extraction"
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set placed [placement_of $block]
    global_route -start_incremental

    # The top's clock leaves are balanced again on the route's extraction, in
    # round 1 only: the incremental global route starts ahead of the balance,
    # so that the nets of its delay chains get guides along with the repairs'
    # nets. Started after it in full-9, it left 45 chain nets without a
    # guide, and the complete global route that then gave them one moved
    # every other net's guide as well.
    if {$round == 1 && $level eq "ramona_mac"} {
        source flow/scripts/eco_clock.tcl
    }
    repair_round $round
    report_round "round $round, repaired before its reroute"
    set changed [legalize_and_release $block $placed $round]
    if {$changed == 0} {
        # The incremental route is left unended, as the earlier ECO did when
        # nothing changed: its end reroutes every net that the repair marked,
        # tried moves included, and takes off their wires.
        puts "ECO round $round: no cell changed, the round ends the ECO"
        break
    }
    global_route -end_incremental
    reroute $block $round
    extract_routed eco_route
    report_slack $reports/eco_routed_$round.rpt $corners
    lassign [report_round "round $round, its reroute extracted"] setup hold
    if {$setup >= 0 && $hold >= 0} break
}

# Threshold swaps on the routed wires
# An endpoint that the last round still leaves short is repaired on the
# routed wires by threshold swaps alone. A swap keeps the cell's footprint and
# pins, so no net is routed again and the extraction stays valid. Setup swaps
# to faster cells, hold to slower ones where setup allows, in up to three
# passes, since each can cost the other a few ps.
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
foreach pass {1 2 3} {
    lassign [report_round "swaps, pass $pass"] setup hold
    if {$setup >= $eco_swap_margin && $hold >= $eco_swap_margin} break
    if {$setup < $eco_swap_margin} {
        repair_timing -setup -sequence vt_swap -setup_margin $eco_swap_margin
        revert_resized $block $swap_masters
    }
    swap_for_hold $eco_swap_margin $eco_swap_margin
}
report_round "after the swaps"
report_slack $reports/eco_swapped.rpt $corners
set open [unrouted_nets $block]
if {[llength $open]} {
    error "[llength $open] nets with two or more pins have no wires after the swaps: [lrange $open 0 19]"
}
write_db $::env(BUILD_DIR)/eco.odb
