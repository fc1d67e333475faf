source flow/scripts/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
# The tile's routed abstract: its wires reach into the margin, so the placed
# one would let top wires overlap them.
read_lef build/mac_tile/views_final/mac_tile.lef

read_verilog $::env(BUILD_DIR)/synth.v
link_design ramona_mac
read_sdc constraints/ramona_mac_flow.sdc

# Outline
# From the south: a band of 80 rows (21.6 um) for the drain network and the
# result stream, the tiles and the spine (168 um, the height of 42 + 42 + 84
# um of fakeram), and a band of 32.34 um for the operand distribution, 822
# rows of core in all. The south band's corner west of the spine, where the
# packer and the result-stream registers meet the drain network, overflowed
# at 16.2 um (1,490 after three global-route iterations, full-3), and routed
# without overflow at 21.6 um.
# Every net between the spine and the west half crosses the band above the
# spine's west corner, since the tiles leave no horizontal layer. At 21.54 um
# that crossing was full: the global route needed 60 extra iterations (94
# min), wires over the tiles were pushed out only late, and the clock nets
# there detoured until the port registers lay 64 ps from the mean. At 32.34
# um it needed 4 (2 min), and the clock kept its balance.
# From the west: a zone of 12 um of logic and the pattern macro (16.72 um)
# with its halos, four tiles (35.10 um each, from the tile's own outline)
# with 6 um channels, a 10 um strip beside each macro column's pins, the two
# macro columns (16.72 um each) with a 4 um gap, and 4 um on the east edge
# for the scan ports. With a margin of 1.08 um all round, that is about
# 431 x 224.1 um, 1.9 times as wide as tall.
set db [ord::get_db]
set tile_width [expr {[[$db findMaster mac_tile] getWidth] / 1000.0}]
set ram_width [expr {[[$db findMaster fakeram_256x64] getWidth] / 1000.0}]
set margin 1.08
set halo 2.0
set channel_halo 3.0
set channel 6.0
set strip 10.0
set band_south 21.6
set tile_bottom [expr {$margin + $band_south}]
set tile_top [expr {$tile_bottom + 168.0}]
set core_top [expr {$margin + 822 * 0.27}]

set pattern_x [expr {$margin + 12.0 + $halo}]
set tile_x {}
set x [expr {$pattern_x + $ram_width + $halo + $halo}]
foreach tile {0 1 2 3} {
    lappend tile_x $x
    set x [expr {$x + $tile_width + $channel}]
}
set west_ram_x [expr {$x + $strip + $halo}]
set east_ram_x [expr {$west_ram_x + $ram_width + 4.0}]
set x [expr {$east_ram_x + $ram_width + $halo + $strip + $channel}]
foreach tile {4 5 6 7} {
    lappend tile_x $x
    set x [expr {$x + $tile_width + $channel}]
}
set core_right [expr {$x - $channel + 4.0}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
puts [format "Outline: %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Tiles
# Columns 0 to 3 stand west of the spine and 4 to 7 east of it, all upright,
# so every tile has its operand pins to the north band and its drains to the
# south band.
foreach tile {0 1 2 3 4 5 6 7} {
    place_macro -macro_name u_tile$tile -location [list [lindex $tile_x $tile] $tile_bottom] -orientation R0
}

# Spine
# The west column (A0, A1, O0) is R0, so its pins face west, and the east
# column (W0, W1, O1) is mirrored to face east. The banks sit at the north
# end beside the operand distribution, and the output macros at the south
# end beside the drain network.
# Stacked edge to edge, the end pins of one macro lie 48 nm from the next
# one's obstruction, and the router left those four wires 0.048 um from it on
# M4 (top-route-5). One row between the macros of a column clears the rule.
# The column then reaches 0.54 um into the north band.
set ram_gap 0.27
set bank_bottom [expr {$tile_bottom + 84 + $ram_gap}]
set bank_top [expr {$bank_bottom + 42 + $ram_gap}]
place_macro -macro_name u_feeder/u_act0/u_ram -location [list $west_ram_x $bank_top] -orientation R0
place_macro -macro_name u_feeder/u_act1/u_ram -location [list $west_ram_x $bank_bottom] -orientation R0
place_macro -macro_name u_packer/u_out0/u_ram -location [list $west_ram_x $tile_bottom] -orientation R0
place_macro -macro_name u_feeder/u_wgt0/u_ram -location [list $east_ram_x $bank_top] -orientation MY
place_macro -macro_name u_feeder/u_wgt1/u_ram -location [list $east_ram_x $bank_bottom] -orientation MY
place_macro -macro_name u_packer/u_out1/u_ram -location [list $east_ram_x $tile_bottom] -orientation MY

# The pattern store stands upright at the north end of the west zone, its
# pins facing the test sequencer and the AHB registers toward the west edge.
place_macro -macro_name u_test/u_pattern/u_ram -location [list $pattern_x [expr {$tile_top - 84}]] -orientation R0

# Halos
# Every macro keeps 2 um free of cells to the north and south, and 3 um to
# the east and west, so that no rows are left in the channels between tiles.
# The tiles block M1 to M6, so a cell placed in a channel could reach the
# bands only across a tile, where the top has no horizontal layer.
set block [ord::get_db_block]
set halo_x [expr {round($channel_halo * 1000)}]
set halo_y [expr {round($halo * 1000)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Pattern store write path
# The loader beside the spine writes the pattern store in the west zone, and
# the top has no horizontal layer over the tiles in between. Each data bit
# gets a buffer fenced into the north band above the west zone's logic, so
# that its wire follows the band.
set region [odb::dbRegion_create $block pattern_write]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($margin * 1000)}] [expr {round(($tile_top + $halo) * 1000)}] \
    [expr {round(($margin + 12.0) * 1000)}] [expr {round($core_top * 1000)}]
set group [odb::dbGroup_create $region pattern_write]
foreach pin [get_pins u_test/u_pattern/u_ram/wd_in*] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name pattern_write_buffer
}
foreach inst [$block getInsts] {
    if {[string match */pattern_write_buffer* [$inst getName]]} {
        $region addInst $inst
        $group addInst $inst
    }
}

# Pins
# The operand stream and descriptors enter over the spine, where the loader
# and the banks are, and results leave under it from the output macros. The
# scan ports sit at the north end of the east edge, level with the north
# band, which is where the chains reach the tiles.
set spine_left [expr {$west_ram_x - $strip - $halo}]
set spine_right [expr {$east_ram_x + $ram_width + $halo + $strip}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
set_io_pin_constraint -region top:$spine_left-$spine_right -pin_names {in_valid in_ready in_data* desc_valid desc_ready desc_data* core_rst_n}
set_io_pin_constraint -region bottom:$spine_left-$spine_right -pin_names {out_valid out_ready out_data*}
set_io_pin_constraint -region left:* -pin_names {ahb_* fabric_clk fabric_rst_n safety_fault}
set_io_pin_constraint -region right:[expr {$tile_top + $halo}]-$core_top -pin_names {scan_en scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# Taps
# Rows under the macros and their halos are cut before the taps go in.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $channel_halo -halo_width_y $halo

write_db $::env(BUILD_DIR)/floorplan.odb
