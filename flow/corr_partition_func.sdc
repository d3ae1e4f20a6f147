# CLOCK
create_clock -name clk_core -period 7.35 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the test controls low, so clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, and only shift mode times the scan path.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# samples and epoch marker from the fan-out register at the spine centre
set_input_delay {*}$core -max 1.5 [get_ports sample_*]
set_input_delay {*}$core -min 0.0 [get_ports sample_*]

# channel registers, to and from the register block in the north strip
set cfg_in [get_ports -filter "direction == input" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$core -max 2.5 $cfg_in
set_input_delay {*}$core -min 0.0 $cfg_in
set_output_delay {*}$core -max 2.5 $cfg_out
set_output_delay {*}$core -min 0.0 $cfg_out
# The request is decoded in the top from the epoch path's blackout count and reaches the farthest
# partition about 4.0 ns after the mean clock arrival (flat timing of run 41), and inside the
# partition it feeds the root gate's enable flop through the request logic. Its budget is that
# arrival with 0.5 ns for the top's layout to move; the later value overrides the one above.
set_input_delay {*}$core -max 4.5 [get_ports cfg_req]

# dump memory reads from the estimator and the register window
set mem_in [get_ports -filter "direction == input" mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 2.5 $mem_in
set_input_delay {*}$core -min 0.0 $mem_in
set_output_delay {*}$core -max 2.5 $mem_out
set_output_delay {*}$core -min 0.0 $mem_out

# dump status to the estimator
set_output_delay {*}$core -max 2.2 [get_ports dump_*]
set_output_delay {*}$core -min 0.0 [get_ports dump_*]

# test ports
set_input_delay {*}$core -max 2.5 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 2.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# RESET
# The top asserts rst_core_n without a clock, so the port is bounded as an asynchronous input.
# The 5.0 ns bound leaves the top about 2.1 ns of the period for its synchronizer and wire. The
# zero input delay only gives the port a clock, and the bound replaces its setup check. It takes
# the clock without a reference pin, because the bound counts from the pin and not from the tree.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold relation to clk_core, and the bound above stays in force.
set_false_path -hold -from [get_ports rst_core_n]
