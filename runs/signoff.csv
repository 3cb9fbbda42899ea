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
rme_capture,bench_copy_beats_per_kcycle,994
rme_capture,bench_lookup_latency_cycles,5
rme_capture,cell_area_um2,8996.71
rme_capture,core_area_um2,33059.6
rme_capture,die_area_um2,33861
rme_capture,excepted_endpoints,22759
rme_capture,exceptions,20
rme_capture,hold_slack_ns,0.00491
rme_capture,max_delays_ns,11.176
rme_capture,period_ns,1.176
rme_capture,power_mw,126.664
rme_capture,setup_slack_ns,0.006111
rme_capture,synth_cells,51169
rme_capture,timed_endpoints,90356
rme_capture,wire_length_um,579424
rme_ecc_priority,bench_copy_beats_per_kcycle,994
rme_ecc_priority,bench_lookup_latency_cycles,5
rme_ecc_priority,cell_area_um2,9250.76
rme_ecc_priority,core_area_um2,33059.6
rme_ecc_priority,die_area_um2,33861
rme_ecc_priority,excepted_endpoints,22759
rme_ecc_priority,exceptions,20
rme_ecc_priority,hold_slack_ns,0.004891
rme_ecc_priority,max_delays_ns,11.176
rme_ecc_priority,period_ns,1.176
rme_ecc_priority,power_mw,126.667
rme_ecc_priority,setup_slack_ns,0.00685
rme_ecc_priority,synth_cells,51182
rme_ecc_priority,timed_endpoints,90356
rme_ecc_priority,wire_length_um,581996
rme_error_log,bench_copy_beats_per_kcycle,994
rme_error_log,bench_lookup_latency_cycles,5
rme_error_log,cell_area_um2,8996.71
rme_error_log,core_area_um2,33059.6
rme_error_log,die_area_um2,33861
rme_error_log,excepted_endpoints,13006
rme_error_log,exceptions,16
rme_error_log,hold_slack_ns,0.00491
rme_error_log,max_delays_ns,11.176
rme_error_log,period_ns,1.176
rme_error_log,power_mw,126.664
rme_error_log,setup_slack_ns,0.006111
rme_error_log,synth_cells,51169
rme_error_log,timed_endpoints,52458
rme_error_log,wire_length_um,579424
rme_release_2,bench_copy_beats_per_kcycle,994
rme_release_2,bench_lookup_latency_cycles,5
rme_release_2,cell_area_um2,9290.32
rme_release_2,core_area_um2,33059.6
rme_release_2,die_area_um2,33861
rme_release_2,excepted_endpoints,22853
rme_release_2,exceptions,20
rme_release_2,hold_slack_ns,0.004913
rme_release_2,max_delays_ns,11.176
rme_release_2,period_ns,1.176
rme_release_2,power_mw,126.874
rme_release_2,setup_slack_ns,0.006295
rme_release_2,synth_cells,51141
rme_release_2,timed_endpoints,90527
rme_release_2,wire_length_um,583628
rme_spares,bench_copy_beats_per_kcycle,994
rme_spares,bench_lookup_latency_cycles,5
rme_spares,cell_area_um2,9250.76
rme_spares,core_area_um2,33059.6
rme_spares,die_area_um2,33861
rme_spares,excepted_endpoints,22759
rme_spares,exceptions,20
rme_spares,hold_slack_ns,0.004847
rme_spares,max_delays_ns,11.176
rme_spares,period_ns,1.176
rme_spares,power_mw,126.667
rme_spares,setup_slack_ns,0.006839
rme_spares,synth_cells,51169
rme_spares,timed_endpoints,90356
rme_spares,wire_length_um,581694
