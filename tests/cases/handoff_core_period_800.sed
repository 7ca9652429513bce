# file: hmu_func_800_slow.sdc
# expect: func_800/slow/hand-off
s/^create_clock -name clk_core -period 1250 /create_clock -name clk_core -period 1111 /
