kind = "block"
kit = "asap7"
# twice the planned 50,000 placed cells
cells = 100000

[timing]
# crossings and reset inputs, one fabric period
max_delay_ns = 1.0
max_slew_ns = 0.080

# the DDR5-7200 grade, an eighth of its data rate
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# record stream
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# descriptor stream, the same flight across the controller at both grades
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[limits]
ir_drop_pct = 2
clock_slew_ps = 50
# 10% for a typical-only view plus 6% end of life
typical_view_derate_percent = 16

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# updates per 1,000 core cycles in the workload run
[[goal]]
figure = "bench_updates_per_kcycle"
min = 990

# outline: 52% starting utilization at an aspect ratio of 1.25:1; with
# candidate lists of 32 entries the synthesized cells and macros take
# 14,675.5 um2, which gives a die of 192.132 x 154.44 um, 29,673 um2,
# kept at both grades so that the controller top takes either
[[goal]]
figure = "die_area_um2"
max = 29700
