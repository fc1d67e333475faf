# Port registers of ramona_mac against the mean arrival of its own registers
source scripts/flat_load.tcl
set offset_limit 30.0
set problems {}

# Arrivals
# As the SDC counts port budgets: each register's rising edge midway between
# early and late, the top's registers alone making the mean. Tile registers
# are the tile's level and have their own mean, and SRAMs are not registers
# of either.
# The session has one corner, which the timer calls default.
lassign [::clock_arrival::measure core_clk] name pins means
if {[dict size $means] != 1} {
    fail "port registers $corner: core_clk arrivals at [dict size $means] corners, not one"
}
set top_arrivals {}
dict for {pin corners} $pins {
    if {[regexp {^u_tile\d/} [get_full_name $pin]]} continue
    if {[string match fakeram_* [get_property [$pin instance] ref_name]]} continue
    dict set top_arrivals [get_full_name [$pin instance]] [expr {[lindex [dict values $corners] 0] * 1e12}]
}
if {![dict size $top_arrivals]} {
    fail "port registers $corner: no top registers on core_clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $top_arrivals]] / [dict size $top_arrivals]}]

# Port registers
# A register that an input reaches, or that reaches an output, scan ports
# included. scan_en is held constant in each mode and makes none.
set port_registers {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] eq "scan_en"} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict lappend port_registers [get_full_name [$pin instance]] [get_name $port]
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin direction] ne "input"} continue
        dict lappend port_registers [get_full_name [$pin instance]] [get_name $port]
    }
}
set rows {}
foreach {register ports} $port_registers {
    if {![dict exists $top_arrivals $register]} continue
    set offset [expr {[dict get $top_arrivals $register] - $mean}]
    lappend rows [list $offset $register [lindex [lsort -unique $ports] 0]]
}
if {![llength $rows]} {
    fail "port registers $corner: none found on core_clk"
}
set rows [lsort -real -index 0 $rows]
puts [format "core_clk at %s: %d top registers, mean arrival %.1f ps, %d port registers" \
    $corner [dict size $top_arrivals] $mean [llength $rows]]
puts "  earliest and latest against the mean:"
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
    puts [format "    %+7.1f  %s (%s)" {*}$row]
}

# Tile chains
# Scan ports of chains 0 to 15 reach a tile register first. Those are held
# to the mean of the tile's registers by the tile's own view, so they are
# listed here but not judged.
set tile_heads 0
foreach {register ports} $port_registers {
    if {[regexp {^u_tile\d/} $register]} { incr tile_heads }
}
puts "  $tile_heads port registers inside the tiles, not judged here"

# Verdict
set early [lindex $rows 0 0]
set late [lindex $rows end 0]
set worst [expr {max(-$early, $late)}]
if {$worst > $offset_limit} {
    fail [format "port registers %s: %.1f ps from the mean, over %.0f ps" $corner $worst $offset_limit]
}
puts [format "PASS port registers %s: within %.1f ps of the mean (limit %.0f)" $corner $worst $offset_limit]
