# core_clk tree of the top
source flow/scripts/clock_report.tcl

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set ram_cell BUFx6f_ASAP7_75t_L
set delay_cell BUFx4f_ASAP7_75t_L

# A buffer at (x, y) um on the input net, driving the loads on a new net of
# the given name. The buffer takes the name with _buffer appended, because a
# net and an instance of one name cannot stand together in a Verilog netlist.
proc clock_buffer {name cell x y input loads} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
    $inst setLocation [expr {round($x * $dbu / 54) * 54}] [expr {round($y * $dbu / 270) * 270}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc mean_x {iterms} {
    set sum 0
    foreach iterm $iterms { set sum [expr {$sum + [lindex [pin_xy $iterm] 0]}] }
    return [expr {$sum / [llength $iterms]}]
}

proc by_x {iterms} {
    return [lsort -command {apply {{a b} {expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}}}} $iterms]
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu / 54) * 54}] [expr {round($y * $dbu / 270) * 270}]
}

# Floorplan
set tiles {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mac_tile"} { lappend tiles $iterm }
}
if {[llength $tiles] != 8} { error "core_clk reaches [llength $tiles] tiles, not 8" }
set tiles [by_x $tiles]
set tile_left inf
set tile_bottom inf
set tile_top 0
foreach iterm $tiles index {0 1 2 3 4 5 6 7} {
    set box [[$iterm getInst] getBBox]
    set tile_left [expr {min($tile_left, [$box xMin] / 1000.0)}]
    set tile_bottom [expr {min($tile_bottom, [$box yMin] / 1000.0)}]
    set tile_top [expr {max($tile_top, [$box yMax] / 1000.0)}]
    if {$index == 3} { set spine_left [expr {[$box xMax] / 1000.0}] }
    if {$index == 4} { set spine_right [expr {[$box xMin] / 1000.0}] }
}
set core [$block getCoreArea]
set band_y [expr {($tile_top + 2.0 + [$core yMax] / 1000.0) / 2}]
set south_y [expr {([$core yMin] / 1000.0 + $tile_bottom - 2.0) / 2}]

# Sinks
proc zone {x y} {
    global tile_left tile_bottom tile_top spine_left spine_right
    if {$x < $tile_left} { return west }
    if {$y > $tile_top} { return [expr {$x > $spine_right ? "northeast" : "north"}] }
    if {$y < $tile_bottom} { return south }
    return spine
}

foreach zone {west north northeast south spine} {
    set flops($zone) {}
    set gates($zone) {}
}
set all_gates {}
foreach iterm [[$block findNet core_clk] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {![string match ICG* [$master getName]]} {
        lappend flops([zone {*}[pin_xy $iterm]]) $iterm
        continue
    }

    # The builder moves each gate to the middle of its flops. Placement can
    # leave a gate far from them: in full-6 the drain's chain 6 gate stood
    # 145 um west of its flops, took the south band's western buffer, and
    # came out 31 ps later than its neighbours at SS and FF. So each gate
    # moves to its flops here, and is grouped and fed from there.
    lappend all_gates $iterm

    # The kit's synthesis maps every gate to ICGx2. On full-11's placement
    # the drain chain 1 gate took 69 ps to drive its tree's 10 fF root net
    # at 81 ps of slew, on the slowest branch of the top, so the gates take
    # the next drive strength up.
    [$iterm getInst] swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
    set loads {}
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} { lappend loads $load }
    }
    set x [mean_x $loads]
    set sum_y 0
    foreach load $loads { set sum_y [expr {$sum_y + [lindex [pin_xy $load] 1]}] }
    set y [expr {$sum_y / [llength $loads]}]
    place_at [$iterm getInst] $x $y
    if {$x < $tile_left} {
        lappend gates(west) $iterm
    } elseif {$y > ($tile_bottom + $tile_top) / 2} {
        lappend gates(north) $iterm
    } elseif {$x > $spine_left && $x < $spine_right} {
        lappend gates(spine) $iterm
    } else {
        lappend gates(south) $iterm
    }
}
foreach zone {west north northeast south spine} {
    puts "core_clk $zone: [llength $flops($zone)] flops, [llength $gates($zone)] gates"
}

# Trunk
# The root stands in the north band midway between the centres of the two
# tile groups, so that both halves of the tile trunk are equally long.
set west_x [mean_x [lrange $tiles 0 3]]
set east_x [mean_x [lrange $tiles 4 7]]
set root_x [expr {($west_x + $east_x) / 2}]
set trunk [clock_buffer core_clk_root $trunk_cell $root_x $band_y [$block findNet core_clk] {}]

# Tiles
set west [clock_buffer core_clk_west $trunk_cell $west_x $band_y $trunk [lrange $tiles 0 3]]
set east [clock_buffer core_clk_east $trunk_cell $east_x $band_y $trunk [lrange $tiles 4 7]]
foreach side {west east} first {0 4} {
    foreach pair {0 1} {
        set loads [lrange $tiles [expr {$first + 2 * $pair}] [expr {$first + 2 * $pair + 1}]]
        clock_buffer core_clk_${side}_$pair $branch_cell [mean_x $loads] $band_y [set $side] $loads
    }
}

# A tile's clock pin loads its net with 16.6 fF, most of it the tile's own
# wire to its root buffer. Two tiles shared a buffer in the band, and the
# pair behind the longer net came out 25 ps later than the other six
# (full-3). Each tile now has a buffer just above its pin, so that the
# balancing below can delay every tile on its own.
foreach iterm $tiles index {0 1 2 3 4 5 6 7} {
    lassign [pin_xy $iterm] x y
    clock_buffer core_clk_tile$index $branch_cell $x [expr {$y + 2.5}] [$iterm getNet] [list $iterm]
}

# West zone
set west_zone_x [expr {$tile_left / 2}]
set net $trunk
foreach index {1 2} {
    set net [clock_buffer core_clk_west_zone_$index $trunk_cell [expr {$root_x - $index * ($root_x - $west_zone_x) / 3}] $band_y $net {}]
}
set west_zone [clock_buffer core_clk_west_zone $trunk_cell $west_zone_x $band_y $net $gates(west)]
clock_buffer core_clk_west_regs $trunk_cell $west_zone_x [expr {$band_y - 4}] $west_zone $flops(west)

# Spine
set spine_x [expr {$spine_right - 6.0}]
set spine_1 [clock_buffer core_clk_spine_1 $trunk_cell $spine_x [expr {$band_y - 60}] $trunk {}]
set spine_2 [clock_buffer core_clk_spine_2 $trunk_cell $spine_x [expr {$band_y - 120}] $spine_1 {}]
clock_buffer core_clk_spine_regs $trunk_cell $spine_x [expr {$band_y - 90}] $spine_1 $flops(spine)

# The gates whose flops lie at the foot of the spine (the packer's, the
# drain's align gate and one chain) have the slowest trees of all. They take
# the spine directly.
if {[llength $gates(spine)]} {
    clock_buffer core_clk_spine_gates $branch_cell [mean_x $gates(spine)] $south_y $spine_2 $gates(spine)
}

# South band
# The drain gates line the whole band. Each buffer along it serves the gates
# within 40 um. With 100 um, in full-12 the drain chain 0 and chain 1 gates
# (x = 56 and 133 um) shared a buffer at x = 79 um, 152 um of wire from its
# feed beside the south buffer (47 ps and 144 ps of slew at SS on the
# route's extraction) and 54 um short of the chain 1 gate, whose leaves were
# then the slowest of the top without any delay buffer (about 514 ps against
# 465 ps for chain 0's, the next), and every other leaf was delayed to them.
set south [clock_buffer core_clk_south $trunk_cell $root_x $south_y $spine_2 {}]
clock_buffer core_clk_south_regs $trunk_cell $root_x [expr {$south_y + 3}] $south $flops(south)
set group {}
set index 0
foreach gate [by_x $gates(south)] {
    if {[llength $group] && [lindex [pin_xy $gate] 0] - [lindex [pin_xy [lindex $group 0]] 0] > 40} {
        clock_buffer core_clk_south_$index $branch_cell [mean_x $group] $south_y $south $group
        set group {}
        incr index
    }
    lappend group $gate
}
if {[llength $group]} {
    clock_buffer core_clk_south_$index $branch_cell [mean_x $group] $south_y $south $group
}

# North band
clock_buffer core_clk_north_regs $trunk_cell [expr {$root_x - 40}] [expr {$band_y - 3}] $trunk $flops(north)
clock_buffer core_clk_north_gates $trunk_cell [expr {$root_x + 10}] [expr {$band_y - 3}] $trunk $gates(north)

# The few flops east of the spine take the trunk without a tree.
if {[llength $flops(northeast)]} {
    clock_buffer core_clk_northeast_regs $branch_cell [mean_x $flops(northeast)] [expr {$band_y - 3}] $trunk $flops(northeast)
}

# Trees
# Only the nets named here get a tree, fabric_clk and the gated nets too.
# The builder splits its list at spaces, so the escaped names are joined
# rather than passed as a Tcl list.
set tree_nets {fabric_clk}
foreach name {core_clk_west_regs core_clk_spine_regs core_clk_south_regs core_clk_north_regs core_clk_north_gates} {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1} { lappend tree_nets $name }
}
foreach gate $all_gates {
    lappend tree_nets [[[[$gate getInst] findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [join $tree_nets " "]

# The builder gives each root net double spacing. A short global route drops
# that rule where the band is crowded (GRT-0273) and a full one keeps it, and
# kept there it sent the operand gate's root net 600 um round the spine's
# corner (354 ps at FF), so the top's tree is built and routed without it.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Repair buffers on the tree
# The builder's repair buffers long leaf nets (wire*, max_length*), and such a
# leaf then drives a buffer, so the wide-leaf pass below skipped it. In
# full-9 the operand gate's leaf 5 at x = 303 um reached two flops at
# x = 83 and 92 um through two of them, arrived at 566.8 ps and set the
# balance target 40 ps above full-7's. Each is taken out, its loads back on
# its input net, so that the pass splits such a leaf.
set repair_buffers {}
foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] && ![string match max_length* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lappend repair_buffers $inst
}
foreach inst $repair_buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "Clock repair buffers taken out: [llength $repair_buffers]"

# Wide leaves
# The builder leaves some leaf buffers at a branch point of its tree rather
# than among their flops, and some leaves take two groups of flops 60 um
# apart. Their far pins then see over 60 ps of slew at TT. Each leaf buffer
# moves to the middle of its flops, and a leaf wider than 30 um is split at
# its widest gap, the far group taking a copy of the buffer. A copy, and a
# leaf that moves, is fed from whichever net that feeds a leaf of the same
# tree passes nearest, so that it stays a leaf of that tree at the leaves'
# depth without a long wire.
proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    return [list [expr {max($width, $height)}] [expr {$width >= $height ? 0 : 1}] $centre_x $centre_y]
}

set wide_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    if {![string match clkbuf_* [[$driver getInst] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] > 1} { lappend wide_leaves [list [$driver getInst] $sinks] }
}
set leaf_feeds {}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> root]} continue
    set feed [[$inst findITerm A] getNet]
    if {$feed ne "NULL" && $feed ni [expr {[dict exists $leaf_feeds $root] ? [dict get $leaf_feeds $root] : {}}]} {
        dict lappend leaf_feeds $root $feed
    }
}
set wide_leaves [lmap leaf $wide_leaves {
    lassign $leaf inst sinks
    list $inst $sinks [expr {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> root] ? $root : ""}]
}]

# Net of the candidates whose wire passes nearest to (x, y) um, by its pins
# other than those of the instance to be fed
proc nearest_net {nets x y inst} {
    set best inf
    set found ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [pin_xy $iterm] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set found $net
            }
        }
    }
    return $found
}

set split_count 0
set moved_count 0
set fed_count 0
while {[llength $wide_leaves]} {
    set wide_leaves [lassign $wide_leaves leaf]
    lassign $leaf inst sinks root
    lassign [sink_span $sinks] span axis centre_x centre_y
    if {$span > 30.0 && [llength $sinks] > 1} {
        set sorted [lsort -real -index 0 [lmap iterm $sinks {list [lindex [pin_xy $iterm] $axis] $iterm}]]
        set cut 1
        set widest 0
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        set near [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}]
        set far [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]
        lassign [sink_span $far] far_span far_axis far_x far_y
        set input [[$inst findITerm A] getNet]
        if {$root ne "" && [dict exists $leaf_feeds $root]} {
            set input [nearest_net [dict get $leaf_feeds $root] $far_x $far_y $inst]
        }
        set copy [clock_buffer clknet_split_[incr split_count] [[$inst getMaster] getName] $far_x $far_y $input $far]
        lappend wide_leaves [list $inst $near $root] [list [[$copy getFirstOutput] getInst] $far $root]
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x / 1000.0 - $centre_x) + abs($y / 1000.0 - $centre_y) > 10.0} {
        place_at $inst $centre_x $centre_y
        incr moved_count
        if {$root ne "" && [dict exists $leaf_feeds $root]} {
            set feed [nearest_net [dict get $leaf_feeds $root] $centre_x $centre_y $inst]
            set input [$inst findITerm A]
            if {$feed ne [$input getNet]} {
                $input disconnect
                $input connect $feed
                incr fed_count
            }
        }
    }
}
puts "Wide leaves: $split_count split, $moved_count leaf buffers moved to their flops, $fed_count of them fed from a nearer net"

# SRAM taps
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# nearest trunk net, so that the balancing below can delay it like any other
# branch.
set ram_sources [list $trunk $spine_1 $spine_2 $west_zone]
foreach ram $rams {
    set pin [$ram findITerm clk]
    lassign [pin_xy $pin] x y
    set box [$ram getBBox]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2000.0 ? $x - 4.0 : $x + 4.0}]
    set best inf
    foreach net $ram_sources {
        lassign [[[$net getFirstOutput] getInst] getLocation] source_x source_y
        set distance [expr {abs($source_x / 1000.0 - $x) + abs($source_y / 1000.0 - $y)}]
        if {$distance < $best} {
            set best $distance
            set source $net
        }
    }
    clock_buffer clkbuf_ram_[string map {/ _} [$ram getName]] $ram_cell $x $y $source [list $pin]
}

# Feeds
# In full-11 the root drove ten branches along the north band and down the
# spine, 107 fF at 94 ps of slew at SS, so the first buffer of each branch
# took 75 to 100 ps, and the south buffer drove the whole band, 72 fF at
# 73 ps (its tree on a global route with the delay buffers taken out). The
# drain chain 1 gate's leaves, at the end of the root, the spine and the
# south band, were the slowest of all at 556 ps, and every other leaf was
# delayed to them. So each of these drivers now drives only buffers beside
# it, one for each of its loads more than 15 um away, and each long wire has
# a driver of its own with a sharp input.
set feed_count 0
proc feed_far_loads {name} {
    global block trunk_cell feed_count
    set driver [$block findInst ${name}_buffer]
    set net [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [pin_xy $iterm] pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) > 15.0} { lappend far $iterm }
    }
    if {[llength $far] < 2} { return 0 }
    foreach iterm $far {
        clock_buffer core_clk_feed_[incr feed_count] $trunk_cell $x $y $net [list $iterm]
    }
    return [llength $far]
}
foreach name {core_clk_root core_clk_spine_1 core_clk_spine_2 core_clk_south} {
    puts "Feeds of $name: [feed_far_loads $name]"
}

# Balance
# The builder balances each tree on its own, and the trees behind the gates
# not against the rest. Every branch that arrives early is delayed by buffers
# at its input, from the trunk down to the leaves, until its mean arrival at
# SS meets the target. A tile counts as a leaf at its pin arrival plus its
# latest latency from the view, less 15 ps. Its own flops spread over about
# 50 ps (206 to 253 ps at SS in top-cts-6), so a tile balanced by the middle
# of that spread has its latest flops 23 ps past the target, later than the
# top's own latest, and they set the insertion delay of the whole block.
# Balanced this way, its latest flops lie 15 ps past the target, near the
# top's latest, and its earliest stay well within the skew limit.
set_propagated_clock [all_clocks]
set tile_latency [tile_clock_latency SS]
set tile_offset [expr {[lindex $tile_latency 1] - 15.0}]
set ram_pins {}
foreach ram $rams { lappend ram_pins [$ram findITerm clk] }

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Delay buffers are stacked where they are inserted, and legalizing spreads
# them by a few um, so every measurement comes after legalizing. Arrivals are
# measured on a global route rather than on placement estimates: the
# branches in the crowded north band and the west zone came out up to 60 ps
# later on a global route than their estimates said, the spine's 11 ps. The
# route runs its congestion iterations to the end, as the route stage's does:
# with three, it ended congested in every pass, and its detours moved leaves
# by tens of ps from one pass to the next (full-9, top sinks 482.1 to 577.4 ps
# after six passes against 501.1 to 560.0 ps with the full route).
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set clock_routed 0
proc clock_sink_arrivals {} {
    global tiles ram_pins tile_offset clock_routed
    join_fences
    detailed_placement
    if {$clock_routed} {
        global_route -end_incremental -allow_congestion
    } else {
        global_route -congestion_iterations 100 -allow_congestion
        set clock_routed 1
    }
    estimate_parasitics -global_routing
    lassign [::clock_arrival::measure core_clk] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners SS] * 1e12}]
    }
    foreach iterm [concat $tiles $ram_pins] {
        set arrival [macro_clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS]
        if {[lsearch -exact $tiles $iterm] >= 0} { set arrival [expr {$arrival + $tile_offset}] }
        dict set arrivals $iterm $arrival
    }
    return $arrivals
}

set delay_count 0
proc delay_clock_branch {inst stages} {
    global delay_cell delay_count
    set input [clock_input $inst]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [clock_buffer core_clk_delay_[incr delay_count] $delay_cell [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net {}]
    }
    $input disconnect
    $input connect $net
}

# A leaf whose mean lies past the target gives back delay buffers that an
# earlier pass put at its input. A single buffer costs about twice as much
# as one more in a chain, so a pass that adds lone buffers can overshoot.
proc remove_clock_delay {inst stages} {
    global block
    set input [clock_input $inst]
    set removed 0
    while {$removed < $stages} {
        set net [$input getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match core_clk_delay_*_buffer [$driver getName]]} break
        if {[llength [$net getITerms]] != 2} break
        set upstream [[$driver findITerm A] getNet]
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

# A branch above the leaves takes as many stages as its latest sink allows.
# A leaf takes what brings its mean nearest the target without passing it:
# the global route moves leaves by up to 25 ps from one pass to the next,
# and with the nearest count full-11's leaves ended up to 35 ps past the
# target, which then set the ECO's. The ECO adds what is missing on the
# routed wires. A branch whose sinks
# are all over half a stage late gives back stages, since its leaves cannot:
# in full-3 a preload gate took eleven stages in the first pass, each slower
# than the step, and its flops stayed 75 ps behind the rest after four
# passes.
proc balance_clock {target step} {
    global block arrivals added
    set root [$block findInst core_clk_root_buffer]
    set branches {}
    set parents {}
    set leaves {}
    dict for {sink arrival} $arrivals {
        set child ""
        set net [$sink getNet]
        set leaf 1
        while {1} {
            set inst [[$net getFirstOutput] getInst]
            if {$inst eq $root} break
            dict lappend branches $inst $arrival
            if {$leaf} { dict set leaves $inst 1 }
            set leaf 0
            if {$child ne ""} { dict set parents $child $inst }
            set child $inst
            set net [[clock_input $inst] getNet]
        }
    }
    set depths {}
    dict for {inst times} $branches {
        set depth 0
        for {set up $inst} {[dict exists $parents $up]} {set up [dict get $parents $up]} { incr depth }
        lappend depths [list $depth $inst]
    }

    set added {}
    set total 0
    set taken 0
    foreach entry [lsort -integer -index 0 $depths] {
        set inst [lindex $entry 1]
        set shift 0
        for {set up $inst} {[dict exists $parents $up]} {set up [dict get $parents $up]} {
            set parent [dict get $parents $up]
            if {[dict exists $added $parent]} { set shift [expr {$shift + [dict get $added $parent] * $step}] }
        }
        set times [dict get $branches $inst]
        set earliest [expr {[tcl::mathfunc::min {*}$times] + $shift}]
        set latest [expr {[tcl::mathfunc::max {*}$times] + $shift}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $shift}]
        set stages [expr {int(floor(($target - $latest) / $step))}]
        if {[dict exists $leaves $inst]} {
            set stages [expr {min(int(floor(($target - $mean) / $step)), int(floor(($target + $step / 2 - $latest) / $step)))}]
        } elseif {$earliest > $target + $step / 2} {
            set stages [expr {-round(($earliest - $target) / $step)}]
        } elseif {$stages < 0} {
            set stages 0
        }
        if {$stages > 0} {
            delay_clock_branch $inst $stages
            dict set added $inst $stages
            incr total $stages
        } elseif {$stages < 0} {
            set removed [remove_clock_delay $inst [expr {-$stages}]]
            if {$removed} {
                dict set added $inst [expr {-$removed}]
                incr taken $removed
            }
        }
    }
    puts [format "core_clk balance: target %.1f ps, step %.1f ps, %d delay buffers added and %d removed on %d branches" $target $step $total $taken [dict size $added]]
}

# The delay of a stage is what the arrivals moved, per stage on the way to
# each sink.
proc delay_step {before} {
    global arrivals added
    set moved 0
    set stages 0
    dict for {sink arrival} $arrivals {
        set count 0
        set net [$sink getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set inst [$driver getInst]
            if {[dict exists $added $inst]} { incr count [dict get $added $inst] }
            set net [[clock_input $inst] getNet]
        }
        if {$count > 0} {
            set moved [expr {$moved + $arrival - [dict get $before $sink]}]
            incr stages $count
        } elseif {$count < 0} {
            set moved [expr {$moved + [dict get $before $sink] - $arrival}]
            incr stages [expr {-$count}]
        }
    }
    return [expr {$moved / $stages}]
}

# The target is 15 ps before the slowest leaf, which no delay can help.
# Leaves as slow as that then stay within 15 ps of the rest at SS, and port
# registers among them within the specification's 30 ps at FF, where wires
# weigh more against the delay buffers.
set arrivals [clock_sink_arrivals]
set leaf_times {}
dict for {sink arrival} $arrivals {
    dict lappend leaf_times [[[$sink getNet] getFirstOutput] getInst] $arrival
}
set slowest 0
dict for {inst times} $leaf_times {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean > $slowest} {
        set slowest $mean
        set slowest_leaf [$inst getName]
    }
}
puts [format "core_clk balance: slowest leaf %s at %.1f ps" $slowest_leaf $slowest]
set target [expr {$slowest - 15.0}]

# Each pass routes again only the nets that its delay buffers and the
# legalizing touched. With a complete global route in every pass, the
# other clock wires took new detours each time, the leaves moved by up to
# 30 ps between passes, and after six passes 190 of 771 leaves stood more
# than 10 ps past the target (full-11's placement).
# The first pass guesses the stage delay high, so that long chains fall
# short rather than overshoot. The later passes measure it.
# Leaf means against the target, for the log
proc leaf_spread {arrivals target} {
    set leaf_times {}
    dict for {sink arrival} $arrivals {
        dict lappend leaf_times [[[$sink getNet] getFirstOutput] getInst] $arrival
    }
    set means {}
    dict for {inst times} $leaf_times {
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set late 0
    foreach mean $means {
        if {$mean > $target + 10.0} { incr late }
    }
    return [format "leaves %.1f to %.1f ps, %d of %d more than 10 ps past the target" \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $late [llength $means]]
}

set step 16.0
puts [format "core_clk balance: before the passes %s" [leaf_spread $arrivals $target]]
foreach pass {1 2 3 4 5 6} {
    global_route -start_incremental
    balance_clock $target $step
    if {![dict size $added]} {
        global_route -end_incremental -allow_congestion
        break
    }
    set before $arrivals
    set arrivals [clock_sink_arrivals]

    # Once few stages move, legalization alone shifts the measured step, so
    # it is held to what a stage took on the routed top (15 to 26 ps).
    set step [expr {min(max([delay_step $before], 14.0), 22.0)}]
    puts [format "core_clk balance: pass %d measured %s" $pass [leaf_spread $arrivals $target]]
}

# Leaves by mean arrival on the last short global route, tiles at their
# pin arrival plus their latest latency less 15 ps
set leaf_times {}
dict for {sink arrival} $arrivals {
    dict lappend leaf_times [[[$sink getNet] getFirstOutput] getInst] $arrival
}
set rows {}
dict for {inst times} $leaf_times {
    lappend rows [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times] [$inst getName]]
}
set stream [open $::env(BUILD_DIR)/reports/cts_clock_leaves.rpt w]
puts $stream [format "core_clk leaves at SS, target %.1f ps" $target]
puts $stream [format "%8s %8s %8s %6s  %s" mean min max sinks leaf]
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $stream [format "%8.1f %8.1f %8.1f %6d  %s" {*}$row]
}
close $stream

# Arrivals on the last short global route, beside the placement estimates
# that the stage's own report gives
file delete $::env(BUILD_DIR)/reports/cts_clock_groute.rpt
report_clock_arrivals core_clk $::env(BUILD_DIR)/reports/cts_clock_groute.rpt
