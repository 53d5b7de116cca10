name,figure,value
sundog_ebc,bench_edge_interval,18.261
sundog_ebc,bench_head_to_write,7
sundog_ebc,bench_lanes,2
sundog_ebc,cell_area_um2,812044
sundog_ebc,core_area_um2,2.79975e+06
sundog_ebc,die_area_um2,2.89361e+06
sundog_ebc,edge_interval_at_four_lanes,9.1305
sundog_ebc,excepted_endpoints,25578
sundog_ebc,exceptions,43
sundog_ebc,hold_slack_ns,0.042536
sundog_ebc,max_delays_ns,74.998
sundog_ebc,period_ns,6.998
sundog_ebc,power_mw,70.828
sundog_ebc,setup_slack_ns,-0.082409
sundog_ebc,synth_cells,34020
sundog_ebc,timed_endpoints,45759
sundog_ebc,wire_length_um,4.44193e+06
