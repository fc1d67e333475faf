# Read-back of a level's netlist, parasitics and constraints at SS
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set netlist $::env(NETLIST)
set sdc $::env(SDC)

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
    # The file must stand alone, so every command, also those in brackets,
    # has to be an SDC command, and no variable may appear. Names in braces
    # are left out of the search.
    set sdc_commands {
        current_design set_units create_clock create_generated_clock set_clock_groups set_clock_latency
        set_clock_transition set_clock_uncertainty set_propagated_clock set_clock_sense set_sense
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
        group_path set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
        set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
        set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area
        set_max_time_borrow set_min_pulse_width set_data_check set_clock_gating_check
        set_operating_conditions set_wire_load_mode set_wire_load_model set_wire_load_selection_group
        set_wire_load_min_block_size set_port_fanout_number set_resistance
    }
    set sdc_queries {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
        all_inputs all_outputs all_clocks all_registers current_design
    }
    set stream [open $sdc]
    set lines [split [read $stream] \n]
    close $stream
    set commands 0
    set port_delays 0
    set unreferenced 0
    set command {}
    set number 0
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set text [string trim $command]
        set command {}
        if {$text eq "" || [string index $text 0] eq "#"} continue
        incr commands
        while {[regsub -all {\{[^{}]*\}} $text _ text]} {}
        set name [lindex [split $text] 0]
        if {$name ni $sdc_commands} {
            error "$sdc line $first: $name is no SDC command"
        }
        foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]*)} $text] {
            if {$query ni $sdc_queries} {
                error "$sdc line $first: \[$query\] is no SDC object query"
            }
        }
        if {[regexp {[$;]} $text]} {
            error "$sdc line $first: a variable or a second command"
        }

        # A port budget holds against the mean clock arrival only through
        # its reference pin.
        if {$name in {set_input_delay set_output_delay}} {
            incr port_delays
            if {![regexp -- {-reference_pin } $text]} {
                incr unreferenced
            }
        }
    }
    if {[string trim $command] ne ""} {
        error "$sdc ends inside the command of line $first"
    }
    puts "Constraints $sdc: $commands commands, $port_delays port delays, $unreferenced without a reference pin"
    if {!$port_delays || $unreferenced} {
        error "$sdc has $port_delays port delays, $unreferenced of them without a reference pin"
    }
    read_sdc $sdc
    set ideal [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? [continue] : [get_name $clock]}}]
    if {![llength [all_clocks]] || [llength $ideal]} {
        error "$sdc has [llength [all_clocks]] clocks, ideal ones: $ideal"
    }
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
