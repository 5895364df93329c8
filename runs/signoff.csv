name,figure,value
tse,bench_cycles,14415
tse,bench_latency_cycles,23
tse,bench_segments_per_station_cycle,2
tse,cell_area_um2,4628.04
tse,core_area_um2,65299.6
tse,die_area_um2,65722.9
tse,excepted_endpoints,246
tse,exceptions,10
tse,hold_slack_ns,0.005454
tse,max_delays_ns,0.891
tse,period_ns,0.891
tse,power_mw,115.317
tse,setup_slack_ns,0.002626
tse,synth_cells,26697
tse,timed_endpoints,23318
tse,wire_length_um,546729
tse_station,bench_cycles,14415
tse_station,bench_latency_cycles,23
tse_station,bench_segments_per_station_cycle,2
tse_station,cell_area_um2,4612.38
tse_station,core_area_um2,12598.6
tse_station,die_area_um2,13091.6
tse_station,excepted_endpoints,0
tse_station,exceptions,2
tse_station,hold_slack_ns,0.011813
tse_station,period_ns,0.891
tse_station,power_mw,25.667
tse_station,setup_slack_ns,0.029163
tse_station,synth_cells,25759
tse_station,timed_endpoints,24698
tse_station,wire_length_um,185251
