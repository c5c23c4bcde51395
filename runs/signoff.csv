name,figure,value
dve,bench_cycles,9190
dve,bench_feed_end_ns,3345.6
dve,bench_feed_start_ns,1048.8
dve,bench_samples_per_cycle,8
dve,cell_area_um2,9285.62
dve,core_area_um2,126143
dve,die_area_um2,127917
dve,excepted_endpoints,5700
dve,exceptions,20
dve,hold_slack_ns,0.003251
dve,max_delays_ns,31.122
dve,period_ns,1.122
dve,power_mw,206.134
dve,setup_slack_ns,0.007111
dve,synth_cells,29195
dve,timed_endpoints,128100
dve,wire_length_um,689366
dve_engine,bench_cycles,9190
dve_engine,bench_feed_end_ns,3345.6
dve_engine,bench_feed_start_ns,1048.8
dve_engine,bench_samples_per_cycle,8
dve_engine,cell_area_um2,3312.3
dve_engine,core_area_um2,11884.2
dve_engine,die_area_um2,12373.2
dve_engine,excepted_endpoints,726
dve_engine,exceptions,14
dve_engine,hold_slack_ns,0.006536
dve_engine,max_delays_ns,1.122
dve_engine,period_ns,1.122
dve_engine,power_mw,24.1603
dve_engine,setup_slack_ns,0.075936
dve_engine,synth_cells,16512
dve_engine,timed_endpoints,37296
dve_engine,wire_length_um,185568
