name,figure,value
mac_tile,bench_macs_per_cycle,56
mac_tile,cell_area_um2,3601.35
mac_tile,core_area_um2,5676.58
mac_tile,die_area_um2,5896.8
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.006875
mac_tile,period_ns,0.938
mac_tile,power_mw,7.70959
mac_tile,setup_slack_ns,0.026813
mac_tile,synth_cells,22353
mac_tile,timed_endpoints,14738
mac_tile,wire_length_um,144120
