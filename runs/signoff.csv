name,figure,value
phe_engine,bench_cycles,73168
phe_engine,bench_cycles_per_well,1799
phe_engine,bench_loop_latency_cycles,8
phe_engine,bench_passes_per_level,6
phe_engine,bench_ring_latency_cycles,2
phe_engine,cell_area_um2,14392.8
phe_engine,core_area_um2,28949.8
phe_engine,cycles_per_well_at_4_lanes,1199.33
phe_engine,die_area_um2,29894.9
phe_engine,excepted_endpoints,1322
phe_engine,exceptions,11
phe_engine,hold_slack_ns,0.004362
phe_engine,max_delays_ns,0.938
phe_engine,period_ns,0.938
phe_engine,power_mw,80.1052
phe_engine,setup_slack_ns,0.00606
phe_engine,synth_cells,87397
phe_engine,timed_endpoints,75198
phe_engine,wire_length_um,481850
