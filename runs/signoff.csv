name,figure,value
vbr_engine,bench_latency_cycles,48
vbr_engine,bench_machines_per_lane,2
vbr_engine,bench_step_cycles,888
vbr_engine,bench_traffic_end_ns,93863
vbr_engine,bench_traffic_start_ns,77959
vbr_engine,cell_area_um2,6869
vbr_engine,core_area_um2,21233.6
vbr_engine,die_area_um2,22538.8
vbr_engine,excepted_endpoints,14188
vbr_engine,exceptions,21
vbr_engine,hold_slack_ns,0.009462
vbr_engine,max_delays_ns,11.111
vbr_engine,period_ns,1.111
vbr_engine,power_mw,36.253
vbr_engine,setup_slack_ns,0.038054
vbr_engine,synth_cells,45248
vbr_engine,timed_endpoints,38394
vbr_engine,wire_length_um,490298
