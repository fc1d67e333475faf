# Placement
set place_density 0.60

# Routing
# Signals and clocks stop at M7, and M8 and M9 carry power. The tiles block
# M1 to M6, so wires cross them on M7 only.
set_routing_layers -signal M2-M7 -clock M4-M7
