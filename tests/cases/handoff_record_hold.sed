# file: hmu_func_fast.sdc
# expect: func/fast/hand-off
s/-min 0 \[get_ports {rec_valid rec_data\[\*\]}\]/-min 5 [get_ports {rec_valid rec_data[*]}]/
