source flow/scripts/libraries.tcl
source flow/scripts/fences.tcl
source flow/scripts/scan_chains.tcl
read_db $::env(BUILD_DIR)/place.odb
read_sdc constraints/ramona_mac_shift.sdc

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc by_y {flops} {
    set entries [lmap flop $flops {list [lindex [center $flop] 1] $flop}]
    lmap entry [lsort -integer -decreasing -index 0 $entries] {lindex $entry 1}
}

# Orders flops in strips of the given width, from the east end or the west
# end, running south and north by turns.
proc strips {flops width westward} {
    set strips [dict create]
    foreach flop $flops {
        lassign [center $flop] x y
        dict lappend strips [expr {$x / $width}] [list $y $flop]
    }
    set order [lsort -integer [dict keys $strips]]
    if {$westward} { set order [lreverse $order] }
    set result {}
    set southward 1
    foreach strip $order {
        set sorted [lsort -integer -decreasing -index 0 [dict get $strips $strip]]
        if {!$southward} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend result [lindex $entry 1] }
        set southward [expr {!$southward}]
    }
    return $result
}

# West through the north half of the flops and back east through the south
# half, so the chain starts and ends at the east edge, where the scan pins are.
proc loop_order {flops width} {
    set flops [by_y $flops]
    set half [expr {[llength $flops] / 2}]
    concat [strips [lrange $flops 0 [expr {$half - 1}]] $width 1] [strips [lrange $flops $half end] $width 0]
}

# Clock domains
set domains [scan_flop_domains]
set core_flops [by_y [dict get $domains core_clk]]
set fabric_flops [dict get $domains fabric_clk]
puts "Scan flops: [llength $core_flops] on core_clk, [llength $fabric_flops] on fabric_clk"

# Chain order
# The fabric flops make chain 19 on their own, as the shift constraints
# expect. The core flops are cut by y into three groups of equal count for
# chains 16 to 18, roughly the north band, the spine with the west zone,
# and the south band. On this floorplan that gives less scan wire than the
# tile's columns cut by x, which cross the tiles between the bands twice.
set width [expr {6 * $row_height}]
set count [llength $core_flops]
set chains [dict create 19 [loop_order $fabric_flops $width]]
foreach index {16 17 18} {
    set part [expr {$index - 16}]
    set first [expr {$part * $count / 3}]
    set last [expr {($part + 1) * $count / 3 - 1}]
    dict set chains $index [loop_order [lrange $core_flops $first $last] $width]
}

# Synchronizers
# A first stage can go metastable, and as the last flop of a chain it would
# drive scan_out in functional mode. Where a chain ends on one, its last
# other flop is moved behind it.
set first_stages [synchronizer_first_stages $::env(BUILD_DIR)/synth.v]
dict for {index flops} $chains {
    set position [expr {[llength $flops] - 1}]
    while {$position >= 0 && [lindex $flops $position] in $first_stages} { incr position -1 }
    if {$position < 0} { error "chain $index holds only synchronizer first stages" }
    if {$position < [llength $flops] - 1} {
        set moved [lindex $flops $position]
        dict set chains $index [concat [lreplace $flops $position $position] [list $moved]]
        puts "Chain $index: [$moved getName] moved to the end, behind a synchronizer"
    }
}

# Scan inputs
foreach index {16 17 18 19} {
    dict set chain_input $index [scan_input_net $index]
}

# Stitching
set report [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
foreach index {16 17 18 19} {
    stitch_chain $index [dict get $chains $index] [dict get $chain_input $index] $report
}
close $report

global_connect

# Legalization
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/stitch.odb
