# CLK_AXI BALANCE
# clk_axi is built to the mean insertion of the top's own clk_core registers, because the paths
# between the two clocks are single-cycle paths. The tree builder balances each clock alone, so
# delay cells go in at the clk_axi root until its registers' mean arrival reaches that of the
# clk_core registers. Arrivals are read at the slow corner.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set axi_port [[ord::get_db_block] findBTerm clk_axi]
set axi_net [get_nets [[$axi_port getNet] getName]]
set pin_box [[lindex [$axi_port getBPins] 0] getBBox]
set delay_x [ord::dbu_to_microns [$pin_box xMin]]
set delay_y [expr {[ord::dbu_to_microns [$pin_box yMin]] - 10.0}]
set core_mean [mean_register_arrival clk_core]
set delay_cells 0
while {[mean_register_arrival clk_axi] < $core_mean - 0.1} {
  if {$delay_cells == 40} {
    error "clk_axi still short of the clk_core mean after 40 delay cells"
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $axi_net -location [list $delay_x $delay_y] \
    -buffer_name clk_axi_delay_$delay_cells
  incr delay_cells
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "clk_axi delay cells: %d, mean arrival clk_core %.3f ns, clk_axi %.3f ns" \
  $delay_cells $core_mean [mean_register_arrival clk_axi]]
