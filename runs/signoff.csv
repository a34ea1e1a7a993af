name,figure,value
tas_station,bench_full_rate_pct,100
tas_station,bench_idle_end_ns,5775
tas_station,bench_idle_start_ns,2449
tas_station,bench_load_end_ns,58997
tas_station,bench_load_start_ns,9101
tas_station,bench_release_latency_cycles,10
tas_station,cell_area_um2,559563
tas_station,core_area_um2,1.52179e+06
tas_station,die_area_um2,1.52179e+06
tas_station,excepted_endpoints,4768
tas_station,exceptions,16
tas_station,hold_slack_ns,0.046185
tas_station,max_delays_ns,8
tas_station,period_ns,8.316
tas_station,power_mw,23.0052
tas_station,setup_slack_ns,0.169213
tas_station,synth_cells,20268
tas_station,timed_endpoints,22721
tas_station,wire_length_um,1.89614e+06
