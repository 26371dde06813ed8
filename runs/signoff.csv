name,figure,value
bev_bank,bench_fused_per_kcycle,1000
bev_bank,bench_lanes,32
bev_bank,bench_latency_cycles,24
bev_bank,bench_latency_max_cycles,24
bev_bank,bench_latency_min_cycles,24
bev_bank,cell_area_um2,3142.65
bev_bank,core_area_um2,12866.3
bev_bank,die_area_um2,13374.7
bev_bank,excepted_endpoints,52
bev_bank,exceptions,3
bev_bank,hold_slack_ns,0.008096
bev_bank,period_ns,0.9434
bev_bank,power_mw,36.9154
bev_bank,setup_slack_ns,0.012022
bev_bank,synth_cells,21331
bev_bank,timed_endpoints,11136
bev_bank,wire_length_um,252450
bev_fuser,bench_fused_per_kcycle,1000
bev_fuser,bench_lanes,32
bev_fuser,bench_latency_cycles,24
bev_fuser,bench_latency_max_cycles,24
bev_fuser,bench_latency_min_cycles,24
bev_fuser,cell_area_um2,1554.29
bev_fuser,core_area_um2,79194.1
bev_fuser,die_area_um2,79534
bev_fuser,excepted_endpoints,312
bev_fuser,exceptions,14
bev_fuser,hold_slack_ns,0.008201
bev_fuser,latency_spread,0
bev_fuser,max_delays_ns,0.9434
bev_fuser,period_ns,0.9434
bev_fuser,power_mw,195.584
bev_fuser,setup_slack_ns,0.072392
bev_fuser,synth_cells,8726
bev_fuser,throughput_per_kcycle_at_32_lanes,1000
bev_fuser,timed_endpoints,17566
bev_fuser,wire_length_um,158020
bev_fuser_round_even,bench_fused_per_kcycle,1000
bev_fuser_round_even,bench_lanes,32
bev_fuser_round_even,bench_latency_cycles,24
bev_fuser_round_even,bench_latency_max_cycles,24
bev_fuser_round_even,bench_latency_min_cycles,24
bev_fuser_round_even,cell_area_um2,1697.02
bev_fuser_round_even,core_area_um2,79194.1
bev_fuser_round_even,die_area_um2,79534
bev_fuser_round_even,excepted_endpoints,312
bev_fuser_round_even,exceptions,14
bev_fuser_round_even,hold_slack_ns,0.008132
bev_fuser_round_even,latency_spread,0
bev_fuser_round_even,max_delays_ns,0.9434
bev_fuser_round_even,period_ns,0.9434
bev_fuser_round_even,power_mw,195.34
bev_fuser_round_even,setup_slack_ns,0.06951
bev_fuser_round_even,synth_cells,10151
bev_fuser_round_even,throughput_per_kcycle_at_32_lanes,1000
bev_fuser_round_even,timed_endpoints,17566
bev_fuser_round_even,wire_length_um,180156
bev_mapper,bench_fused_per_kcycle,1000
bev_mapper,bench_lanes,32
bev_mapper,bench_latency_cycles,24
bev_mapper,bench_latency_max_cycles,24
bev_mapper,bench_latency_min_cycles,24
bev_mapper,cell_area_um2,3901.01
bev_mapper,core_area_um2,6153.46
bev_mapper,die_area_um2,6531.84
bev_mapper,excepted_endpoints,0
bev_mapper,exceptions,2
bev_mapper,hold_slack_ns,0.008294
bev_mapper,period_ns,0.9434
bev_mapper,power_mw,15.5797
bev_mapper,setup_slack_ns,0.011433
bev_mapper,synth_cells,27396
bev_mapper,timed_endpoints,11798
bev_mapper,wire_length_um,145741
