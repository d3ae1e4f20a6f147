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
read_extracted $level_dir/final.spef

# Each corner's view is written in a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output and hides hold misses at the level
# above. A clock port's driving cell would be counted into every arc of the model, so each
# clock gets an ideal edge here instead.
set corner [lindex $corners 0]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set_input_transition 0 [get_ports $clock_ports]
# Where the level's views are bounded (flow/view_bounds.tcl), the model is written as a raw view
# that flow/view_bounds.py turns into the hand-off view.
set view $level_dir/${level}_$corner.lib
if {[info exists ::env(VIEW_INPUT_SLEW)] && $::env(VIEW_INPUT_SLEW) ne ""} {
  set view $level_dir/${level}_$corner.raw.lib
}
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
