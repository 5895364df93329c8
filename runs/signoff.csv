name,figure,value
tse,bench_cycles,14415
tse,bench_latency_cycles,23
tse,bench_segments_per_station_cycle,2
tse,cell_area_um2,4471.73
tse,core_area_um2,73997.6
tse,die_area_um2,74491
tse,excepted_endpoints,246
tse,exceptions,10
tse,hold_slack_ns,0.002672
tse,max_delays_ns,0.891
tse,period_ns,0.891
tse,power_mw,119.768
tse,setup_slack_ns,0.010046
tse,synth_cells,26589
tse,timed_endpoints,23318
tse,wire_length_um,471353
tse_eco,bench_cycles,14415
tse_eco,bench_latency_cycles,23
tse_eco,bench_segments_per_station_cycle,2
tse_eco,cell_area_um2,4468.71
tse_eco,core_area_um2,73997.6
tse_eco,die_area_um2,74491
tse_eco,excepted_endpoints,246
tse_eco,exceptions,10
tse_eco,hold_slack_ns,0.008878
tse_eco,max_delays_ns,0.891
tse_eco,period_ns,0.891
tse_eco,power_mw,119.738
tse_eco,setup_slack_ns,0.009169
tse_eco,synth_cells,26653
tse_eco,timed_endpoints,23318
tse_eco,wire_length_um,471328
tse_station,bench_cycles,14415
tse_station,bench_latency_cycles,23
tse_station,bench_segments_per_station_cycle,2
tse_station,cell_area_um2,5598.49
tse_station,core_area_um2,14433.4
tse_station,die_area_um2,14950
tse_station,excepted_endpoints,0
tse_station,exceptions,2
tse_station,hold_slack_ns,0.010582
tse_station,period_ns,0.891
tse_station,power_mw,26.9314
tse_station,setup_slack_ns,0.014143
tse_station,synth_cells,32926
tse_station,timed_endpoints,26818
tse_station,wire_length_um,286102
