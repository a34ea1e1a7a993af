name,figure,value
drumlin_tas,bench_full_rate_pct,100
drumlin_tas,bench_idle_end_ns,5775
drumlin_tas,bench_idle_start_ns,2449
drumlin_tas,bench_load_end_ns,58997
drumlin_tas,bench_load_start_ns,9101
drumlin_tas,bench_release_latency_cycles,10
drumlin_tas,cell_area_um2,347432
drumlin_tas,core_area_um2,7.06927e+06
drumlin_tas,die_area_um2,7.06927e+06
drumlin_tas,excepted_endpoints,5208
drumlin_tas,exceptions,12
drumlin_tas,hold_slack_ns,0.029789
drumlin_tas,max_delays_ns,8
drumlin_tas,period_ns,8.316
drumlin_tas,power_mw,94.9052
drumlin_tas,setup_slack_ns,0.157998
drumlin_tas,synth_cells,15748
drumlin_tas,timed_endpoints,17444
drumlin_tas,wire_length_um,1.31968e+06
tas_station,bench_full_rate_pct,100
tas_station,bench_idle_end_ns,5775
tas_station,bench_idle_start_ns,2449
tas_station,bench_load_end_ns,58997
tas_station,bench_load_start_ns,9101
tas_station,bench_release_latency_cycles,10
tas_station,cell_area_um2,557741
tas_station,core_area_um2,1.52179e+06
tas_station,die_area_um2,1.52179e+06
tas_station,excepted_endpoints,4858
tas_station,exceptions,16
tas_station,hold_slack_ns,0.046003
tas_station,max_delays_ns,8
tas_station,period_ns,8.316
tas_station,power_mw,19.9507
tas_station,setup_slack_ns,0.273401
tas_station,synth_cells,20276
tas_station,timed_endpoints,22890
tas_station,wire_length_um,1.9129e+06
