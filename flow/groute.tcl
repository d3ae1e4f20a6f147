set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/slack.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# The flow leaves scan_en free, so that its net is buffered like any other and the shift paths
# get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# Both sign-off modes hold scan_en constant, so its own paths to the scan enables are never
# timed there. At the top they put 5,306 more endpoints under the setup margin, down to
# -3.06 ns at the functional period, and repair chased them, so they are cut in the flow.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use sg13g2_buf_1

# BLOCK ANTENNA DIODES
# A partition's abstract has no antenna values, so the router cannot see the gate area behind a
# partition input, nor the gates that a partition output drives. A diode is placed beside each
# such block input pin and beside each gate pin that such a block output drives. The SRAM views
# carry their antenna values and need none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] hasDefaultAntennaModel]} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      # A diode joins the fence of its gate, or legalization takes it out of the fence.
      set fence [[$target getInst] getGroup]
      if {$fence ne "NULL"} {
        $fence addInst $diode
      }
      odb::dbITerm_connect [$diode findITerm A] $net
      incr diodes
    }
  }
}
if {$diodes} {
  puts "block antenna diodes: $diodes"
  global_connect
  detailed_placement
}

# GLOBAL ROUTE
# The track reserve of each layer comes from the level (GROUTE_ADJUSTMENTS, layer and fraction
# pairs). In the partition, Metal2 and Metal3 carry most pin access and keep more spare tracks,
# which shortens detailed routing. The top's spine and channel mouths need the tracks instead.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layers fraction} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $fraction
}
global_route -congestion_iterations 30 -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route, before timing repair"

# Setup goes first, then hold at both corners. The margins come from this stage's slack against
# sign-off's on the routed result. The hold misses that the estimate hides behind the clock
# gates are left to the post-route ECO.
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
for {set pass 0} {$pass < 3 && [worst_slack min] < $::env(GROUTE_HOLD_MARGIN)} {incr pass} {
  repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -repair_tns 100 -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/congestion_timing.rpt
estimate_parasitics -global_routing
report_slack "global route, after timing repair"
report_tns
write_endpoints $::env(LEVEL_DIR)/groute_endpoints.txt 0.3

# Antennas are repaired on the detailed routes. On the global routes repair_antennas ran for over
# 20 minutes on the partition without an end.
check_placement -verbose

# CHECKPOINT
write_db $::env(LEVEL_DIR)/groute.odb
