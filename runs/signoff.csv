name,figure,value
phe_engine,bench_cycles,73168
phe_engine,bench_cycles_per_well,1799
phe_engine,bench_loop_latency_cycles,8
phe_engine,bench_passes_per_level,6
phe_engine,bench_ring_latency_cycles,2
phe_engine,cell_area_um2,13004.2
phe_engine,core_area_um2,26595.4
phe_engine,cycles_per_well_at_4_lanes,1199.33
phe_engine,die_area_um2,27501.5
phe_engine,excepted_endpoints,1322
phe_engine,exceptions,11
phe_engine,hold_slack_ns,0.00805
phe_engine,max_delays_ns,0.833
phe_engine,period_ns,0.833
phe_engine,power_mw,54.2983
phe_engine,setup_slack_ns,0.015296
phe_engine,synth_cells,85681
phe_engine,timed_endpoints,61336
phe_engine,wire_length_um,445115
phe_engine_l4,bench_cycles,51088
phe_engine_l4,bench_cycles_per_well,1247
phe_engine_l4,bench_loop_latency_cycles,8
phe_engine_l4,bench_passes_per_level,4
phe_engine_l4,bench_ring_latency_cycles,2
phe_engine_l4,cell_area_um2,15804.2
phe_engine_l4,core_area_um2,31552.7
phe_engine_l4,die_area_um2,32539.1
phe_engine_l4,excepted_endpoints,1322
phe_engine_l4,exceptions,11
phe_engine_l4,hold_slack_ns,0.0071
phe_engine_l4,max_delays_ns,0.833
phe_engine_l4,period_ns,0.833
phe_engine_l4,power_mw,64.3486
phe_engine_l4,setup_slack_ns,0.019413
phe_engine_l4,synth_cells,104565
phe_engine_l4,timed_endpoints,73458
phe_engine_l4,wire_length_um,536179
phe_engine_l4_eco1,bench_cycles,51088
phe_engine_l4_eco1,bench_cycles_per_well,1247
phe_engine_l4_eco1,bench_loop_latency_cycles,8
phe_engine_l4_eco1,bench_passes_per_level,4
phe_engine_l4_eco1,bench_ring_latency_cycles,2
phe_engine_l4_eco1,cell_area_um2,15743.9
phe_engine_l4_eco1,core_area_um2,31552.7
phe_engine_l4_eco1,die_area_um2,32539.1
phe_engine_l4_eco1,excepted_endpoints,1322
phe_engine_l4_eco1,exceptions,11
phe_engine_l4_eco1,hold_slack_ns,0.010048
phe_engine_l4_eco1,max_delays_ns,0.833
phe_engine_l4_eco1,period_ns,0.833
phe_engine_l4_eco1,power_mw,64.9788
phe_engine_l4_eco1,setup_slack_ns,0.019759
phe_engine_l4_eco1,synth_cells,104186
phe_engine_l4_eco1,timed_endpoints,73454
phe_engine_l4_eco1,wire_length_um,547056
