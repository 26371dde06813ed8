name,figure,value
bev_mapper,bench_fused_per_kcycle,1000
bev_mapper,bench_lanes,32
bev_mapper,bench_latency_cycles,24
bev_mapper,bench_latency_max_cycles,24
bev_mapper,bench_latency_min_cycles,24
bev_mapper,cell_area_um2,3900.65
bev_mapper,core_area_um2,6153.46
bev_mapper,die_area_um2,6531.84
bev_mapper,excepted_endpoints,0
bev_mapper,exceptions,2
bev_mapper,hold_slack_ns,0.006256
bev_mapper,period_ns,0.9434
bev_mapper,power_mw,15.5786
bev_mapper,setup_slack_ns,0.010803
bev_mapper,synth_cells,27396
bev_mapper,timed_endpoints,11798
bev_mapper,wire_length_um,145733
