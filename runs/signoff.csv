name,figure,value
mac_tile,bench_macs_per_cycle,56
mac_tile,cell_area_um2,3600.75
mac_tile,core_area_um2,5676.58
mac_tile,die_area_um2,5896.8
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.006952
mac_tile,period_ns,0.938
mac_tile,power_mw,7.68848
mac_tile,setup_slack_ns,0.025702
mac_tile,synth_cells,22353
mac_tile,timed_endpoints,14738
mac_tile,wire_length_um,144122
ramona_mac,bench_macs_per_cycle,56
ramona_mac,cell_area_um2,6734.17
ramona_mac,core_area_um2,95194.9
ramona_mac,die_area_um2,96614
ramona_mac,excepted_endpoints,1248
ramona_mac,exceptions,10
ramona_mac,hold_slack_ns,0.00474
ramona_mac,max_delays_ns,0.938
ramona_mac,period_ns,0.938
ramona_mac,power_mw,141.267
ramona_mac,setup_slack_ns,0.016439
ramona_mac,synth_cells,28972
ramona_mac,timed_endpoints,39570
ramona_mac,wire_length_um,563129
