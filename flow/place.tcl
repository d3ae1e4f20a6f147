read_db $::env(LEVEL_DIR)/pdn.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
read_sdc $::env(SDC_FUNC)
# The flow leaves scan_en free, so that its net is buffered like any other and the shift paths
# get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Placement blockages keep logic out of the top's channels, and only repair buffers may use them.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# SCAN CHAINS
foreach {clock first last} $::env(SCAN_CHAINS) {
  stitch_chains $clock $first $last
}

# ELECTRICAL REPAIR AND LEGALIZATION
# Repair buffers start at buf_2, because buf_1 fan-out trees on the spine's long wires cost up to
# 1.8 ns a stage. Wires are cut at 400 um, because x1 gates on nets across the strip took up to 2 ns.
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
repair_design -max_wire_length 400
# Flops pulled into a top channel by their edge pin must reach the spine, which lies up to a
# partition width away, so legalization may move a cell that far.
detailed_placement -max_displacement {3200 200}
estimate_parasitics -placement
puts "before timing repair:"
report_worst_slack -max
report_tns

# SETUP REPAIR
# Repair aims 0.3 ns past zero, to leave room for the clock tree and routing.
repair_timing -setup -repair_tns 100 -setup_margin 0.3
detailed_placement -max_displacement {3200 200}
global_connect
check_placement -verbose

# CONSTRAINT AND SUPPLY CHECKS
if {![check_setup -verbose]} {
  error "check_setup is not clean"
}
# The top has no supply pins, because it is fed at the ends of its TopMetal2 straps.
foreach net {VDD VSS} {
  set terminals {}
  if {![llength [[[ord::get_db_block] findNet $net] getBTerms]]} {
    set terminals -dont_require_terminals
  }
  check_power_grid -net $net {*}$terminals
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

# TIMING, SLOW CORNER
estimate_parasitics -placement
set report $::env(LEVEL_DIR)/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -max
report_tns
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "standard cells: $cells"

# CHECKPOINT
write_db $::env(LEVEL_DIR)/place.odb
