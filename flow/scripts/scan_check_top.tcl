source flow/scripts/libraries.tcl
source flow/scripts/scan_chains.tcl
if {[info exists ::env(SCAN_DB)]} {
    read_db $::env(SCAN_DB)
} else {
    read_db $::env(BUILD_DIR)/stitch.odb
}
read_sdc constraints/ramona_mac_shift.sdc

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

set clock_of [dict create]
dict for {clock flops} [scan_flop_domains] {
    foreach flop $flops { dict set clock_of $flop $clock }
}
set first_stages [synchronizer_first_stages $::env(BUILD_DIR)/synth.v]

# Chains, traced from scan_in to scan_out
set chained [dict create]
foreach index {16 17 18 19} {
    set loads [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        fail "scan_in\[$index\] does not feed exactly one buffer"
        continue
    }
    set net [[$buffer findITerm Y] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
        }
        if {[llength $next] != 1} {
            if {[llength $next] > 1} { fail "[$net getName] feeds [llength $next] SI pins" }
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained $flop]} {
            fail "[$flop getName] is reached twice"
            break
        }
        dict set chained $flop $index
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }

    set driver "NULL"
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [[$driver findITerm A] getNet] ne $net} {
        fail "chain $index does not end at scan_out\[$index\]"
    }
    if {![llength $flops]} {
        fail "chain $index holds no flop"
        continue
    }
    set clocks [lsort -unique [lmap flop $flops {dict get $clock_of $flop}]]
    if {[llength $clocks] != 1} {
        fail "chain $index mixes [join $clocks { and }]"
    }
    set last [lindex $flops end]
    if {$last in $first_stages} {
        fail "chain $index ends on the synchronizer first stage [$last getName]"
    }
    puts "Chain $index: [llength $flops] flops on [join $clocks { and }], last [$last getName]"
}
set loose 0
foreach flop [dict keys $clock_of] {
    if {![dict exists $chained $flop]} { incr loose }
}
if {$loose} {
    fail "$loose scan flops are in no chain"
}

# Shift mode
# With scan_en constant, OpenSTA stops the clock at every ICG, so the flops
# behind clock gates neither launch nor capture in shift mode. Their count is
# printed, and the constant is then lifted so that every SI path has its
# launching clock. The paths into SI are the same either way.
set pins [lmap flop [dict keys $chained] {get_pins [[$flop findITerm SI] getName]}]
set timed 0
foreach path [find_timing_paths -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    if {[get_property $path endpoint_clock] ne "NULL"} { incr timed }
}
puts "Shift mode: [expr {[llength $pins] - $timed}] of [llength $pins] SI pins are not timed with scan_en held at 1"
unset_case_analysis [get_ports scan_en]

# Every SI must be launched from the clock of its own flop.
set crossings 0
foreach flop [dict keys $chained] pin $pins {
    set path [find_timing_paths -to $pin -unconstrained]
    set launch [expr {[llength $path] ? [get_property $path startpoint_clock] : "NULL"}]
    if {$launch eq "NULL"} {
        fail "no clock launches [get_full_name $pin]"
        continue
    }
    if {[get_name $launch] ne [dict get $clock_of $flop]} {
        fail "[get_full_name $pin] is launched by [get_name $launch] but clocked by [dict get $clock_of $flop]"
        incr crossings
    }
}
foreach index {16 17 18 19} {
    set path [find_timing_paths -to [get_ports "scan_out\[$index\]"] -unconstrained]
    set launch [expr {[llength $path] ? [get_property $path startpoint_clock] : "NULL"}]
    set capture [expr {[llength $path] ? [get_property $path endpoint_clock] : "NULL"}]
    if {$launch eq "NULL" || $capture eq "NULL" || [get_name $launch] ne [get_name $capture]} {
        fail "scan_out\[$index\] is not launched on the clock of its output delay"
        incr crossings
    }
}
puts "Shift mode: [llength $pins] SI pins and 4 scan outputs traced, $crossings launched from another clock"

if {$failures} {
    error "scan chain check: $failures failures"
}
puts "Scan chain check passed"
