read_db $::env(LEVEL_DIR)/place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FUNC)

# The clock port's driving cell would be counted into every arc of the model, so the clock
# gets an ideal edge here instead.
set_input_transition 0 [get_ports clk_core]
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/corr_partition.lef
write_timing_model -library_name corr_partition_slow -cell_name corr_partition $::env(LEVEL_DIR)/corr_partition_slow.lib
