# clocks
# the core period is the grade's, 1111 ps at 900 MHz or 1250 ps at 800 MHz,
# given by the configuration or the make call that reads this file
create_clock -name clk_core -period $::env(CLK_CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_fabric -period 1000 [get_ports clk_fabric]

set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# scan shift is off in functional mode, which also holds the clock gates'
# test inputs low and lets the macros see their enables
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.89 -cell_delay
set_timing_derate -late 1.11 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry 10% for the missing
# corner on top of the 6% for end of life
set_timing_derate -early 0.84 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.16 -cell_delay [get_lib_cells */fakeram_*]

# transition limits
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]

# record stream, fabric clock
set record_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$fabric_arrival -max 400 $record_inputs
set_input_delay {*}$fabric_arrival -min 0 $record_inputs
set_output_delay {*}$fabric_arrival -max 400 [get_ports rec_ready]
set_output_delay {*}$fabric_arrival -min 0 [get_ports rec_ready]

# descriptor stream, core clock
set_input_delay {*}$core_arrival -max 560 [get_ports desc_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports desc_ready]
set descriptor_outputs [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_arrival -max 560 $descriptor_outputs
set_output_delay {*}$core_arrival -min 0 $descriptor_outputs

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# the chains carry data only in shift mode, which gives the scan ports their
# budgets; once they are stitched, the scan flops keep their scan input
# checks with scan_en low, so a bound of one fabric period keeps the scan
# ports timed here
if {[llength [get_fanout -from $scan_inputs -endpoints_only]]} {
  set_max_delay 1000 -from $scan_inputs
  set_max_delay 1000 -to $scan_outputs
}

# fabric to core crossings
set fabric_launch [get_cells {u_ingress.u_fifo.write_gray[*]* u_ingress.fabric_reset_flag* u_ingress.hold_ack$*}]
set core_first_stages [get_cells {u_ingress.u_fifo.u_write_sync.stage[0]* u_ingress.u_fabric_reset_flag_sync.stage[0]* u_ingress.u_hold_ack_sync.stage[0]*}]
set fifo_words [get_cells {u_ingress.u_fifo.g_entry[*].word[*]*}]
set beat_registers [get_cells {u_ingress.beat_data[*]* u_ingress.beat_valid* u_ingress.beat_slot*}]

# the Gray write pointer and the reset handshake flags enter two-flop
# synchronizers; the clocks are asynchronous, so the path is bounded to one
# fabric period instead of timed against an arbitrary edge pair
set_max_delay 1000 -ignore_clock_latency -from $fabric_launch -to $core_first_stages
set_false_path -hold -from $fabric_launch -to $core_first_stages

# FIFO words are read by the core only after the synchronized write pointer
# covers them, so they are stable when the beat register loads; the bound
# keeps the word within one fabric period of the pointer that qualifies it
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $beat_registers
set_false_path -hold -from $fifo_words -to $beat_registers

# core to fabric crossings
set core_launch [get_cells {u_ingress.u_fifo.read_gray[*]* u_ingress.core_reset_flag* u_ingress.core_hold$*}]
set fabric_first_stages [get_cells {u_ingress.u_fifo.u_read_sync.stage[0]* u_ingress.u_core_reset_flag_sync.stage[0]* u_ingress.u_core_hold_sync.stage[0]*}]

# the Gray read pointer, the core reset flag and the core hold enter
# two-flop synchronizers on the fabric side, bounded like the other direction
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to $fabric_first_stages
set_false_path -hold -from $core_launch -to $fabric_first_stages

# reset inputs
set core_reset_stage [get_cells {u_ingress.u_core_reset.u_sync.stage[0]*}]
set fabric_reset_stage [get_cells {u_ingress.u_fabric_reset.u_sync.stage[0]*}]

# the reset pins are asynchronous to both clocks and go straight into their
# own synchronizers; the bound keeps the pin-to-flop wire within one period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_stage
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_fabric_n] -to $fabric_reset_stage
set_false_path -hold -from [get_ports rst_fabric_n] -to $fabric_reset_stage
