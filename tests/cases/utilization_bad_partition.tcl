# Copy of the scan-inserted partition with 1,500 extra scan flops, about a channel's worth, which
# takes the starting utilization six points past the goal while the core stays the same.
read_db build/flow/corr_partition/scan.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

for {set index 0} {$index < 1500} {incr index} {
  odb::dbInst_create $block $master extra_flop_$index
}

file mkdir build/power/utilization_bad
write_db build/power/utilization_bad/scan.odb
