# Scan chain stitching, shared by the tile and the top

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops of one column in bands of rows, alternating east and west
# from band to band, from the north end or from the south end.
proc serpentine {flops band_height from_north} {
    set core [[ord::get_db_block] getCoreArea]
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

# The net that feeds the first SI of chain index. The port has no load yet,
# so port buffering left it alone, and it gets its own input buffer beside
# the pin.
proc scan_input_net {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]]} {
        error "scan_in\[$index\] has no net or already drives logic"
    }

    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master scan_input$index]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - [$master getWidth]}] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_buffered$index]
    [$buffer findITerm Y] connect $net
    return $net
}

# Stitches the flops in the given order from input_net and drives
# scan_out[index] from the last one. Each SI leaves the flop's own D net for
# the previous flop's QN, so the value inverts at every stage.
proc stitch_chain {index flops input_net report} {
    set block [ord::get_db_block]
    set previous $input_net
    set length 0
    set wire 0
    set longest 0
    set last_location {}
    foreach flop $flops {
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
            set hop [expr {abs([lindex $location 0] - [lindex $last_location 0]) \
                + abs([lindex $location 1] - [lindex $last_location 1])}]
            set wire [expr {$wire + $hop}]
            set longest [expr {max($longest, $hop)}]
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
    puts [format "Chain %d: %d flops, %.1f um flop to flop, longest hop %.1f um" \
        $index $length [expr {$wire / 1000.0}] [expr {$longest / 1000.0}]]
}

# Scan flops by the clock that STA carries to their CLK pins through
# buffers and clock gates, as {clock {flop ...}}. A flop that no clock or
# two clocks reach stops the stage.
proc scan_flop_domains {} {
    set domains [dict create]
    set clock_of [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict set domains $name {}
        foreach cell [all_registers -clock $clock -cells] {
            set flop [sta::sta_to_db_inst $cell]
            if {![string match SDFH* [[$flop getMaster] getName]]} continue
            if {[dict exists $clock_of $flop]} {
                error "[$flop getName] is clocked by both [dict get $clock_of $flop] and $name"
            }
            dict set clock_of $flop $name
            dict lappend domains $name $flop
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of $inst]} {
            error "no clock reaches [$inst getName]"
        }
    }
    return $domains
}

# The first flops of every cdc_sync instance, found in the synthesized
# netlist as the flops whose D is the synchronizer's data_in.
proc synchronizer_first_stages {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file

    # Placed names without escapes and with dots for slashes
    set by_path [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set by_path [string map {/ . \\ {}} [$inst getName]] $inst
        }
    }

    set found {}
    set modules 0
    set start 0
    while {[set start [string first "module \\cdc_sync\$" $text $start]] >= 0} {
        set end [string first endmodule $text $start]
        set body [string range $text $start $end]
        set start $end
        regexp {^module \\cdc_sync\$[^.]+\.(\S+)} $body -> path
        set first 0
        foreach {match flop pins} [regexp -all -inline {\\?(\S+)\s+\(([^;]*)\);} $body] {
            if {![regexp {\.D\(data_in\M} $pins]} continue
            if {![dict exists $by_path $path.$flop]} { error "$path.$flop is not a placed scan flop" }
            lappend found [dict get $by_path $path.$flop]
            incr first
        }
        if {!$first} { error "no first stage found in cdc_sync $path" }
        incr modules
    }
    if {!$modules} { error "no cdc_sync instance in $netlist" }
    puts "Synchronizers: $modules, [llength $found] first stages"
    return $found
}
