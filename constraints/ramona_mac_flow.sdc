# ramona_mac, flow constraints: the functional set with scan_en left free
set scan_en_free 1
source constraints/ramona_mac_func.sdc

# Slew at macro pins
# The tile views and the SRAM views carry no slew limit on their inputs, so
# without a design limit the repair leaves a net such as tv_act, one driver
# for all eight tiles, at 1.6 ns of slew. The cell behind each tile pin then
# sees that edge, which the tile's view does not model.
set_max_transition 320 [current_design]
