# Clock arrivals and slack after the tree

# Arrivals are measured as the SDC's port budgets take them, midway between
# early and late, from the clock port with its driving cell. scan_en reaches
# every flop and is held constant in each signoff mode, so it makes no port
# registers.
proc report_clock_arrivals {clock file} {
    lassign [::clock_arrival::measure $clock] name pins means
    set port_registers {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] eq "scan_en"} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin direction] ne "input"} continue
        dict set port_registers [get_full_name [$pin instance]] 1
    }
    set stream [open $file a]
    foreach corner [dict keys $means] {
        set mean [dict get $means $corner]
        set arrivals {}
        set port_offset 0
        set counted 0
        dict for {pin corners} $pins {
            set arrival [dict get $corners $corner]
            lappend arrivals $arrival
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                set port_offset [expr {max($port_offset, abs($arrival - $mean))}]
                incr counted
            }
        }
        puts $stream [format "%s %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, skew %.1f, %d port registers within %.1f of the mean" \
            $clock $corner [llength $arrivals] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}] [expr {$mean * 1e12}] \
            [expr {([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) * 1e12}] \
            $counted [expr {$port_offset * 1e12}]]
    }
    close $stream
}

proc report_slack {file corners} {
    set summary [open $file w]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    close $summary
}
