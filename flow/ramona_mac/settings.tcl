# Placement
set place_density 0.60

# Routing
# Signals and clocks stop at M7, and M8 and M9 carry power. The tiles block
# M1 to M6, so wires cross them on M7 only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# As in the tile. M7 carries the long vertical wires over the tiles.
set layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Repair after global route
# Rerouting the repair's own cells cost the top 44 ps of setup at SS
# (top-route-5), and extraction gave back less than that.
set route_setup_margin 40
