# core_clk balance of the top on the route's extraction
# Sourced by the ECO stage at the top, after the route's parasitics are read
# and before any repair.
#
# The tree stage balances the leaves on a short global route, whose clock
# wires came out slower than the routed ones by up to 73 ps, and unevenly:
# in full-7 the final leaves arrived from 73 ps early to 8 ps late against
# that estimate, so the top's registers spread over 96.5 ps at SS, all sinks
# by 101.9 ps (limit 100), and the port registers sat 30.9 ps (SS) and
# 34.0 ps (FF) from their mean (limit 30). The route's extraction put the
# final leaf means within 2.7 ps (0.8 ps standard deviation, full-7). So
# here the tree gives back the tree stage's delay buffers wherever they hold
# a late leaf back, at the leaf's input or above it, and then each leaf that
# arrives early on that extraction gets delay buffers at its input, toward
# a target 15 ps before the slowest leaf that no delay buffer holds back.
# The ECO then repairs timing on the balanced tree and routes every net
# again.
#
# Leaves are the drivers of the sinks' nets: leaf buffers, clock gates that
# drive registers directly, each tile's own buffer above its pin, and each
# SRAM's buffer. A tile counts at its pin arrival plus its latest latency
# from the view, less 15 ps, as in the tree stage.
#
# A leaf can sit below another, as a clock gate on a leaf buffer that also
# drives registers. Delay at the upper leaf's input delays the lower one as
# well. In full-8 each leaf was sized on its own, so leaves below an early
# one came out up to 80 ps past the target, with no chain of their own for a
# later pass to shorten. So the leaves are sized from the root down: each
# counts the stages its upper leaves take in the same pass, and no leaf takes
# more than its whole subtree's latest sink allows.
#
# A new chain takes the net that fed the leaf, so that net's extracted
# wiring now ends at the chain's first buffer, which stands where the leaf
# stands. A node that gives back the tree stage's buffers takes the net
# above them, whose wiring ends at the last removed buffer, a few um from
# the node, since the tree stage stacks each chain on the site of the
# buffer or gate that it feeds. The
# extraction is copied with those pins renamed and the removed buffers'
# nets left out (eco_clock_spef.py) and read again, so that every later
# measurement and repair times the routed wires. The new chains' own nets
# have no parasitics until the reroute: their buffers stand on the leaf's
# site, a few um apart once legalized.

source flow/scripts/clock_report.tcl

set eco_clock_cell BUFx4f_ASAP7_75t_L
set eco_clock_lead 15.0
set eco_clock_count 0

proc eco_clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Arrivals at SS in ps by leaf instance
proc eco_clock_leaves {} {
    global block
    set tile_offset [expr {[lindex [tile_clock_latency SS] 1] - 15.0}]
    lassign [::clock_arrival::measure core_clk] name pins means
    set leaves {}
    dict for {pin arrivals} $pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} { error "[get_full_name $pin] has no driver" }
        dict lappend leaves [$driver getInst] [expr {[dict get $arrivals SS] * 1e12}]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "mac_tile"} {
            lassign [list core_clk $tile_offset] pin offset
        } elseif {[string match fakeram_* $master]} {
            lassign [list clk 0.0] pin offset
        } else {
            continue
        }
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        set arrival [macro_clock_arrival [get_pins [$inst getName]/$pin] SS]
        dict lappend leaves [$driver getInst] [expr {$arrival + $offset}]
    }
    return $leaves
}

# Upper leaves by leaf, nearest first, found by walking up the tree from
# each leaf's input through buffers, inverters and clock gates
proc eco_clock_uppers {leaves} {
    set uppers {}
    foreach leaf [dict keys $leaves] {
        set chain {}
        set inst $leaf
        for {set level 0} {$level < 64} {incr level} {
            set input [eco_clock_input $inst]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[dict exists $leaves $inst]} { lappend chain $inst }
        }
        dict set uppers $leaf $chain
    }
    return $uppers
}

# Latest sink in ps of each leaf's subtree: its own sinks and those of
# every leaf below it
proc eco_clock_subtree_latest {leaves uppers} {
    set latest {}
    dict for {leaf times} $leaves {
        dict set latest $leaf [tcl::mathfunc::max {*}$times]
    }
    dict for {leaf times} $leaves {
        set own [tcl::mathfunc::max {*}$times]
        foreach upper [dict get $uppers $leaf] {
            dict set latest $upper [expr {max([dict get $latest $upper], $own)}]
        }
    }
    return $latest
}

proc eco_clock_mean {times} {
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Stages that bring a leaf's mean nearest the target, as many as its latest
# sink allows (half a stage past the target at most). Negative: stages to
# give back, from the delay buffers that lead to this leaf alone.
proc eco_clock_stages {mean latest target step} {
    if {$mean > $target + $step / 2} {
        return [expr {-round(($mean - $target) / $step)}]
    }
    return [expr {max(0, min(round(($target - $mean) / $step), int(floor(($target + $step / 2 - $latest) / $step))))}]
}

# Adds stages at the leaf's input. Returns the moved pin as
# {net leaf pin first_buffer} when the leaf's input net changed, else {}.
proc eco_clock_add {leaf stages} {
    global block eco_clock_cell eco_clock_count
    set master [[ord::get_db] findMaster $eco_clock_cell]
    set input [eco_clock_input $leaf]
    set net [$input getNet]
    set moved [list [$net getName] [$leaf getName] [[$input getMTerm] getName]]
    lassign [$leaf getLocation] x y
    set first ""
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name core_clk_eco_delay_[incr eco_clock_count]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        if {$first eq ""} { set first ${name}_buffer }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $input disconnect
    $input connect $net
    return [lappend moved $first]
}

# Removes up to the given number of delay buffers at the input of a node
# (a leaf, or a buffer or gate of the tree above the leaves), nearest the
# node first: this stage's, then the tree stage's, each only where it leads
# to this node alone. The tree stage's buffers stand on routed, extracted
# nets, so each removal is noted for the extraction's copy: the net above
# the removed buffer takes the node's pin in the buffer's place, and the
# removed buffer's own net is dropped.
proc eco_clock_remove {leaf stages} {
    global eco_clock_backs eco_clock_dropped
    set input [eco_clock_input $leaf]
    set removed 0
    while {$removed < $stages} {
        set net [$input getNet]
        set driver [[$net getFirstOutput] getInst]
        set name [$driver getName]
        if {![string match core_clk_*delay_*_buffer $name]} break
        if {[llength [$net getITerms]] != 2} break
        set upstream [[$driver findITerm A] getNet]
        if {[string match core_clk_delay_*_buffer $name]} {
            dict set eco_clock_backs [$leaf getName] \
                [list [$upstream getName] $name [$leaf getName] [[$input getMTerm] getName]]
            lappend eco_clock_dropped [$net getName]
        }
        $input disconnect
        [$driver findITerm A] disconnect
        [$driver findITerm Y] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $input connect $upstream
        incr removed
    }
    return $removed
}

# Delay buffers at a node's input that lead to it alone, of either stage
proc eco_clock_chain {leaf} {
    set net [[eco_clock_input $leaf] getNet]
    set count 0
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match core_clk_*delay_*_buffer [$inst getName]]} break
        if {[llength [$net getITerms]] != 2} break
        incr count
        set net [[$inst findITerm A] getNet]
    }
    return $count
}

proc eco_clock_summary {leaves} {
    set means [lmap {leaf times} $leaves {eco_clock_mean $times}]
    set sinks [concat {*}[dict values $leaves]]
    return [format "leaf means %.1f to %.1f ps, sinks %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] \
        [tcl::mathfunc::max {*}$means] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
}

set eco_clock_before [eco_clock_leaves]
set eco_clock_step 18.0
set eco_clock_uppers [eco_clock_uppers $eco_clock_before]
set eco_clock_nested 0
dict for {leaf above} $eco_clock_uppers {
    if {[llength $above]} { incr eco_clock_nested }
}
puts "ECO clock: $eco_clock_nested of [dict size $eco_clock_uppers] leaves lie below another leaf"

# Tree above the leaves: each leaf's path of nodes from the top down, a
# node being a buffer or gate of the tree other than a delay buffer, and the
# delay buffers at each node's input that lead to it alone
proc eco_clock_paths {leaves} {
    set paths {}
    foreach leaf [dict keys $leaves] {
        set path {}
        set inst $leaf
        for {set level 0} {$level < 64 && $inst ne ""} {incr level} {
            set path [linsert $path 0 $inst]
            set net [[eco_clock_input $inst] getNet]
            set inst ""
            while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
                set above [$driver getInst]
                if {![string match core_clk_*delay_*_buffer [$above getName]]} {
                    set inst $above
                    break
                }
                set net [[$above findITerm A] getNet]
            }
        }
        dict set paths $leaf $path
    }
    return $paths
}

# The target lies 15 ps before the slowest leaf that no delay buffer holds
# back: each leaf counts at its mean less a stage for every delay buffer on
# its way from the root that leads to a single node and can be taken out.
# In full-12 the tree stage, which balances on a short global route, had
# put 8 to 14 delay buffers on the way to the preload gates' leaves, which
# then came out the slowest on the route's extraction (568.0 ps), while the
# leaves that had set its target, drain chain 1's, came out 50 ps earlier
# than it had measured them; with the target 15 ps before the slowest leaf,
# 1,692 delay buffers brought every other leaf up to it, and the insertion
# delay at SS read 615.4 ps.
set eco_clock_paths [eco_clock_paths $eco_clock_before]
set eco_clock_chains {}
foreach path [dict values $eco_clock_paths] {
    foreach node $path {
        if {![dict exists $eco_clock_chains $node]} { dict set eco_clock_chains $node [eco_clock_chain $node] }
    }
}
set eco_clock_slowest 0.0
set eco_clock_slowest_leaf ""
set eco_clock_floor 0.0
set eco_clock_floor_leaf ""
set eco_clock_removable [tcl::mathop::+ 0 {*}[dict values $eco_clock_chains]]
dict for {leaf times} $eco_clock_before {
    set mean [eco_clock_mean $times]
    set chain 0
    foreach node [dict get $eco_clock_paths $leaf] { incr chain [dict get $eco_clock_chains $node] }
    set floor [expr {$mean - $chain * $eco_clock_step}]
    if {$mean > $eco_clock_slowest} {
        lassign [list $mean [$leaf getName]] eco_clock_slowest eco_clock_slowest_leaf
    }
    if {$floor > $eco_clock_floor} {
        lassign [list $floor [$leaf getName]] eco_clock_floor eco_clock_floor_leaf
    }
}
set eco_clock_target [expr {$eco_clock_floor - $eco_clock_lead}]
puts [format "ECO clock: %s at SS; slowest leaf %s at %.1f ps; %d delay buffers can be taken out" \
    [eco_clock_summary $eco_clock_before] $eco_clock_slowest_leaf $eco_clock_slowest $eco_clock_removable]
puts [format "ECO clock: slowest leaf without delay buffers %s at %.1f ps, target %.1f ps" \
    $eco_clock_floor_leaf $eco_clock_floor $eco_clock_target]

# Give-back
# From the leaves up, each leaf asks for as many stages back as bring its
# mean nearest the target, and takes them from the delay buffers at its own
# input first. What a node's own buffers can't give, its parent takes from
# its buffers for the latest of its children, and so on up to the root. A
# leaf below a node that gave back more than it asked for ends early, and
# the leaf passes below add at its input what it then lacks.
set eco_clock_moves {}
set eco_clock_backs {}
set eco_clock_dropped {}
set eco_clock_parent {}
set eco_clock_depth {}
dict for {leaf path} $eco_clock_paths {
    for {set index 0} {$index < [llength $path]} {incr index} {
        set node [lindex $path $index]
        dict set eco_clock_depth $node $index
        if {$index} { dict set eco_clock_parent $node [lindex $path [expr {$index - 1}]] }
    }
}
set eco_clock_asked {}
dict for {leaf times} $eco_clock_before {
    dict set eco_clock_asked $leaf [expr {round(([eco_clock_mean $times] - $eco_clock_target) / $eco_clock_step)}]
}
set eco_clock_given {}
set eco_clock_given_total 0
foreach entry [lsort -integer -decreasing -index 1 [lmap {node depth} $eco_clock_depth {list $node $depth}]] {
    set node [lindex $entry 0]
    if {![dict exists $eco_clock_asked $node]} continue
    set asked [dict get $eco_clock_asked $node]
    set count 0
    if {$asked > 0 && [dict get $eco_clock_chains $node]} {
        set count [eco_clock_remove $node [expr {min($asked, [dict get $eco_clock_chains $node])}]]
        if {$count} {
            dict set eco_clock_given $node $count
            incr eco_clock_given_total $count
        }
    }
    if {[dict exists $eco_clock_parent $node]} {
        set parent [dict get $eco_clock_parent $node]
        set rest [expr {$asked - $count}]
        if {![dict exists $eco_clock_asked $parent] || $rest > [dict get $eco_clock_asked $parent]} {
            dict set eco_clock_asked $parent $rest
        }
    }
}
puts "ECO clock give-back: $eco_clock_given_total delay buffers taken out at [dict size $eco_clock_given] nodes"
if {$eco_clock_given_total} {
    set moves_file $::env(BUILD_DIR)/eco_clock_moves.txt
    set stream [open $moves_file w]
    foreach back [dict values $eco_clock_backs] { puts $stream "back [join $back " "]" }
    foreach net $eco_clock_dropped { puts $stream "drop $net" }
    close $stream
    exec python3 flow/scripts/eco_clock_spef.py $::env(BUILD_DIR)/route.spef $moves_file \
        $::env(BUILD_DIR)/route_balanced.spef >@ stdout 2>@ stderr
    foreach corner $corners {
        read_spef -corner $corner $::env(BUILD_DIR)/route_balanced.spef
    }
}
set eco_clock_leaves_now [eco_clock_leaves]

# A stage can take more or less than the guess, so the target follows the
# slowest leaf as it now stands, less what its own buffers can still give.
set eco_clock_floor 0.0
dict for {leaf times} $eco_clock_leaves_now {
    set floor [expr {[eco_clock_mean $times] - [eco_clock_chain $leaf] * $eco_clock_step}]
    if {$floor > $eco_clock_floor} {
        lassign [list $floor [$leaf getName]] eco_clock_floor eco_clock_floor_leaf
    }
}
set eco_clock_target [expr {max($eco_clock_target, $eco_clock_floor - $eco_clock_lead)}]
puts [format "ECO clock give-back: %s; slowest leaf %s at %.1f ps, target %.1f ps" \
    [eco_clock_summary $eco_clock_leaves_now] $eco_clock_floor_leaf $eco_clock_floor $eco_clock_target]

# Passes
# The first guesses a stage at 18 ps (a BUFx4f into the next on one site
# took 15 to 26 ps on the routed top, full-7); the later ones measure it.
# Each pass reads the extraction again with the moved pins renamed.
set eco_clock_added_total 0
set eco_clock_removed_total 0
set eco_clock_order [lsort -integer -index 1 [lmap {leaf above} $eco_clock_uppers {list $leaf [llength $above]}]]
foreach pass {1 2 3 4} {
    set added 0
    set removed 0
    set changed {}
    set latest_below [eco_clock_subtree_latest $eco_clock_leaves_now $eco_clock_uppers]
    foreach entry $eco_clock_order {
        set leaf [lindex $entry 0]
        set times [dict get $eco_clock_leaves_now $leaf]
        set shift 0
        foreach upper [dict get $eco_clock_uppers $leaf] {
            if {[dict exists $changed $upper]} { incr shift [dict get $changed $upper] }
        }
        set shift_ps [expr {$shift * $eco_clock_step}]
        set stages [eco_clock_stages [expr {[eco_clock_mean $times] + $shift_ps}] \
            [expr {[dict get $latest_below $leaf] + $shift_ps}] $eco_clock_target $eco_clock_step]
        if {$stages > 0} {
            set moved [eco_clock_add $leaf $stages]
            if {[string match core_clk_eco_delay_* [lindex $moved 0]]} {
                # The leaf's input already was this stage's chain, whose net
                # has no extracted wiring to rename.
            } else {
                lappend eco_clock_moves $moved
            }
            incr added $stages
            dict set changed $leaf $stages
        } elseif {$stages < 0} {
            set count [eco_clock_remove $leaf [expr {-$stages}]]
            if {$count} {
                incr removed $count
                dict set changed $leaf [expr {-$count}]
            }
        }
    }
    incr eco_clock_added_total $added
    incr eco_clock_removed_total $removed
    puts [format "ECO clock pass %d: step %.1f ps, %d delay buffers added and %d removed on %d leaves" \
        $pass $eco_clock_step $added $removed [dict size $changed]]
    if {![dict size $changed]} break

    # The extraction again, with each moved pin renamed and the removed
    # tree buffers' nets dropped. A chain of this stage that a later pass
    # removed whole gives its pin back to the leaf.
    set kept {}
    foreach move $eco_clock_moves {
        if {[$block findInst [lindex $move 3]] ne "NULL"} { lappend kept $move }
    }
    set eco_clock_moves $kept
    set moves_file $::env(BUILD_DIR)/eco_clock_moves.txt
    set stream [open $moves_file w]
    foreach move $eco_clock_moves { puts $stream "add [join $move " "]" }
    foreach back [dict values $eco_clock_backs] { puts $stream "back [join $back " "]" }
    foreach net $eco_clock_dropped { puts $stream "drop $net" }
    close $stream
    exec python3 flow/scripts/eco_clock_spef.py $::env(BUILD_DIR)/route.spef $moves_file \
        $::env(BUILD_DIR)/route_balanced.spef >@ stdout 2>@ stderr
    foreach corner $corners {
        read_spef -corner $corner $::env(BUILD_DIR)/route_balanced.spef
    }

    # The step is what the leaves moved, per stage at or above them
    set after [eco_clock_leaves]
    set moved 0.0
    set stages 0
    dict for {leaf times} $eco_clock_leaves_now {
        set count [expr {[dict exists $changed $leaf] ? [dict get $changed $leaf] : 0}]
        foreach upper [dict get $eco_clock_uppers $leaf] {
            if {[dict exists $changed $upper]} { incr count [dict get $changed $upper] }
        }
        if {$count == 0} continue
        set moved [expr {$moved + [eco_clock_mean [dict get $after $leaf]] - [eco_clock_mean $times]}]
        incr stages $count
    }
    if {$stages != 0} {
        set eco_clock_step [expr {min(max($moved / $stages, 12.0), 26.0)}]
    }
    set eco_clock_leaves_now $after
    puts [format "ECO clock pass %d: %s, %.1f ps a stage" $pass [eco_clock_summary $after] [expr {$stages ? $moved / $stages : 0.0}]]
}

# Leaves before and after, by mean arrival at SS on the route's extraction
set stream [open $reports/eco_clock_leaves.rpt w]
puts $stream [format "core_clk leaves at SS on the route's extraction, target %.1f ps, %d delay buffers added, %d removed" \
    $eco_clock_target $eco_clock_added_total $eco_clock_removed_total]
puts $stream [format "%8s %8s %8s %8s %6s  %-40s %s" before after min max sinks leaf "leaf above"]
set rows {}
dict for {leaf times} $eco_clock_leaves_now {
    set name [$leaf getName]
    set before [expr {[dict exists $eco_clock_before $leaf] ? [eco_clock_mean [dict get $eco_clock_before $leaf]] : 0.0}]
    set upper [lindex [dict get $eco_clock_uppers $leaf] 0]
    lappend rows [list $before [eco_clock_mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [llength $times] $name [expr {$upper eq "" ? "-" : [$upper getName]}]]
}
foreach row [lsort -real -index 1 $rows] {
    puts $stream [format "%8.1f %8.1f %8.1f %8.1f %6d  %-40s %s" {*}$row]
}
close $stream
file delete $reports/eco_clock.rpt
report_clock_arrivals core_clk $reports/eco_clock.rpt
report_slack $reports/eco_balanced.rpt $corners
