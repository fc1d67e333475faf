name,figure,value
mac_tile,bench_macs_per_cycle,56
mac_tile,cell_area_um2,3600.75
mac_tile,core_area_um2,5676.58
mac_tile,die_area_um2,5896.8
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.007023
mac_tile,period_ns,0.938
mac_tile,power_mw,7.68745
mac_tile,setup_slack_ns,0.026832
mac_tile,synth_cells,22353
mac_tile,timed_endpoints,14738
mac_tile,wire_length_um,144091
ramona_mac,bench_macs_per_cycle,56
ramona_mac,cell_area_um2,6542.16
ramona_mac,core_area_um2,95194.9
ramona_mac,die_area_um2,96614
ramona_mac,excepted_endpoints,1256
ramona_mac,exceptions,10
ramona_mac,hold_slack_ns,0.006082
ramona_mac,max_delays_ns,0.938
ramona_mac,period_ns,0.938
ramona_mac,power_mw,140.016
ramona_mac,setup_slack_ns,0.013508
ramona_mac,synth_cells,29245
ramona_mac,timed_endpoints,39634
ramona_mac,wire_length_um,551204
