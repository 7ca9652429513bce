name,figure,value
hmu,bench_miss_heavy_updates_per_kcycle,998.9
hmu,bench_updates_per_kcycle,998.8
hmu,cell_area_um2,8516.8
hmu,core_area_um2,27413.1
hmu,die_area_um2,28871.4
hmu,excepted_endpoints,1304
hmu,exceptions,26
hmu,hold_slack_ns,0.012379
hmu,max_delays_ns,1
hmu,period_ns,1.25
hmu,power_mw,49.7123
hmu,setup_slack_ns,0.045129
hmu,synth_cells,36034
hmu,timed_endpoints,42152
hmu,wire_length_um,449446
