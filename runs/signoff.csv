name,figure,value
sundog_ebc,bench_edge_interval,18.261
sundog_ebc,bench_head_to_write,7
sundog_ebc,bench_lanes,2
sundog_ebc,cell_area_um2,819628
sundog_ebc,core_area_um2,3.05806e+06
sundog_ebc,die_area_um2,3.15609e+06
sundog_ebc,edge_interval_at_four_lanes,9.1305
sundog_ebc,excepted_endpoints,42524
sundog_ebc,exceptions,66
sundog_ebc,hold_slack_ns,0.111262
sundog_ebc,max_delays_ns,74.998
sundog_ebc,period_ns,6.998
sundog_ebc,power_mw,49.3003
sundog_ebc,setup_slack_ns,0.164764
sundog_ebc,synth_cells,26719
sundog_ebc,timed_endpoints,63190
sundog_ebc,wire_length_um,3.89176e+06
