set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::env(TRIM_INPUT).odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/slack.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# scan_en is free and its own paths are cut, as in the ECO and the fix stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_extracted $::env(LEVEL_DIR)/$::env(TRIM_INPUT).spef
report_slack "trim, before"

set setup_margin $::env(TRIM_SETUP_MARGIN)
set hold_margin $::env(TRIM_HOLD_MARGIN)
set changed_insts {}
set changed_nets [dict create]

proc endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $pin]
  return [get_property [lindex $ends 0] slack]
}

# Worst setup slack of the paths that start at a register's clock pin.
proc launch_slack {clock_pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -from $clock_pin]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e30}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# The database escapes the brackets of bus names, and the timer's names have none.
proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc mark_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::changed_nets [$net getName] 1
    }
  }
}

# Reduced parasitics of a driver pin at each corner, as {scene c2 rpi c1 {load elmore ...}} in
# pF, kOhm and ns.
proc driver_parasitics {driver loads} {
  sta::find_delays
  set models {}
  foreach scene [sta::scenes] {
    sta::set_cmd_scene [sta::find_scene $scene]
    set pi [sta::find_pi_elmore $driver rise max]
    if {[llength $pi] != 3} {
      error "trim: [get_full_name $driver] has no extracted parasitics"
    }
    lassign $pi c2 rpi c1
    set elmores {}
    foreach load $loads {
      set elmore [sta::find_elmore $driver $load rise max]
      lappend elmores [get_full_name $load] [expr {$elmore eq "" ? 0 : $elmore * 1e9}]
    }
    lappend models [list $scene [expr {$c2 * 1e12}] [expr {$rpi / 1e3}] [expr {$c1 * 1e12}] $elmores]
  }
  sta::set_cmd_scene [sta::find_scene [lindex [sta::scenes] 0]]
  return $models
}

proc set_driver_parasitics {driver models} {
  foreach model $models {
    lassign $model scene c2 rpi c1 elmores
    sta::set_cmd_scene [sta::find_scene $scene]
    sta::set_pi_model $driver $c2 $rpi $c1
    foreach {load elmore} $elmores {
      sta::set_elmore $driver [get_pins $load] $elmore
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex [sta::scenes] 0]]
}

# Parasitics set by hand, by driver pin name. The timer drops a reduced model when a cell on the
# net is resized, so every model is set again after each resize.
set manual [dict create]
proc resize {inst_name cell} {
  replace_cell [get_cells $inst_name] $cell
  dict for {driver models} $::manual {
    set_driver_parasitics [get_pins $driver] $models
  }
}

# A buffer of its own for one load pin, placed on that pin. The driver keeps its extracted model,
# with the load's Elmore delay moved to the buffer input, and the buffer output's short net gets
# 1 fF. Returns the buffer's name.
proc buffer_load {load_name cell buffer_prefix net_prefix} {
  set load [get_pins $load_name]
  set load_iterm [sta::sta_to_db_pin $load]
  set net [$load_iterm getNet]
  set driver_iterm [net_driver $net]
  if {$driver_iterm eq "NULL"} {
    error "trim: $load_name has no driver"
  }
  set driver_name [pin_name $driver_iterm]
  set driver [get_pins $driver_name]
  if {[dict exists $::manual $driver_name]} {
    set models [dict get $::manual $driver_name]
  } else {
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver_iterm} {
        lappend loads [get_pins [pin_name $iterm]]
      }
    }
    set models [driver_parasitics $driver $loads]
  }
  lassign [$load_iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $load] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_prefix -net_name $net_prefix
  set short [$load_iterm getNet]
  set buffer [[net_driver $short] getInst]
  set buffer_name [$buffer getName]
  set moved_models {}
  foreach model $models {
    lassign $model scene c2 rpi c1 elmores
    set moved {}
    foreach {name elmore} $elmores {
      lappend moved [expr {$name eq $load_name ? "$buffer_name/A" : $name}] $elmore
    }
    lappend moved_models [list $scene $c2 $rpi $c1 $moved]
  }
  set short_models [lmap model $models {list [lindex $model 0] 0.001 0 0 [list $load_name 0]}]
  dict set ::manual $driver_name $moved_models
  dict set ::manual $buffer_name/X $short_models
  dict set ::buffered $buffer_name [list $load_name $driver_name $models [$net getName]]
  set_driver_parasitics $driver $moved_models
  set_driver_parasitics [get_pins $buffer_name/X] $short_models
  return $buffer_name
}

# Takes a buffer of buffer_load out again: the load goes back on its net with the driver's own
# model.
proc unbuffer_load {buffer_name} {
  lassign [dict get $::buffered $buffer_name] load_name driver_name models net_name
  set buffer [$::block findInst $buffer_name]
  set output [$buffer findITerm X]
  set short [$output getNet]
  set load_iterm [sta::sta_to_db_pin [get_pins $load_name]]
  $load_iterm disconnect
  [$buffer findITerm A] disconnect
  $output disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $short
  $load_iterm connect [$::block findNet $net_name]
  dict unset ::manual $buffer_name/X
  dict unset ::buffered $buffer_name
  dict set ::manual $driver_name $models
  set_driver_parasitics [get_pins $driver_name] $models
}
set buffered [dict create]

# USEFUL SKEW
# An endpoint still under the margin after the fix passes often captures on a clock branch that is
# several hundred picoseconds earlier than its launch flop's. Its flop gets a clock buffer of its own
# on the leaf net, the cell that leaves the most setup slack into and out of the flop, as long as
# hold over the design stays above its margin. The buffer output's short net gets 1 fF, and the
# leaf driver keeps its extracted model, with the flop's Elmore delay moved to the buffer input.
# The delay cells reach further than the buffers, for a miss of more than about 0.2 ns, and every
# endpoint under the margin is tried.
set skew_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The endpoints are taken by name first, because a path found before a netlist change is not
# valid after it.
set skewed {}
set skew_endpoints {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $setup_margin] {
  lappend skew_endpoints [get_full_name [get_property $end endpoint]]
}
foreach endpoint_name $skew_endpoints {
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq "" || [get_property $endpoint direction] ne "input"} {
    continue
  }
  set flop [get_cells -of_objects $endpoint]
  set flop_name [get_full_name $flop]
  set clock_pin [get_pins -quiet $flop_name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set before [endpoint_slack $endpoint]
  if {$before >= $setup_margin} {
    continue
  }
  set out_before [launch_slack $clock_pin]
  set flop_inst [sta::sta_to_db_inst $flop]
  set clock_iterm [$flop_inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  set driver_iterm NULL
  set loads {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    } else {
      lappend loads [get_pins [pin_name $iterm]]
    }
  }
  if {$driver_iterm eq "NULL"} {
    puts "trim: $flop_name has no driven clock net"
    continue
  }
  set driver_name [pin_name $driver_iterm]
  set driver [get_pins $driver_name]
  if {[dict exists $manual $driver_name]} {
    set models [dict get $manual $driver_name]
  } else {
    set models [driver_parasitics $driver $loads]
  }
  set box [$flop_inst getBBox]
  insert_buffer -buffer_cell [lindex $skew_cells 0] -net [$leaf getName] -load_pins [list $clock_pin] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name skew_buffer -net_name skew_net
  set short [$clock_iterm getNet]
  set buffer [[net_driver $short] getInst]
  set buffer_name [$buffer getName]
  set leaf_models {}
  foreach model $models {
    lassign $model scene c2 rpi c1 elmores
    set moved {}
    foreach {load elmore} $elmores {
      lappend moved [expr {$load eq "$flop_name/CLK" ? "$buffer_name/A" : $load}] $elmore
    }
    lappend leaf_models [list $scene $c2 $rpi $c1 $moved]
  }
  set short_models [lmap model $models {list [lindex $model 0] 0.001 0 0 [list $flop_name/CLK 0]}]
  dict set manual $driver_name $leaf_models
  dict set manual $buffer_name/X $short_models
  set_driver_parasitics $driver $leaf_models
  set_driver_parasitics [get_pins $buffer_name/X] $short_models
  set best_cell ""
  set best [expr {min($before, $out_before)}]
  foreach cell $skew_cells {
    if {[[$buffer getMaster] getName] ne $cell} {
      resize $buffer_name $cell
    }
    set after [expr {min([endpoint_slack $endpoint], [launch_slack $clock_pin])}]
    set hold [worst_slack min]
    puts [format "trim: %s with %s, setup %.3f ns, hold %.3f ns" $flop_name $cell $after $hold]
    if {$after > $best + 0.002 && $hold >= $hold_margin} {
      set best $after
      set best_cell $cell
    }
  }
  if {$best_cell ne ""} {
    if {[[$buffer getMaster] getName] ne $best_cell} {
      resize $buffer_name $best_cell
    }
    puts [format "trim: %s clocked through %s %s, %.3f -> %.3f ns" $flop_name $buffer_name $best_cell $before $best]
    lappend skewed $buffer_name
    lappend changed_insts $buffer_name
    mark_nets $buffer
    continue
  }
  # Undo: the flop goes back on its leaf net with the leaf's own parasitics.
  puts [format "trim: no clock buffer gains at %s, taken out" $flop_name]
  set buffer_input [$buffer findITerm A]
  set buffer_output [$buffer findITerm X]
  $clock_iterm disconnect
  $buffer_input disconnect
  $buffer_output disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $short
  $clock_iterm connect $leaf
  dict unset manual $buffer_name/X
  dict set manual $driver_name $models
  set_driver_parasitics $driver $models
}
report_slack "trim, after useful skew"

proc next_size {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> base size]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(sg13g2_.*)_([0-9]+)$} [$candidate getName] -> other other_size]} {
        continue
      }
      if {$other eq $base && $other_size > $size && ($best eq "NULL" || $other_size < $best_size)} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}

# Pins over their slew limit at any corner, as {pin limit}.
proc slew_violators {} {
  set found [dict create]
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -digits 4 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit]} {
        dict set found $pin $limit
      }
    }
  }
  return $found
}

# DATA SLEW
# A small driver that the ECO placed can drive a long wire to a macro data pin and leave the pin
# over the macro's slew limit. The driver of such a pin goes up one size at
# a time until the pin is under the fraction of its limit, as long as hold stays above its margin.
# Where that does not reach the fraction (a driver with no larger size, or a wire whose own
# resistance makes the slew), the driver keeps its cell and the pin gets a buffer of its own, placed
# on it: the smallest that brings the pin under the fraction, with hold above its margin and setup
# through the pin above its margin or no worse than before.
set slew_fraction $::env(TRIM_SLEW_FRACTION)
set slew_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set slew_buffered 0
# Worst setup slack of the paths through a pin, or 1e30 where none ends there or passes.
proc through_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -through $pin]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e30}]
}
dict for {pin_name limit} [slew_violators] {
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver_iterm [net_driver $net]
  if {$driver_iterm eq "NULL"} {
    puts "trim: $pin_name has no driver to size"
    continue
  }
  set inst [$driver_iterm getInst]
  set inst_name [string map {\\ {}} [$inst getName]]
  set first [[$inst getMaster] getName]
  set before [get_property $pin slew_max]
  while {[get_property $pin slew_max] > $slew_fraction * $limit} {
    set bigger [next_size [$inst getMaster]]
    if {$bigger eq "NULL"} {
      break
    }
    set previous [[$inst getMaster] getName]
    resize $inst_name [$bigger getName]
    if {[worst_slack min] < $hold_margin} {
      resize $inst_name $previous
      break
    }
  }
  set after [get_property $pin slew_max]
  if {$after <= $slew_fraction * $limit} {
    puts [format "trim: %s slew %.3f -> %.3f ns (limit %.3f), driver %s %s -> %s" $pin_name $before $after $limit \
      $inst_name $first [[$inst getMaster] getName]]
    if {[[$inst getMaster] getName] ne $first} {
      lappend changed_insts [$inst getName]
      mark_nets $inst
    }
    continue
  }
  if {[[$inst getMaster] getName] ne $first} {
    resize $inst_name $first
  }
  set setup_before [through_slack $pin]
  set buffer_name [buffer_load $pin_name [lindex $slew_buffers 0] slew_buffer slew_net]
  set buffer [$block findInst $buffer_name]
  set chosen ""
  foreach cell $slew_buffers {
    if {[[$buffer getMaster] getName] ne $cell} {
      resize $buffer_name $cell
    }
    set slew [get_property $pin slew_max]
    set input_slew [get_property [get_pins $buffer_name/A] slew_max]
    set setup [through_slack $pin]
    set hold [worst_slack min]
    puts [format "trim: %s through %s, slew %.3f ns (buffer input %.3f ns), setup %.3f ns, hold %.3f ns" \
      $pin_name $cell $slew $input_slew $setup $hold]
    if {$slew <= $slew_fraction * $limit && $hold >= $hold_margin \
        && ($setup >= $setup_margin || $setup >= $setup_before)} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    puts [format "trim: %s slew %.3f ns (limit %.3f) is left, no driver size or buffer reaches %.0f%% of it" \
      $pin_name $before $limit [expr {100 * $slew_fraction}]]
    unbuffer_load $buffer_name
    continue
  }
  puts [format "trim: %s slew %.3f -> %.3f ns (limit %.3f), buffer %s %s on the pin" $pin_name $before \
    [get_property $pin slew_max] $limit $buffer_name $chosen]
  incr slew_buffered
  lappend changed_insts $buffer_name
  mark_nets $buffer
}

# CLOCK SLEW
# Sign-off wants sharp edges at the register clock pins at the typical corner. A leaf buffer that
# drives a long spread of wire leaves its far pins over the target. A leaf with a pin
# over the target hands its sinks beyond the split distance to a new buffer of the same cell,
# placed at their centre, so the leaf drives only its near sinks and the far ones get a short net.
# The new buffer hangs on the net above the leaf driver's own driver, not on the leaf driver's
# input net, where its load would slow the other leaves of that branch and cut their hold.
set clock_slew $::env(TRIM_CLOCK_SLEW)
set split_distance [expr {round($::env(TRIM_SPLIT_DISTANCE) * [$block getDbUnitsPerMicron])}]
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -scenes typ -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "trim: no slew read at [get_full_name $pin]: $text"
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > $clock_slew} {
    set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    dict lappend leaves $net_name [get_full_name $pin]
    puts [format "trim: clock pin %s at %.3f ns, typical" [get_full_name $pin] $slew]
  }
}
set splits 0
dict for {net_name pins} $leaves {
  set leaf [$block findNet $net_name]
  set driver_iterm [net_driver $leaf]
  set driver_inst [$driver_iterm getInst]
  lassign [$driver_iterm getAvgXY] found driver_x driver_y
  set parent [input_net $driver_inst]
  if {$parent ne "NULL" && [net_driver $parent] ne "NULL"} {
    set above [input_net [[net_driver $parent] getInst]]
    if {$above ne "NULL"} {
      set parent $above
    }
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$leaf getITerms] {
    if {$iterm eq $driver_iterm} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $split_distance} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  # With no sink beyond the split distance, the pins over the target themselves go to the new
  # buffer, unless they are all of the leaf's sinks.
  if {[llength $far] == 0} {
    set sinks 0
    foreach iterm [$leaf getITerms] {
      if {$iterm eq $driver_iterm} {
        continue
      }
      incr sinks
      if {[pin_name $iterm] in $pins} {
        lappend far $iterm
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] == $sinks} {
      set far {}
    }
  }
  if {$parent eq "NULL" || [llength $far] == 0} {
    puts "trim: $net_name has no sinks beyond the split distance, and its pins over the target are all its sinks;\
      it is left as it is"
    continue
  }
  incr splits
  set buffer [odb::dbInst_create $block [$driver_inst getMaster] trim_clock_buffer$splits]
  set branch [odb::dbNet_create $block trim_clock_net$splits]
  $branch setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $branch setNonDefaultRule [$leaf getNonDefaultRule]
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch
    }
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "trim: [llength $far] sinks of $net_name moved to trim_clock_buffer$splits\
    [[$driver_inst getMaster] getName], driven from [$parent getName]"
  lappend changed_insts [$buffer getName]
  mark_nets $buffer
  dict set changed_nets $net_name 1
}
puts "trim: [llength $skewed] clock buffers for skew, $slew_buffered slew buffers, $splits leaf nets split,\
  [llength $changed_insts] cells changed"

# LEGALIZATION
# Only the changed cells may move. Every other cell is locked while they are legalized, and gets
# its own status back afterwards.
remove_fillers
set held {}
set status_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed_insts} {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus [dict get $status_before [$inst getName]]
}

# REROUTE
# Every net of a changed cell loses its wires and is routed again, as in the fix stage.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layers fraction} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $fraction
}
puts "trim: [dict size $changed_nets] nets to route again"
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -allow_congestion
set route_options [list -output_drc $::env(LEVEL_DIR)/trim_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(LEVEL_DIR)/trim_antennas.txt
foreach net $held_nets {
  $net setDoNotTouch 1
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $::env(LEVEL_DIR)/trim.odb
