# CLOCKS
# The tester drives every clock port at 25 MHz while the chains shift, all with the same edges.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# Shift mode forces every clock gate open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The reset ports are held inactive by the tester, so a shifted pattern never resets a domain.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n rst_sample_n}]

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

# scan chains, with a quarter of the tester period outside, chain 38 on clk_axi and chain 39 on clk_sample
set_input_delay {*}$core -max 10.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$axi -max 10.0 [get_ports {scan_in[38]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[38]}]
set_output_delay {*}$axi -max 10.0 [get_ports {scan_out[38]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[38]}]
set_input_delay {*}$sample -max 10.0 [get_ports {scan_in[39]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[39]}]
set_output_delay {*}$sample -max 10.0 [get_ports {scan_out[39]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[39]}]

# SAMPLE FIFO CROSSING
# The FIFO paths between clk_sample and clk_core keep their functional bound and lose their hold
# check, as in functional mode. While shifting, the scan enable masks them at every scan flop.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Read pointer back to the write side, bounded like the write pointer.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Hold has no meaning between asynchronous clocks, and the bounds above stay in force.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Same for the read pointer direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
