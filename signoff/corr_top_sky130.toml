include = "signoff/corr_top_sky130.limits.toml"
design = "designs/corr_top_sky130.json"

[files]
synth = "build/flow/corr_top_sky130/synth.v"

[[mode]]
name = "func"
sdc = ["flow/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/corr_top_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# CLOCKS
# The reference keeps the IHP build's clocks, so both kits run the same bench at the same rates.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 14.70
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 29.41
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# PORT BUDGETS
[[timing.port]]
name = "sample_*"
input_ns = [0.0, 10.3]

[[timing.port]]
name = ["s_axi_*", "epoch_strobe", "irq"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "result_*"
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the reference netlist keeps the declared scan ports unstitched"
