# Stitched top databases that the scan chain check must reject
source flow/scripts/scan_chains.tcl

proc chain_order {index} {
    set block [ord::get_db_block]
    set file [open $::env(BUILD_DIR)/reports/scan_chains.rpt]
    set flops {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\d+) (.+)$} $line -> chain name] && $chain == $index} {
            lappend flops [$block findInst $name]
        }
    }
    close $file
    return $flops
}

proc scan_net {flop} { [$flop findITerm SI] getNet }

proc move_si {flop net} {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
}

read_db $::env(BUILD_DIR)/stitch.odb
set case $::env(CASE)

# A core flop and a fabric flop trade places
if {$case eq "crossing"} {
    set core [chain_order 18]
    set fabric [chain_order 19]
    set middle [expr {[llength $fabric] / 2}]
    set core_flop [lindex $core $middle]
    set core_next [lindex $core $middle+1]
    set fabric_flop [lindex $fabric $middle]
    set fabric_next [lindex $fabric $middle+1]
    set core_input [scan_net $core_flop]
    set fabric_input [scan_net $fabric_flop]
    move_si $core_flop $fabric_input
    move_si $fabric_flop $core_input
    move_si $core_next [[$fabric_flop findITerm QN] getNet]
    move_si $fabric_next [[$core_flop findITerm QN] getNet]
    puts "[$core_flop getName] and [$fabric_flop getName] swapped"
}

# Chain 19 ends on a synchronizer first stage
if {$case eq "sync_last"} {
    set fabric [chain_order 19]
    set first_stages [synchronizer_first_stages $::env(BUILD_DIR)/synth.v]
    set position [lsearch -exact [lmap flop $fabric {expr {$flop in $first_stages}}] 1]
    set flop [lindex $fabric $position]
    set last [lindex $fabric end]
    move_si [lindex $fabric $position+1] [scan_net $flop]
    foreach iterm [[[[ord::get_db_block] findBTerm {scan_out[19]}] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set output_buffer [$iterm getInst] }
    }
    move_si $flop [[$last findITerm QN] getNet]
    [$output_buffer findITerm A] disconnect
    [$output_buffer findITerm A] connect [[$flop findITerm QN] getNet]
    puts "[$flop getName] moved to the end of chain 19"
}

file mkdir $::env(TEST_DIR)
write_db $::env(TEST_DIR)/scan_top_$case.odb
