# Flat session of ramona_mac with the tile's netlist in every u_tile
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set tiles {0 1 2 3 4 5 6 7}
set parasitics_missing {}

if {[catch {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    if {$corner ni {SS TT FF}} {
        error "CORNER is '$corner', not SS, TT or FF"
    }
    set sdc constraints/ramona_mac_$mode.sdc
    if {[info exists ::env(MODE_SDC)]} {
        set sdc $::env(MODE_SDC)
    }
    puts "Mode $mode, corner $corner, constraints $sdc"

    # Libraries
    suppress_msg 1212
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach flavor {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib

    # Netlists
    # No Liberty view of mac_tile is read, so every u_tile links to the
    # tile's own netlist. An empty instance would mean a black box.
    puts "Top netlist $::env(TOP_NETLIST), tile netlist $::env(TILE_NETLIST)"
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design ramona_mac
    foreach tile $tiles {
        if {![llength [get_cells -quiet u_tile$tile/*]]} {
            error "u_tile$tile has no cells of its own"
        }
    }

    # Parasitics
    # The word none leaves a level without wire parasitics, for a netlist
    # that is not routed yet.
    if {$::env(TOP_SPEF) eq "none"} {
        lappend parasitics_missing top
    } else {
        read_spef $::env(TOP_SPEF)
    }
    if {$::env(TILE_SPEF) eq "none"} {
        lappend parasitics_missing tile
    } else {
        foreach tile $tiles {
            read_spef -path u_tile$tile $::env(TILE_SPEF)
        }
    }
    puts "Top parasitics $::env(TOP_SPEF), tile parasitics $::env(TILE_SPEF) (read for each u_tile)"

    # Drivers without parasitics
    # A SPEF of another netlist leaves most drivers bare. Drivers without
    # loads (spare SRAM outputs, unused inputs) have no wire to extract.
    if {![llength $parasitics_missing]} {
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
            error "no parasitic annotation report"
        }
        set bare 0
        foreach name [split [string trim $names] \n] {
            if {[llength [get_fanout -from [string trim $name] -pin_levels 1 -flat]] > 1} {
                if {[incr bare] <= 20} { puts "Driver with loads and no parasitics: [string trim $name]" }
            }
        }
        puts "Drivers without parasitics $count ($bare with loads), with part of their net missing $partial"
        if {$bare} {
            error "$bare drivers with loads have no parasitics"
        }
    }

    # Constraints
    # The SDC counts port budgets from the mean register arrival, which it
    # measures only once the tree is marked as built.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "flat session not loaded: $message"
}
