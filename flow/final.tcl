set_thread_count $::env(THREADS)
# FINAL_INPUT names the routed database: the detailed route, or the top's routing ECO.
read_db $::env(LEVEL_DIR)/$::env(FINAL_INPUT).odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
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
foreach corner $corners {
  read_spef -corner $corner $::env(LEVEL_DIR)/final.spef
}

# TIMING, SLOW AND FAST CORNERS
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
