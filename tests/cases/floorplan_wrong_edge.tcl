# A placed tile with one drain pin moved to the north edge, which
# scripts/check_floorplan.py must reject.
read_db build/mac_tile/global_place.odb
place_pin -pin_name {drain_data[0]} -layer M5 -location {10.0 168} -pin_size {0.024 0.4} -force_to_die_boundary
file mkdir build/tests
write_db build/tests/floorplan_wrong_edge.odb
