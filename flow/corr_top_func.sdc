# CLOCKS
create_clock -name clk_core -period 7.35 -waveform {0 3.675} [get_ports clk_core]
# clk_axi is clk_core divided by two outside the block, with rising edges aligned at the pins, so both
# clocks start at time zero and every path between them is timed as a single-cycle path.
create_clock -name clk_axi -period 14.70 -waveform {0 7.35} [get_ports clk_axi]
create_clock -name clk_sample -period 29.41 [get_ports clk_sample]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The chip may deliver clk_axi up to 0.10 ns early or late against clk_core at the pins. An
# inter-clock uncertainty replaces the clocks' own for that pair, so it is the common figure plus
# the pin skew, in both directions.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -setup 0.32
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -setup 0.32
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -hold 0.15
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -hold 0.15

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The sky130 reference memories have a typical view only, so they are derated 10% each way.
set typical_only [get_lib_cells -quiet */sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# MODE
# Functional mode holds the test controls low, so clock gates follow their enables and reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, and only shift mode times the scan path.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The sky130 reference reads this file too, with the buffer of its own library.
set port_driver sg13g2_buf_4
if {![llength [get_lib_cells -quiet */$port_driver]]} {
  set port_driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set sample [at_mean_arrival clk_sample]

# samples, west edge
set_input_delay {*}$sample -max 10.3 [get_ports {sample_i* sample_q*}]
set_input_delay {*}$sample -min 0.0 [get_ports {sample_i* sample_q*}]

# register bus, epoch strobe and interrupt, north edge
set axi_in [get_ports -filter "direction == input" {s_axi_* epoch_strobe}]
set axi_out [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$axi -max 6.6 $axi_in
set_input_delay {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max 6.6 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# result stream, east edge
set_input_delay {*}$core -max 3.7 [get_ports result_ready]
set_input_delay {*}$core -min 0.0 [get_ports result_ready]
set_output_delay {*}$core -max 3.7 [get_ports {result_data* result_valid result_last}]
set_output_delay {*}$core -min 0.0 [get_ports {result_data* result_valid result_last}]

# test ports, with chain 38 on clk_axi and chain 39 on clk_sample
set_input_delay {*}$core -max 2.5 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$axi -max 2.5 [get_ports {scan_in[38]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[38]}]
set_output_delay {*}$axi -max 2.5 [get_ports {scan_out[38]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[38]}]
set_input_delay {*}$sample -max 2.5 [get_ports {scan_in[39]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[39]}]
set_output_delay {*}$sample -max 2.5 [get_ports {scan_out[39]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[39]}]

# RESETS
# Each reset port is asserted without a clock and reaches only reset synchronizers, so it is bounded
# as an asynchronous input within one clk_core period. The zero input delays only give each port
# the clock of its own domain, and the bound replaces their setup checks. They take the clocks
# without reference pins, because the bound counts from the pin and not from the tree.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_axi 0.0 [get_ports rst_axi_n]
set_input_delay -clock clk_sample 0.0 [get_ports rst_sample_n]
set_max_delay 7.35 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n rst_sample_n}]
# Asynchronous inputs have no hold relation to any clock, and the bound above stays in force.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_sample_n}]

# SAMPLE FIFO CROSSING
# clk_sample is asynchronous to clk_core, and its only paths to it are the FIFO: the Gray pointers
# into their two-stage synchronizers and the FIFO words read under the synchronized pointer.
# Each direction is bounded by one clk_core period, without clock latency, so that the pointer bits
# skew by less than a read cycle.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Read pointer back to the write side, bounded like the write pointer.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Hold has no meaning between asynchronous clocks, and the bounds above stay in force.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Same for the read pointer direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
