name,figure,value
rxbuf,bench_drain_cycles,275
rxbuf,bench_grant_latency_cycles,5
rxbuf,cell_area_um2,2655.4
rxbuf,core_area_um2,103099
rxbuf,die_area_um2,103099
rxbuf,excepted_endpoints,132
rxbuf,exceptions,12
rxbuf,hold_slack_ns,0.007139
rxbuf,max_delays_ns,2.9412
rxbuf,period_ns,0.9412
rxbuf,power_mw,111.799
rxbuf,setup_slack_ns,0.049055
rxbuf,synth_cells,9742
rxbuf,timed_endpoints,23906
rxbuf,wire_length_um,682589
rxbuf_lane,bench_drain_cycles,275
rxbuf_lane,bench_grant_latency_cycles,5
rxbuf_lane,cell_area_um2,1645
rxbuf_lane,core_area_um2,2974.83
rxbuf_lane,die_area_um2,2974.83
rxbuf_lane,excepted_endpoints,310
rxbuf_lane,exceptions,14
rxbuf_lane,hold_slack_ns,0.008147
rxbuf_lane,max_delays_ns,1.2412
rxbuf_lane,period_ns,0.9412
rxbuf_lane,power_mw,2.86741
rxbuf_lane,setup_slack_ns,0.143694
rxbuf_lane,synth_cells,8301
rxbuf_lane,timed_endpoints,10770
rxbuf_lane,wire_length_um,57073.5
