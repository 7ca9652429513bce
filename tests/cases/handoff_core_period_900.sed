# file: hmu_func_900_fast.sdc
# expect: func_900/fast/period
s/^create_clock -name clk_core -period 1111 /create_clock -name clk_core -period 1250 /
