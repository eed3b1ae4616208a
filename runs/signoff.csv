name,figure,value
rxbuf,bench_drain_cycles,275
rxbuf,bench_grant_latency_cycles,5
rxbuf,cell_area_um2,2583.82
rxbuf,core_area_um2,102899
rxbuf,die_area_um2,102899
rxbuf,excepted_endpoints,132
rxbuf,exceptions,12
rxbuf,hold_slack_ns,0.002814
rxbuf,max_delays_ns,2.9412
rxbuf,period_ns,0.9412
rxbuf,power_mw,105.264
rxbuf,setup_slack_ns,0.0462
rxbuf,synth_cells,9742
rxbuf,timed_endpoints,23906
rxbuf,wire_length_um,616378
rxbuf_1200mhz,bench_drain_cycles,275
rxbuf_1200mhz,bench_grant_latency_cycles,5
rxbuf_1200mhz,cell_area_um2,2599.51
rxbuf_1200mhz,core_area_um2,102899
rxbuf_1200mhz,die_area_um2,102899
rxbuf_1200mhz,excepted_endpoints,132
rxbuf_1200mhz,exceptions,12
rxbuf_1200mhz,hold_slack_ns,0.00487
rxbuf_1200mhz,max_delays_ns,2.8333
rxbuf_1200mhz,period_ns,0.8333
rxbuf_1200mhz,power_mw,112.061
rxbuf_1200mhz,setup_slack_ns,0.044263
rxbuf_1200mhz,synth_cells,9824
rxbuf_1200mhz,timed_endpoints,23906
rxbuf_1200mhz,wire_length_um,618236
rxbuf_eco,bench_drain_cycles,275
rxbuf_eco,bench_grant_latency_cycles,5
rxbuf_eco,cell_area_um2,2584.82
rxbuf_eco,core_area_um2,102899
rxbuf_eco,die_area_um2,102899
rxbuf_eco,excepted_endpoints,132
rxbuf_eco,exceptions,12
rxbuf_eco,hold_slack_ns,0.002901
rxbuf_eco,max_delays_ns,2.9412
rxbuf_eco,period_ns,0.9412
rxbuf_eco,power_mw,105.266
rxbuf_eco,setup_slack_ns,0.0462
rxbuf_eco,synth_cells,9824
rxbuf_eco,timed_endpoints,23906
rxbuf_eco,wire_length_um,617848
rxbuf_lane,cell_area_um2,1651.94
rxbuf_lane,core_area_um2,2837.53
rxbuf_lane,die_area_um2,2837.53
rxbuf_lane,excepted_endpoints,308
rxbuf_lane,exceptions,14
rxbuf_lane,hold_slack_ns,0.004787
rxbuf_lane,max_delays_ns,1.2412
rxbuf_lane,period_ns,0.9412
rxbuf_lane,power_mw,2.86009
rxbuf_lane,setup_slack_ns,0.154926
rxbuf_lane,synth_cells,8455
rxbuf_lane,timed_endpoints,10770
rxbuf_lane,wire_length_um,58555.5
rxbuf_lane_1200mhz,cell_area_um2,1653.17
rxbuf_lane_1200mhz,core_area_um2,2837.53
rxbuf_lane_1200mhz,die_area_um2,2837.53
rxbuf_lane_1200mhz,excepted_endpoints,308
rxbuf_lane_1200mhz,exceptions,14
rxbuf_lane_1200mhz,hold_slack_ns,0.004791
rxbuf_lane_1200mhz,max_delays_ns,1.1333
rxbuf_lane_1200mhz,period_ns,0.8333
rxbuf_lane_1200mhz,power_mw,3.16213
rxbuf_lane_1200mhz,setup_slack_ns,0.010162
rxbuf_lane_1200mhz,synth_cells,8365
rxbuf_lane_1200mhz,timed_endpoints,10770
rxbuf_lane_1200mhz,wire_length_um,58680
rxbuf_lane_eco,cell_area_um2,1653.17
rxbuf_lane_eco,core_area_um2,2837.53
rxbuf_lane_eco,die_area_um2,2837.53
rxbuf_lane_eco,excepted_endpoints,308
rxbuf_lane_eco,exceptions,14
rxbuf_lane_eco,hold_slack_ns,0.004791
rxbuf_lane_eco,max_delays_ns,1.2412
rxbuf_lane_eco,period_ns,0.9412
rxbuf_lane_eco,power_mw,2.86049
rxbuf_lane_eco,setup_slack_ns,0.154926
rxbuf_lane_eco,synth_cells,8365
rxbuf_lane_eco,timed_endpoints,10770
rxbuf_lane_eco,wire_length_um,58680
rxbuf_lane_power,cell_area_um2,1480.26
rxbuf_lane_power,core_area_um2,2562.93
rxbuf_lane_power,die_area_um2,2562.93
rxbuf_lane_power,excepted_endpoints,308
rxbuf_lane_power,exceptions,14
rxbuf_lane_power,hold_slack_ns,0.010544
rxbuf_lane_power,max_delays_ns,1.1333
rxbuf_lane_power,period_ns,0.8333
rxbuf_lane_power,power_mw,1.67739
rxbuf_lane_power,setup_slack_ns,0.002644
rxbuf_lane_power,synth_cells,6160
rxbuf_lane_power,timed_endpoints,10846
rxbuf_lane_power,wire_length_um,49766.6
rxbuf_lane_short,cell_area_um2,1660.78
rxbuf_lane_short,core_area_um2,2837.53
rxbuf_lane_short,die_area_um2,2837.53
rxbuf_lane_short,excepted_endpoints,308
rxbuf_lane_short,exceptions,14
rxbuf_lane_short,hold_slack_ns,0.004787
rxbuf_lane_short,max_delays_ns,1.1333
rxbuf_lane_short,period_ns,0.8333
rxbuf_lane_short,power_mw,3.1659
rxbuf_lane_short,setup_slack_ns,0.009984
rxbuf_lane_short,synth_cells,8365
rxbuf_lane_short,timed_endpoints,10770
rxbuf_lane_short,wire_length_um,58741
rxbuf_lane_spare,cell_area_um2,1660.78
rxbuf_lane_spare,core_area_um2,2837.53
rxbuf_lane_spare,die_area_um2,2837.53
rxbuf_lane_spare,excepted_endpoints,308
rxbuf_lane_spare,exceptions,14
rxbuf_lane_spare,hold_slack_ns,0.004787
rxbuf_lane_spare,max_delays_ns,1.1333
rxbuf_lane_spare,period_ns,0.8333
rxbuf_lane_spare,power_mw,3.1659
rxbuf_lane_spare,setup_slack_ns,0.009984
rxbuf_lane_spare,synth_cells,8365
rxbuf_lane_spare,timed_endpoints,10770
rxbuf_lane_spare,wire_length_um,58741
rxbuf_metal,bench_drain_cycles,275
rxbuf_metal,bench_grant_latency_cycles,5
rxbuf_metal,cell_area_um2,2637.57
rxbuf_metal,core_area_um2,102899
rxbuf_metal,die_area_um2,102899
rxbuf_metal,excepted_endpoints,132
rxbuf_metal,exceptions,12
rxbuf_metal,hold_slack_ns,0.004869
rxbuf_metal,max_delays_ns,2.8333
rxbuf_metal,period_ns,0.8333
rxbuf_metal,power_mw,112.123
rxbuf_metal,setup_slack_ns,0.046954
rxbuf_metal,synth_cells,10012
rxbuf_metal,timed_endpoints,23906
rxbuf_metal,wire_length_um,618793
rxbuf_power,bench_drain_cycles,275
rxbuf_power,bench_grant_latency_cycles,5
rxbuf_power,cell_area_um2,2838.76
rxbuf_power,core_area_um2,102899
rxbuf_power,die_area_um2,102899
rxbuf_power,excepted_endpoints,132
rxbuf_power,exceptions,14
rxbuf_power,hold_slack_ns,0.010113
rxbuf_power,max_delays_ns,2.8333
rxbuf_power,period_ns,0.8333
rxbuf_power,power_mw,60.4025
rxbuf_power,setup_slack_ns,0.013817
rxbuf_power,synth_cells,8771
rxbuf_power,timed_endpoints,23782
rxbuf_power,wire_length_um,621128
rxbuf_short,bench_drain_cycles,275
rxbuf_short,bench_grant_latency_cycles,5
rxbuf_short,cell_area_um2,2574.2
rxbuf_short,core_area_um2,102834
rxbuf_short,die_area_um2,102834
rxbuf_short,excepted_endpoints,132
rxbuf_short,exceptions,12
rxbuf_short,hold_slack_ns,0.001772
rxbuf_short,max_delays_ns,2.8333
rxbuf_short,period_ns,0.8333
rxbuf_short,power_mw,112.252
rxbuf_short,setup_slack_ns,0.046375
rxbuf_short,synth_cells,9961
rxbuf_short,timed_endpoints,23906
rxbuf_short,wire_length_um,729054
rxbuf_spare,bench_drain_cycles,275
rxbuf_spare,bench_grant_latency_cycles,5
rxbuf_spare,cell_area_um2,2637.57
rxbuf_spare,core_area_um2,102899
rxbuf_spare,die_area_um2,102899
rxbuf_spare,excepted_endpoints,132
rxbuf_spare,exceptions,12
rxbuf_spare,hold_slack_ns,0.004861
rxbuf_spare,max_delays_ns,2.8333
rxbuf_spare,period_ns,0.8333
rxbuf_spare,power_mw,112.123
rxbuf_spare,setup_slack_ns,0.046384
rxbuf_spare,synth_cells,9824
rxbuf_spare,timed_endpoints,23906
rxbuf_spare,wire_length_um,618598
