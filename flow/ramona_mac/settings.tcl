# Placement
set place_density 0.60

# Routing
# Signals and clocks stop at M7, and M8 and M9 carry power. The tiles block
# M1 to M6, so wires cross them on M7 only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# As in the tile. M7 carries the long vertical wires over the tiles.
set layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Repair
# The tile and SRAM views carry no slew limit on their input pins, so repair
# takes one for the whole design once every cell is placed. Without it, one
# driver sent tv_act to all eight tiles with 1.6 ns of slew (top-route-5).
# Global placement goes without the limit. There it pulled seven test-vector
# flops 250 um away from their clock gate, and that gate's tree came out
# 150 ps later than the rest (full-3).
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced == 0} {
    set_max_transition 320 [current_design]
}

# Repair after global route
# Rerouting the repair's own cells cost the top 44 ps of setup at SS
# (top-route-5), and extraction gave back less than that.
set route_setup_margin 40

# Hold repair keeps 20 ps of setup on every path it delays. With none, in
# full-6 it put a 130 ps delay cell on out_ready's shared wire, which the
# out_data enables needed for hold, and took the slot counter's path with it,
# which then missed setup by 16 ps once routed. Kept from that path, the
# delay goes on the enables' own branch.
set route_hold_setup_margin 20

# ECO
# Flat timing read hold from the tiles' drains into u_drain 6 ps worse than
# the top did (-3.4 ps at FF in full-3, after a repair with 3 ps of margin),
# so the top repairs hold with 8 ps. With 10 ps the repair added 361 cells on
# full-3.
# The ECO routes every net again from its guide, which moved setup by up to
# 7 ps on another ASAP7 block ('signoff help closing', ECOs), so setup is
# repaired with 12 ps. Slew and capacitance keep 10% in hand for the same
# reason: full-5's reroute left three pins at 351 ps against 320 ps.
set eco_setup_margin 12
set eco_slew_margin 10
set eco_hold_margin 8

# Threshold swaps after the ECO's route keep 3 ps in hand at SS and FF.
set eco_swap_margin 3
