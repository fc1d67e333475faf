# Read-back of a level's netlist, parasitics and constraints at SS
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set netlist $::env(NETLIST)

if {[catch {
    # Libraries
    # At the top, the tiles are timed by the hand-off's own tile model.
    suppress_msg 1212
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach flavor {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release
        }
    }
    if {$level eq "ramona_mac"} {
        read_liberty $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty $handoff/mac_tile_SS.lib
    }

    # Netlist
    read_verilog $netlist
    link_design $level
    set boxes {}
    set cells 0
    foreach instance [get_cells -hierarchical *] {
        incr cells
        if {[get_property $instance liberty_cell] eq "NULL"} {
            lappend boxes "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    puts "Netlist $netlist: $cells cells, [llength $boxes] without a Liberty cell"
    if {[llength $boxes]} {
        error "cells without a Liberty cell: [lrange $boxes 0 9]"
    }

    # Parasitics
    # Drivers without loads (spare SRAM outputs, unused inputs) have no
    # wire to extract, so only drivers with loads must be annotated.
    read_spef $handoff/$level.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
        error "no parasitic annotation report"
    }
    set bare 0
    foreach name [split [string trim $names] \n] {
        if {[llength [get_fanout -from [string trim $name] -pin_levels 1 -flat]] > 1} {
            incr bare
        }
    }
    puts "Drivers without parasitics $count ($bare with loads), with part of their net missing $partial"
    if {$bare || $partial} {
        error "$bare drivers with loads have no parasitics, $partial have part of their net"
    }

    # Constraints
    set ::clock_tree_built 1
    read_sdc $handoff/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "$level $mode read-back: $message"
}

# Timing
# Only that every check has constrained paths is judged. Slack belongs to
# the flow's own reports.
foreach side {max min} {
    report_checks -path_delay $side -digits 1
}
set figures {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
        fail "$level $mode read-back: no constrained $check path"
    }
    lappend figures [format "%s WNS %.1f ps" $check $worst]
}
puts "PASS $level $mode read-back: [join $figures {, }]"
