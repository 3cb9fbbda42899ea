name,figure,value
rme,bench_copy_beats_per_kcycle,994
rme,bench_lookup_latency_cycles,5
rme,cell_area_um2,8952.02
rme,core_area_um2,33059.6
rme,die_area_um2,33861
rme,excepted_endpoints,12906
rme,exceptions,16
rme,hold_slack_ns,0.004585
rme,max_delays_ns,11.176
rme,period_ns,1.176
rme,power_mw,126.555
rme,setup_slack_ns,0.006144
rme,synth_cells,50882
rme,timed_endpoints,52258
rme,wire_length_um,566062
