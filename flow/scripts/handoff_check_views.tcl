# Read-back of a level's abstract and its timing models at SS, TT and FF
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set level $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set lef $::env(LEF)
set problems {}

# Abstract
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$lef has no macro $level"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $microns}]
set height [expr {double([$master getHeight]) / $microns}]
puts "LEF $lef: macro $level, class [$master getType], $width x $height um, [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} {
    lappend problems "macro class [$master getType], not BLOCK"
}
if {$width <= 0 || $height <= 0} {
    lappend problems "macro size $width x $height"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]

# Timing models
foreach corner {SS TT FF} {
    set library $handoff/${level}_$corner.lib
    read_liberty $library
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        lappend problems "$library has no cell $level"
        continue
    }

    # Same pins as the abstract
    set pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if {![$pin is_bus]} {
            lappend pins [get_full_name $pin]
        }
    }
    set pins [lsort $pins]
    set only_lef [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
    set only_liberty [lmap pin $pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    foreach {side names} [list LEF $only_lef Liberty $only_liberty] {
        if {[llength $names]} {
            lappend problems "$corner: pins only in the $side: [lrange $names 0 9]"
        }
    }

    # Arcs
    # Every output needs a clock-to-output arc and every input both a setup
    # and a hold arc. An input without any arc must have no load at all.
    set roles {}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        dict incr roles $role
        dict lappend arcs [get_full_name [$arc_set to]] $role
    }
    puts "$corner: [llength $pins] pins, arcs $roles"
    set bare {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if {[$pin is_bus]} continue
        set name [get_full_name $pin]
        set pin_roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set direction [get_property $pin direction]
        if {$direction eq "output" && "Reg Clk to Q" ni $pin_roles} {
            lappend problems "$corner: output $name has no clock-to-output arc"
        }
        if {$direction eq "input" && $name ni {VDD VSS} && "max clock tree path" ni $pin_roles} {
            set checks [lmap role $pin_roles {expr {$role in {setup hold} ? $role : [continue]}}]
            if {![llength $pin_roles] && [get_property $pin capacitance] == 0} {
                lappend bare $name
            } elseif {"setup" ni $checks || "hold" ni $checks} {
                lappend problems "$corner: input $name has a load and the checks {$checks}, not setup and hold"
            }
        }
    }
    puts "$corner: inputs without arcs or load [llength $bare]: $bare"
    foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
        if {![dict exists $roles $role]} {
            lappend problems "$corner: no $role arcs"
        }
    }
}

if {[llength $problems]} {
    fail "views of $level: [join $problems {; }]"
}
puts "PASS views of $level: LEF and Liberty at SS, TT and FF agree on [llength $lef_pins] pins"
