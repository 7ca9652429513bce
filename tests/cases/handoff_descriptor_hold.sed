# file: hmu_func_900_fast.sdc
# expect: func_900/fast/hold/desc_data
s/-min 0 \[get_ports {desc_valid desc_data\[\*\]}\]/-min -40 [get_ports {desc_valid desc_data[*]}]/
