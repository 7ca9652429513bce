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
hmu_eco,bench_miss_heavy_updates_per_kcycle,998.9
hmu_eco,bench_updates_per_kcycle,998.8
hmu_eco,cell_area_um2,9378.25
hmu_eco,core_area_um2,28194.3
hmu_eco,die_area_um2,29672.9
hmu_eco,excepted_endpoints,1251
hmu_eco,exceptions,26
hmu_eco,hold_slack_ns,0.002731
hmu_eco,max_delays_ns,1
hmu_eco,period_ns,1.25
hmu_eco,power_mw,48.5993
hmu_eco,setup_slack_ns,0.024744
hmu_eco,standard_cell_power_mw,6.24358
hmu_eco,synth_cells,37952
hmu_eco,timed_endpoints,49278
hmu_eco,wire_length_um,502445
