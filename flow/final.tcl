set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::env(FINAL_INPUT).odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/slack.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# HAND-OFF VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog $::env(LEVEL_DIR)/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
read_extracted $::env(LEVEL_DIR)/final.spef

# TIMING BY CORNER
report_slack final
write_endpoints $::env(LEVEL_DIR)/final_endpoints.txt 0.3
set report $::env(LEVEL_DIR)/final_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $corners {
  puts "corner $corner:"
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
  report_clock_skew -scenes $corner
}
report_design_area
