# file: rtl/hmu_relink_fifo.sv
# expect: assertions/1.111/test=resets,seed=8
s/disable iff (checks_off) count/disable iff (rst !== 1'b0) count/
