source flow/scripts/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

read_verilog $::env(BUILD_DIR)/synth.v
link_design mac_tile
read_sdc constraints/mac_tile_flow.sdc

# Outline
# The tile is as tall as the spine's three macros, 42 + 42 + 84 = 168 um, and
# its core holds 618 rows of 0.27 um (166.86 um). Synthesis gives 2930.5 um2
# of cells, and the scan swap adds 3515 x 0.0729 um2 (DFFHQNx1 to SDFHx1), so
# 3186.7 um2. Taps and end caps take 45.1 um2 more, and 3231.8 um2 at 57% is
# 5669.8 um2 of core, at least 33.98 um wide, so 630 sites of 0.054 um
# (34.02 um). A margin of 0.54 um on each side makes the die 35.10 x 168 um.
initialize_floorplan -site asap7sc7p5t \
    -die_area {0 0 35.10 168} \
    -core_area {0.54 0.54 34.56 167.40}
source $platform/openRoad/make_tracks.tcl

# Pins
# Operands and controls arrive from the north band, and drains and the
# signature leave into the south band. The scan pins sit at the north end of
# the east edge, because the top has no horizontal layer over a tile and
# reaches them from the north band down the channel. The clock pin is fixed
# at the middle of the north edge, where the top's trunk drops to each tile.
place_pin -pin_name core_clk -layer M5 -location {17.55 168} -pin_size {0.024 0.4} -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names {core_rst_n step_valid step_ctx* step_first step_drain step_act*
    step_wgt* step_pre* test_sel tv_valid tv_first tv_compact tv_drain tv_ctx* tv_act* tv_wgt* sig_sel*}
set_io_pin_constraint -region bottom:* -pin_names {drain_data* sig_byte*}
set_io_pin_constraint -region right:158-167 -pin_names {scan_en scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# Lane fences
# From the north: 23 rows for the input register and the operand muxes,
# eight lanes of 70 rows each, and 35 rows for the MISR, the signature
# register and the output buffers. A lane needs 365.7 um2 after the scan
# swap, 57% of its band of 643 um2. The placer treats every region as a fence,
# so cells outside the lanes go to the two strips.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set lane 0} {$lane < 8} {incr lane} {
    set top [expr {[$core yMax] - (23 + 70 * $lane) * $row_height}]
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {$top - 70 * $row_height}] [$core xMax] $top
    set group [odb::dbGroup_create $region lane$lane]
    set prefix "gen_lane\\\[$lane\\\].u_lane/"
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            $region addInst $inst
            $group addInst $inst
        }
    }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(BUILD_DIR)/floorplan.odb
