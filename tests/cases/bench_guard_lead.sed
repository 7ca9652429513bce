# file: tb/hmu_tb.sv
# expect: negative delay
s/^    lead = int'(\$ceil((BEFORE_POP\[10\] + 0.2) \/ measured_period()));$/    lead = 5;/
