source flow/scripts/fences.tcl
source flow/scripts/scan_chains.tcl
read_db $::env(BUILD_DIR)/place.odb

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [center $inst] 0] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set count [llength $flops]
puts "Scan flops: $count"

# Chain order
# The flops are cut by x into four columns of equal count. Chain 0 runs
# down the westmost column and back up the next, chain 1 does the same in
# the east half, so both chains start and end at the north end near the
# scan pins on the east edge. Bands of six rows keep each hop short.
set band_height [expr {6 * $row_height}]
set quarter [expr {$count / 4}]
set half [expr {$count / 2}]
set chains [list \
    [concat [serpentine [lrange $flops 0 [expr {$quarter - 1}]] $band_height 1] \
        [serpentine [lrange $flops $quarter [expr {$half - 1}]] $band_height 0]] \
    [concat [serpentine [lrange $flops $half [expr {$half + $quarter - 1}]] $band_height 1] \
        [serpentine [lrange $flops [expr {$half + $quarter}] end] $band_height 0]]]

# Scan inputs
foreach index {0 1} {
    dict set chain_input $index [scan_input_net $index]
}

# Stitching
set report [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
foreach index {0 1} {
    stitch_chain $index [lindex $chains $index] [dict get $chain_input $index] $report
}
close $report

global_connect

# Legalization
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/stitch.odb
