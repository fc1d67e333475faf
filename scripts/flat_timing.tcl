# Setup and hold of ramona_mac flat across the tile boundary
source scripts/flat_load.tcl
set problems {}

# On-chip variation
# The derates are read back from the timer, as write_sdc gives them, so a
# derate that the SDC sets in a sourced file is seen too.
close [file tempfile written .sdc]
write_sdc $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written
set covered {}
puts "Derates as the SDC sets them:"
foreach line $lines {
    if {![string match "set_timing_derate *" $line]} continue
    puts "  $line"

    # Derates on single cells, or on part of the paths, don't count here.
    if {[string match {*\[*} $line] || [regexp -- {-(rise|fall|clock|data|cell_check)\M} $line]} continue
    set kinds {}
    foreach kind {cell net} {
        if {"-${kind}_delay" in $line} {
            lappend kinds $kind
        }
    }
    if {![llength $kinds]} {
        set kinds {cell net}
    }
    set value [lindex $line end]
    foreach kind $kinds {
        if {"-early" in $line && $value <= 0.95} {
            lappend covered "early $kind"
        }
        if {"-late" in $line && $value >= 1.05} {
            lappend covered "late $kind"
        }
    }
}
foreach needed {{early cell} {early net} {late cell} {late net}} {
    lassign $needed side kind
    if {$needed ni $covered} {
        puts "The SDC sets no 5% $side derate on $kind delays."
        lappend problems "no 5% $side derate on $kind delays"
    }
}

# Registers without a clock
# The timer leaves them out of every check, so they would pass unseen.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clock_domains]]} {
        if {[incr unclocked] <= 10} {
            puts "No clock at [get_full_name $pin]"
        }
    }
}
puts "Register clock pins without a clock: $unclocked"
if {$unclocked} {
    lappend problems "$unclocked register clock pins without a clock"
}

# Full paths
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1
}

# Setup and hold
# Setup is judged at SS and TT, hold at every corner.
foreach {check side judged} {setup max {SS TT} hold min {SS TT FF}} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e20} {
        puts "$check: no constrained path"
        lappend problems "no $check paths"
        continue
    }
    set verdict "judged"
    if {$corner ni $judged} {
        set verdict "not judged at $corner"
    }
    puts [format "%s: WNS %.1f ps, TNS %.1f ps (%s), five worst:" $check $worst $total $verdict]
    set worst_paths {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
        lappend worst_paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $worst_paths] 0 4] {
        puts [format "  %8.1f  %s -> %s" {*}$path]
    }
    if {$corner in $judged && $worst < 0} {
        lappend problems [format "%s WNS %.1f ps" $check $worst]
    }
}

# Verdict
set figures [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
if {[llength $parasitics_missing]} {
    append figures ", no parasitics for [join $parasitics_missing { and }]"
}
if {[llength $problems]} {
    fail "flat timing $mode $corner: [join $problems {, }]"
}
puts "PASS flat timing $mode $corner: $figures"
