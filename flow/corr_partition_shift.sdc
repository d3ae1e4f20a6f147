# CLOCK
# The tester drives the clock at 25 MHz while the chains shift.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode forces every clock gate open through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The top bypasses its reset synchronizer in test mode, so the partition reset stays inactive while shifting.
set_case_analysis 1 [get_ports rst_core_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# scan chains, with a quarter of the tester period outside
set_input_delay {*}$core -max 10.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# functional ports against the tester clock
set func_in [get_ports -filter "direction == input" {sample_* cfg_* mem_*}]
set func_out [get_ports -filter "direction == output" {cfg_* mem_* dump_*}]
set_input_delay {*}$core -max 2.5 $func_in
set_input_delay {*}$core -min 0.0 $func_in
set_output_delay {*}$core -max 2.5 $func_out
set_output_delay {*}$core -min 0.0 $func_out
