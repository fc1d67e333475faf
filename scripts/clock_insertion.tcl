# Clock insertion delay and skew over every sink of ramona_mac, tiles included
source scripts/flat_load.tcl
set insertion_limit 595.0
set skew_limit 100.0
set problems {}

# Sinks by clock
# A sink is a register clock pin or an SRAM clk pin, so clock gates are not
# counted. Each takes the late arrival of the rising edge, with the derate
# and the clock port's driving cell included. Skew is the spread of these
# late arrivals, so unlike report_clock_latency it leaves out the gap
# between early and late.
set sinks [dict create core_clk {} fabric_clk {}]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clock_domains]
    if {[llength $clocks] != 1} {
        if {[incr unclocked] <= 10} {
            puts "[llength $clocks] clocks at $name"
        }
        continue
    }
    if {[string match fakeram_* [get_property [$pin instance] ref_name]]} {
        set level sram
    } elseif {![regexp {^(u_tile\d)/} $name -> level]} {
        set level top
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] $level $name]
}
if {$unclocked} {
    lappend problems "$unclocked register clock pins without exactly one clock"
}

set figures {}
foreach clock [dict keys $sinks] {
    set clock_sinks [lsort -real -index 0 [dict get $sinks $clock]]
    if {![llength $clock_sinks]} {
        puts "$clock: no sinks"
        lappend problems "no $clock sinks"
        continue
    }

    # Counts by level
    set counts [dict create top 0 sram 0]
    foreach tile $tiles {
        dict set counts u_tile$tile 0
    }
    foreach sink $clock_sinks {
        dict incr counts [lindex $sink 1]
    }

    # Spread
    set arrivals [lmap sink $clock_sinks {lindex $sink 0}]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    dict set figures $clock [list $latest $skew $counts]

    puts ""
    set tile_counts [lmap tile $tiles {dict get $counts u_tile$tile}]
    if {[llength [lsort -unique $tile_counts]] == 1} {
        set in_tiles "[lindex $tile_counts 0] registers in each tile"
    } else {
        set in_tiles [join [lmap tile $tiles {format "u_tile%d %d" $tile [dict get $counts u_tile$tile]}] ", "]
    }
    puts "$clock sinks at $corner: [llength $clock_sinks]"
    puts "  top registers [dict get $counts top], SRAM clock pins [dict get $counts sram], $in_tiles"
    puts [format "  insertion delay: min %.1f ps, max %.1f ps, mean %.1f ps" $earliest $latest $mean]
    puts [format "  skew (max - min): %.1f ps" $skew]
    puts "  ten latest:"
    foreach sink [lreverse [lrange $clock_sinks end-9 end]] {
        puts [format "    %7.1f  %s" [lindex $sink 0] [lindex $sink 2]]
    }
    puts "  ten earliest:"
    foreach sink [lrange $clock_sinks 0 9] {
        puts [format "    %7.1f  %s" [lindex $sink 0] [lindex $sink 2]]
    }
}

# Limits
# Only core_clk has them, and fabric_clk is reported alone. Every SRAM and
# every tile must be among the core_clk sinks.
foreach clock [dict keys $sinks] {
    if {$clock ni {core_clk fabric_clk}} {
        lappend problems "sinks on $clock, a clock without limits here"
    }
}
set result ""
if {[dict exists $figures core_clk]} {
    lassign [dict get $figures core_clk] latest skew counts
    set rams [llength [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]]
    if {[dict get $counts sram] != $rams} {
        lappend problems "[dict get $counts sram] of $rams SRAM clock pins on core_clk"
    }
    foreach tile $tiles {
        if {![dict get $counts u_tile$tile]} {
            lappend problems "no core_clk sinks in u_tile$tile"
        }
    }
    if {$latest > $insertion_limit} {
        lappend problems [format "insertion delay %.1f ps over %.0f ps" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend problems [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
    }
    set result [format "core_clk insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $latest $insertion_limit $skew $skew_limit]
}

# Verdict
puts ""
if {[llength $parasitics_missing]} {
    append result ", no parasitics for [join $parasitics_missing { and }]"
}
if {[llength $problems]} {
    fail "clock insertion $corner: [join $problems {, }]"
}
puts "PASS clock insertion $corner: $result"
