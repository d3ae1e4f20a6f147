include = "signoff/corr_partition.limits.toml"
design = "designs/corr_partition.json"

[files]
synth = "build/flow/corr_partition/synth.v"
odb = "build/flow/corr_partition/final.odb"
gds = "build/flow/corr_partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/corr_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/corr_partition_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CROSSINGS
# The partition has no reset synchronizer of its own. The top's reset control asserts and releases
# rst_core_n on clk_core edges, so the port is a clk_core signal that the partition SDC bounds as
# an asynchronous input.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["func"]
reason = "synchronized to clk_core for assertion and release in the top's reset control, which the top's own crossings check judges"

# PORT BUDGETS
# Derived from the top floorplan in the physical design notes.
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["cfg_*", "mem_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "dump_*"
modes = ["func"]
output_ns = [0.0, 2.2]

# cfg_req reaches the farthest partition about 4.0 ns after the mean clock arrival (physical
# design notes, Partition port budgets).
[[timing.port]]
name = "cfg_req"
modes = ["func"]
input_ns = [0.0, 4.5]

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
name = ["sample_*", "cfg_*", "mem_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "dump_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and chains are stitched after placement"
