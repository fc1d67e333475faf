# Clock arrivals at the top, tiles and SRAMs included

# Specification limits at SS (ps)
set clock_insertion_limit 595
set clock_skew_limit 100

# The tile's own tree is in its view as min and max clock_tree_path arcs on
# core_clk, in ps.
proc tile_clock_latency {corner} {
    set file build/mac_tile/views_final/mac_tile_$corner.lib
    set stream [open $file]
    set text [read $stream]
    close $stream
    set latency {}
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" $text -> value]} {
            error "$file has no ${side}_clock_tree_path arc"
        }
        lappend latency $value
    }
    return $latency
}

# Arrival at a macro's clock pin, midway between early and late as the SDC
# measures registers, in ps
proc macro_clock_arrival {pin corner} {
    set name [get_full_name $pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk $corner]} { error "$name has no core_clk arrival at $corner" }
    return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# Tile flops count from the tile's pin by the view's latency. Top flops and
# port registers come from report_clock_arrivals. Returns the number of
# limits missed.
proc report_clock_tree {file} {
    global clock_insertion_limit clock_skew_limit
    set tile_pins {}
    set ram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "mac_tile"} { lappend tile_pins [get_pins [$inst getName]/core_clk] }
        if {[string match fakeram_* $master]} { lappend ram_pins [get_pins [$inst getName]/clk] }
    }
    if {![llength $tile_pins]} { error "no tile clock pins" }
    if {![llength $ram_pins]} { error "no SRAM clock pins" }
    lassign [::clock_arrival::measure core_clk] name registers means
    if {![dict size $means]} { error "core_clk reaches no register through a built tree" }
    if {![dict exists $means SS]} { error "no SS corner loaded, where the limits apply" }

    set missed 0
    set stream [open $file w]
    foreach corner [dict keys $means] {
        lassign [tile_clock_latency $corner] tile_min tile_max
        set arrivals {}
        dict for {pin corners} $registers { lappend arrivals [expr {[dict get $corners $corner] * 1e12}] }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]

        puts $stream "core_clk $corner"
        puts $stream [format "  %-28s %8s %18s" "tile" "pin" "flops"]
        foreach pin $tile_pins {
            set arrival [macro_clock_arrival $pin $corner]
            set earliest [expr {min($earliest, $arrival + $tile_min)}]
            set latest [expr {max($latest, $arrival + $tile_max)}]
            puts $stream [format "  %-28s %8.1f %8.1f to %6.1f" [get_full_name [$pin instance]] $arrival [expr {$arrival + $tile_min}] [expr {$arrival + $tile_max}]]
        }
        puts $stream [format "  %-28s %8s" "SRAM" "pin"]
        foreach pin $ram_pins {
            set arrival [macro_clock_arrival $pin $corner]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            puts $stream [format "  %-28s %8.1f" [get_full_name [$pin instance]] $arrival]
        }
        set skew [expr {$latest - $earliest}]
        puts $stream [format "  all sinks: %.1f to %.1f ps, skew %.1f ps" $earliest $latest $skew]
        if {$corner eq "SS"} {
            foreach {figure value limit} [list insertion $latest $clock_insertion_limit skew $skew $clock_skew_limit] {
                set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
                if {$value > $limit} { incr missed }
                puts $stream [format "  %s %.1f ps, limit %d ps: %s" $figure $value $limit $verdict]
            }
        }
    }
    close $stream
    report_clock_arrivals core_clk $file
    return $missed
}

# Alone, on a database after the tree, it writes the report beside the
# database, prints it and fails on a missed limit:
#   CLOCK_TREE_DB=build/ramona_mac/cts.odb LEVEL=ramona_mac openroad -exit -no_init -threads 4 flow/scripts/clock_report.tcl
if {[info exists ::env(CLOCK_TREE_DB)] && [ord::get_db_block] eq "NULL"} {
    source flow/scripts/reports.tcl
    set corners {SS FF}
    source flow/scripts/corners.tcl
    read_db $::env(CLOCK_TREE_DB)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_sdc constraints/ramona_mac_flow.sdc
    estimate_parasitics -placement
    set file [file rootname $::env(CLOCK_TREE_DB)]_clock_tree.rpt
    set missed [report_clock_tree $file]
    set stream [open $file]
    puts -nonewline [read $stream]
    close $stream
    if {$missed} {
        puts "core_clk tree: $missed of the specification's limits missed"
        exit 1
    }
}
