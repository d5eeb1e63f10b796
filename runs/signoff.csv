name,figure,value
phenakite,bench_cycles,18795
phenakite,bench_rx_mbps,800
phenakite,bench_tx_mbps,800
phenakite,bench_window_end_ns,140936
phenakite,bench_window_start_ns,99536
phenakite,cell_area_um2,1.0688e+06
phenakite,core_area_um2,3.67987e+06
phenakite,die_area_um2,7.28825e+06
phenakite,excepted_endpoints,102
phenakite,exceptions,16
phenakite,hold_slack_ns,0.053034
phenakite,max_delays_ns,2.5
phenakite,period_ns,7.5
phenakite,power_mw,124.902
phenakite,setup_slack_ns,0.847068
phenakite,synth_cells,54060
phenakite,timed_endpoints,89722
phenakite,wire_length_um,3.69619e+06
phenakite_150,bench_cycles,18795
phenakite_150,bench_rx_mbps,900
phenakite_150,bench_tx_mbps,900
phenakite_150,bench_window_end_ns,125264
phenakite_150,bench_window_start_ns,88467
phenakite_150,cell_area_um2,1.0688e+06
phenakite_150,core_area_um2,3.67987e+06
phenakite_150,die_area_um2,7.28825e+06
phenakite_150,excepted_endpoints,102
phenakite_150,exceptions,16
phenakite_150,hold_slack_ns,0.053034
phenakite_150,max_delays_ns,2.5
phenakite_150,period_ns,6.666
phenakite_150,power_mw,140.526
phenakite_150,setup_slack_ns,0.013068
phenakite_150,synth_cells,54060
phenakite_150,timed_endpoints,89722
phenakite_150,wire_length_um,3.69619e+06
phenakite_eco,bench_cycles,18795
phenakite_eco,bench_rx_mbps,800
phenakite_eco,bench_tx_mbps,800
phenakite_eco,bench_window_end_ns,140936
phenakite_eco,bench_window_start_ns,99536
phenakite_eco,cell_area_um2,974630
phenakite_eco,core_area_um2,3.67987e+06
phenakite_eco,die_area_um2,7.28825e+06
phenakite_eco,excepted_endpoints,96
phenakite_eco,exceptions,16
phenakite_eco,hold_slack_ns,0.073957
phenakite_eco,max_delays_ns,2.5
phenakite_eco,period_ns,7.5
phenakite_eco,power_mw,120.885
phenakite_eco,setup_slack_ns,0.778288
phenakite_eco,synth_cells,51384
phenakite_eco,timed_endpoints,76059
phenakite_eco,wire_length_um,3.23682e+06
phenakite_metal,bench_cycles,18795
phenakite_metal,bench_rx_mbps,800
phenakite_metal,bench_tx_mbps,800
phenakite_metal,bench_window_end_ns,140936
phenakite_metal,bench_window_start_ns,99536
phenakite_metal,cell_area_um2,1.03812e+06
phenakite_metal,core_area_um2,3.67987e+06
phenakite_metal,die_area_um2,7.28825e+06
phenakite_metal,excepted_endpoints,96
phenakite_metal,exceptions,16
phenakite_metal,hold_slack_ns,0.042511
phenakite_metal,max_delays_ns,2.5
phenakite_metal,period_ns,7.5
phenakite_metal,power_mw,126.126
phenakite_metal,setup_slack_ns,0.2085
phenakite_metal,synth_cells,51538
phenakite_metal,timed_endpoints,77255
phenakite_metal,wire_length_um,3.61208e+06
