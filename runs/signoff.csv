name,figure,value
phe_engine,bench_cycles,73168
phe_engine,bench_cycles_per_well,1799
phe_engine,bench_loop_latency_cycles,8
phe_engine,bench_passes_per_level,6
phe_engine,bench_ring_latency_cycles,2
phe_engine,cell_area_um2,13006.9
phe_engine,core_area_um2,26595.4
phe_engine,cycles_per_well_at_4_lanes,1199.33
phe_engine,die_area_um2,27501.5
phe_engine,excepted_endpoints,1322
phe_engine,exceptions,11
phe_engine,hold_slack_ns,0.006331
phe_engine,max_delays_ns,0.833
phe_engine,period_ns,0.833
phe_engine,power_mw,54.7788
phe_engine,setup_slack_ns,0.017832
phe_engine,synth_cells,85293
phe_engine,timed_endpoints,61332
phe_engine,wire_length_um,445244
