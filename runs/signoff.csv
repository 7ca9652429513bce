name,figure,value
hmu,bench_miss_heavy_updates_per_kcycle,998.9
hmu,bench_updates_per_kcycle,998.8
hmu,cell_area_um2,8156.14
hmu,core_area_um2,27413.1
hmu,die_area_um2,28871.4
hmu,excepted_endpoints,1251
hmu,exceptions,26
hmu,hold_slack_ns,0.004193
hmu,max_delays_ns,1
hmu,period_ns,1.25
hmu,power_mw,48.1914
hmu,setup_slack_ns,0.025197
hmu,synth_cells,33493
hmu,timed_endpoints,42532
hmu,wire_length_um,436467
