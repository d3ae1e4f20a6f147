set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/final.odb
# The session's one corner is defined by name, because read_extracted reads the SPEF for a named
# corner. Left undefined, the corner's scene is not found (STA-0107).
define_corners $::env(CORNERS)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/slack.tcl
# The corner's extracted capacitance is scaled as in the ECO and final stages (flow/slack.tcl).
read_extracted $::env(LEVEL_DIR)/final.spef

# Each corner's view is written in a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold misses at the top. The
# clock port's driving cell would be counted into every arc of the model, so the clock gets an
# ideal edge here instead.
set corner [lindex $corners 0]
set_input_transition 0 [get_ports clk_core]
write_timing_model -library_name corr_partition_$corner -cell_name corr_partition \
  $::env(LEVEL_DIR)/corr_partition_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/corr_partition.lef
}
