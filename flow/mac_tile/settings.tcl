# Placement
set place_density 0.68

# Routing
# The tile keeps to M1 to M6, so the top can run its own wires and straps
# over it on M7 to M9.
set_routing_layers -signal M2-M6 -clock M4-M6
