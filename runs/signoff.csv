name,figure,value
hmu,bench_miss_heavy_updates_per_kcycle,999
hmu,bench_updates_per_kcycle,998.9
hmu,cell_area_um2,9489.38
hmu,core_area_um2,28194.3
hmu,die_area_um2,29672.9
hmu,excepted_endpoints,1251
hmu,exceptions,26
hmu,hold_slack_ns,0.004545
hmu,max_delays_ns,1
hmu,period_ns,1.25
hmu,power_mw,48.9483
hmu,setup_slack_ns,0.164241
hmu,synth_cells,37916
hmu,timed_endpoints,50482
hmu,wire_length_um,513898
hmu_900,bench_miss_heavy_updates_per_kcycle,998.1
hmu_900,bench_updates_per_kcycle,999.3
hmu_900,cell_area_um2,9489.38
hmu_900,core_area_um2,28194.3
hmu_900,die_area_um2,29672.9
hmu_900,excepted_endpoints,1251
hmu_900,exceptions,26
hmu_900,hold_slack_ns,0.004545
hmu_900,max_delays_ns,1
hmu_900,period_ns,1.111
hmu_900,power_mw,51.9189
hmu_900,setup_slack_ns,0.025241
hmu_900,synth_cells,37916
hmu_900,timed_endpoints,50482
hmu_900,wire_length_um,513898
