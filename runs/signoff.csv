name,figure,value
sundog_ebc,bench_edge_interval,18.261
sundog_ebc,bench_head_to_write,7
sundog_ebc,bench_lanes,2
sundog_ebc,cell_area_um2,841080
sundog_ebc,core_area_um2,3.05806e+06
sundog_ebc,die_area_um2,3.15609e+06
sundog_ebc,edge_interval_at_four_lanes,9.1305
sundog_ebc,excepted_endpoints,45014
sundog_ebc,exceptions,66
sundog_ebc,hold_slack_ns,0.100156
sundog_ebc,max_delays_ns,74.998
sundog_ebc,period_ns,6.998
sundog_ebc,power_mw,44.9936
sundog_ebc,setup_slack_ns,0.995357
sundog_ebc,synth_cells,29343
sundog_ebc,timed_endpoints,65944
sundog_ebc,wire_length_um,4.03086e+06
sundog_ebc_160,bench_edge_interval,18.261
sundog_ebc_160,bench_head_to_write,7
sundog_ebc_160,bench_lanes,2
sundog_ebc_160,cell_area_um2,841080
sundog_ebc_160,core_area_um2,3.05806e+06
sundog_ebc_160,die_area_um2,3.15609e+06
sundog_ebc_160,edge_interval_at_four_lanes,9.1305
sundog_ebc_160,excepted_endpoints,45014
sundog_ebc_160,exceptions,66
sundog_ebc_160,hold_slack_ns,0.100156
sundog_ebc_160,max_delays_ns,74.25
sundog_ebc_160,period_ns,6.25
sundog_ebc_160,power_mw,49.2185
sundog_ebc_160,setup_slack_ns,0.267356
sundog_ebc_160,synth_cells,29343
sundog_ebc_160,timed_endpoints,65944
sundog_ebc_160,wire_length_um,4.03086e+06
