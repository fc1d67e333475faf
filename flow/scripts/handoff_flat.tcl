# Port timing of the flat ramona_mac in the terms of its timing model
# We load the same constraints as the session that writes the model, so the
# clock ports have no driving cell here either.
set timing_model_views 1
source scripts/flat_load.tcl

# The model has no clock uncertainty, which the integrator's constraints add
# at the top, so it is left out here too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# The flow constraints leave scan_en free. It gets an input delay on both
# clocks, as the model's session times it against both.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_input_delay 0 -clock fabric_clk -add_delay [get_ports scan_en]

# Sample
# The lowest, middle and highest bit of every bus, and every single-bit
# port. Each figure costs the search about 0.7 s, so all 584 ports would
# take close to an hour.
proc sample {ports} {
    set buses {}
    foreach port $ports {
        set name [get_full_name $port]
        set objects($name) $port
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            dict set buses $name {}
        }
    }
    set sample {}
    dict for {bus bits} $buses {
        if {![llength $bits]} {
            lappend sample $objects($bus)
            continue
        }
        set bits [lsort -integer $bits]
        foreach bit [lsort -unique -integer [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]] {
            lappend sample $objects($bus\[$bit\])
        }
    }
    return $sample
}
set inputs [sample [all_inputs -no_clocks]]
set outputs [sample [all_outputs]]
puts "Sample: [llength $inputs] inputs, [llength $outputs] outputs"

set figures [open $::env(FIGURES) w]
puts $figures "derate,check,port,transition,clock,figure,other_end"

# Figures
# Inputs: the latest (setup) or earliest (hold) arrival at the port that
# still meets the check, turned into a constraint against the capture edge
# at the clock port. Outputs: the arrival at the port after the clock edge.
# Only paths whose both ends share a clock count, as in the model.
proc write_figures {figures derate} {
    foreach {check side} {setup max hold min} {
        foreach port $::inputs {
            foreach transition {rise fall} {
                set found 0
                foreach path [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1] {
                    set clock [get_property $path endpoint_clock]
                    if {$clock eq "" || [get_property $path startpoint_clock] ne $clock} continue
                    set start [lindex [get_property $path points] 0]
                    set latest [expr {[get_property $start arrival] + [get_property $path slack]}]
                    if {$check eq "setup"} {
                        set figure [expr {[get_property $clock period] - $latest}]
                    } else {
                        set figure [expr {[get_property $start arrival] - [get_property $path slack]}]
                    }
                    puts $figures [format "%s,%s,%s,%s,%s,%.3f,%s" $derate $check [get_full_name $port] $transition \
                        [get_name $clock] $figure [get_full_name [get_property $path endpoint]]]
                    incr found
                }
                if {!$found} {
                    puts $figures "$derate,$check,[get_full_name $port],$transition,,,"
                }
            }
        }
    }
    foreach side {max min} {
        foreach port $::outputs {
            foreach transition {rise fall} {
                set found 0
                foreach path [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1] {
                    set clock [get_property $path startpoint_clock]
                    if {$clock eq ""} continue
                    incr found
                    set end [lindex [get_property $path points] end]
                    puts $figures [format "%s,%s,%s,%s,%s,%.3f,%s" $derate $side [get_full_name $port] $transition \
                        [get_name $clock] [get_property $end arrival] [get_full_name [get_property $path startpoint]]]
                }
                if {!$found} {
                    puts $figures "$derate,$side,[get_full_name $port],$transition,,,"
                }
            }
        }
    }
}

set start [clock seconds]
write_figures $figures ocv
puts "Figures with the constraints' derates: [expr {[clock seconds] - $start}] s"

# Without derates, which the model's arcs leave out
unset_timing_derate
set start [clock seconds]
write_figures $figures nominal
puts "Figures without derates: [expr {[clock seconds] - $start}] s"
close $figures
puts "PASS flat port figures $corner"
