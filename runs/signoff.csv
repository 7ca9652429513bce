name,figure,value
hmu,bench_miss_heavy_updates_per_kcycle,998.9
hmu,bench_updates_per_kcycle,998.8
hmu,cell_area_um2,9378.25
hmu,core_area_um2,28194.3
hmu,die_area_um2,29672.9
hmu,excepted_endpoints,1251
hmu,exceptions,26
hmu,hold_slack_ns,0.002731
hmu,max_delays_ns,1
hmu,period_ns,1.25
hmu,power_mw,48.5986
hmu,setup_slack_ns,0.024744
hmu,synth_cells,38080
hmu,timed_endpoints,49276
hmu,wire_length_um,502269
