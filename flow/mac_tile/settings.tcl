# Placement
set place_density 0.68

# Routing
# The tile keeps to M1 to M6, so the top can run its own wires and straps
# over it on M7 to M9.
set_routing_layers -signal M2-M6 -clock M4-M6

# Global route
# Most pins are reached on M2, so it keeps the most headroom, and M4 to M6
# take the longer wires.
set layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15}

# Repair after global route
set route_setup_margin 5
set route_hold_setup_margin 0

# ECO
set eco_setup_margin 5
set eco_slew_margin 0
set eco_hold_margin 3
set eco_swap_margin 3
