name,figure,value
rxbuf_lane,bench_drain_cycles,275
rxbuf_lane,bench_grant_latency_cycles,5
rxbuf_lane,cell_area_um2,1645
rxbuf_lane,core_area_um2,2974.83
rxbuf_lane,die_area_um2,2974.83
rxbuf_lane,excepted_endpoints,310
rxbuf_lane,exceptions,14
rxbuf_lane,hold_slack_ns,0.00814
rxbuf_lane,max_delays_ns,1.2412
rxbuf_lane,period_ns,0.9412
rxbuf_lane,power_mw,2.86744
rxbuf_lane,setup_slack_ns,0.143797
rxbuf_lane,synth_cells,8301
rxbuf_lane,timed_endpoints,10770
rxbuf_lane,wire_length_um,57056.3
