# file: hmu_func_900_slow.sdc
# expect: func_900/slow/setup/desc_data
s/-max 560 \[get_ports {desc_valid desc_data\[\*\]}\]/-max 760 [get_ports {desc_valid desc_data[*]}]/
