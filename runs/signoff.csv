name,figure,value
dve_engine,bench_cycles,9190
dve_engine,bench_feed_end_ns,3345.6
dve_engine,bench_feed_start_ns,1048.8
dve_engine,bench_samples_per_cycle,8
dve_engine,cell_area_um2,3182.92
dve_engine,core_area_um2,10450.9
dve_engine,die_area_um2,10917.5
dve_engine,excepted_endpoints,726
dve_engine,exceptions,14
dve_engine,hold_slack_ns,0.005315
dve_engine,max_delays_ns,1.122
dve_engine,period_ns,1.122
dve_engine,power_mw,23.3409
dve_engine,setup_slack_ns,0.044453
dve_engine,synth_cells,15898
dve_engine,timed_endpoints,37296
dve_engine,wire_length_um,178226
