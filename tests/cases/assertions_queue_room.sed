# file: rtl/hmu_table_bank.sv
# expect: assertions/1.111/test=one_bank,seed=4
s/^  assign room = (writers < (POSITION_W + 1)'(DEPTH));$/  assign room = 1'b1;/
