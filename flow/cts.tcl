set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/place.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FUNC)
# The flow leaves scan_en free, so that its net is buffered like any other and the shift paths
# get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# Both sign-off modes hold scan_en constant, so its own paths to the scan enables are never
# timed there. At the top they led the setup repair of this stage (down to -4.34 ns at the
# functional period). They are cut as in the later repair stages.
set_false_path -from [get_ports scan_en]

# CLOCK TREE
# Each level builds its tree by script, flow/clock_partition.tcl from the partition pin and
# flow/clock_trunk.tcl from the ports of the top.
source $::env(CLOCK_TREE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again once the tree exists, so that each port budget counts from the mean
# arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
write_db $::env(LEVEL_DIR)/cts_tree.odb
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP AND HOLD REPAIR
# Hold is repaired again at global route and on the extracted routes, each with a margin set
# from its measured correlation with sign-off, and this stage takes 0.05 ns. A margin of 0.15 ns
# cost the partition 2,297 hold buffers, most of which the later stages never needed.
# At the top, setup repair on placement estimates put 43 buffers in series on one divider net
# (u_divide.divisor_1x to g_lane[1].shifted, run 33), which no later repair removes, so the top
# leaves setup to the repair at global route.
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns 100 -setup_margin 0.2
}
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
set report $::env(LEVEL_DIR)/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# CHECKPOINT
write_db $::env(LEVEL_DIR)/cts.odb
