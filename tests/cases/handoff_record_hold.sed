# file: hmu_func_900_fast.sdc
# expect: func_900/fast/hand-off
s/-min 0 \[get_ports {rec_valid rec_data\[\*\]}\]/-min 5 [get_ports {rec_valid rec_data[*]}]/
