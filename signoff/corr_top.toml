include = "signoff/corr_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/corr_top/synth.v"
odb = "build/flow/corr_top/final.odb"
gds = "build/flow/corr_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/corr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "corr_partition"
lef = "build/flow/corr_partition/corr_partition.lef"
gds = "build/flow/corr_partition/final.gds"
lib = { slow = "build/flow/corr_partition/corr_partition_slow.lib", typical = "build/flow/corr_partition/corr_partition_typ.lib", fast = "build/flow/corr_partition/corr_partition_fast.lib" }

# PORT BUDGETS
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
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 10.3]

[[timing.port]]
name = ["s_axi_*", "epoch_strobe", "irq"]
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched after placement"
