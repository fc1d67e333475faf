source flow/scripts/fences.tcl
read_db $::env(BUILD_DIR)/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops of one column in bands of rows, alternating east and west
# from band to band, from the north end or from the south end.
proc serpentine {flops band_height from_north} {
    global core
    set bands [dict create]
    foreach flop $flops {
        lassign [center $flop] x y
        set band [expr {([$core yMax] - $y) / $band_height}]
        dict lappend bands $band [list $x $flop]
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$from_north} { set order [lreverse $order] }
    set result {}
    set eastward 1
    foreach band $order {
        set sorted [lsort -integer -index 0 [dict get $bands $band]]
        if {!$eastward} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend result [lindex $entry 1] }
        set eastward [expr {!$eastward}]
    }
    return $result
}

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
# The ports have no load yet, so each gets its own input buffer beside the pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach index {0 1} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_input$index]
    set pin_box [$port getBBox]
    $buffer setLocation [expr {[$core xMax] - [$buffer_master getWidth]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_buffered$index]
    [$buffer findITerm Y] connect $net
    dict set chain_input $index $net
}

# Stitching
# Each SI leaves the flop's own D net for the previous flop's QN, so the
# value inverts at every stage.
set report [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
foreach index {0 1} {
    set previous [dict get $chain_input $index]
    set length 0
    set wire 0
    set last_location {}
    foreach flop [lindex $chains $index] {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
        set location [center $flop]
        if {[llength $last_location]} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) \
                + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
        incr length
        puts $report "$index [$flop getName]"
    }

    # The output buffer from port buffering drives the port from a tie cell.
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] is not driven by a port buffer"
    }
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {[llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
    puts [format "Chain %d: %d flops, %.1f um flop to flop" $index $length [expr {$wire / 1000.0}]]
}
close $report

global_connect

# Legalization
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/stitch.odb
