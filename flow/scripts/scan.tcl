read_db $::env(BUILD_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan swap
# SDFHx1 to x4 have the same QN polarity as DFFHQN and take SI when SE is
# high. SI is tied to the flop's own D until the chains are stitched by
# location after global placement, so the netlist stays legal and its
# function is unchanged with scan_en at either value.
set swapped 0
foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
    set name [$flop getName]
    set clock [[$flop findITerm CLK] getNet]
    set data [[$flop findITerm D] getNet]
    set output [[$flop findITerm QN] getNet]
    set region [$flop getRegion]
    set group [$flop getGroup]
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $data
    if {$region ne "NULL"} { $region addInst $scan_flop }
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
puts "Scan swap: $swapped flops"

# Leftover flops
# Any other register would leave a hole in a chain, so stop here.
set leftover {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend leftover "[$inst getName] ($name)" }
}
if {[llength $leftover]} {
    error "Registers without a scan twin: [join [lrange $leftover 0 19] {, }]"
}

global_connect
write_db $::env(BUILD_DIR)/scan.odb
