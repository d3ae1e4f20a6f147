set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/eco.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/slack.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# scan_en is free and its own paths are cut, as in the ECO.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_extracted $::env(LEVEL_DIR)/eco.spef
report_slack "fix, before"

# SIZING
# The resizer cannot work on the ECO's result, because its global-route estimates stop on nets
# whose guides no longer reach every pin (RSZ-0074), so the last misses are sized here by hand.
# At each step the worst endpoint under the margin is taken, and the cell with the longest stage
# on its path (its delay and the wire after it) goes up one drive strength. The change stays only
# if the endpoint gains and hold stays above its margin. A resized cell keeps its pin names, so
# the wires keep their extracted parasitics.
set setup_margin $::env(FIX_SETUP_MARGIN)
set hold_margin $::env(FIX_HOLD_MARGIN)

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

proc endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $pin]
  return [get_property [lindex $ends 0] slack]
}

# Stages of a path as {delay instance}, longest first: from each cell input on the path to the
# next cell input, so that the wire after the cell counts with it.
proc path_stages {path} {
  set stages {}
  set points [get_property $path points]
  for {set index 1} {$index + 2 < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set next [get_property [lindex $points [expr {$index + 2}]] arrival]
    set delay [expr {$next - [get_property [lindex $points $index] arrival]}]
    lappend stages [list $delay [get_property [get_cells -of_objects $pin] full_name]]
  }
  return [lsort -real -decreasing -index 0 $stages]
}

set resized {}
set stuck {}
set tried [dict create]
set steps 0
while {$steps < $::env(FIX_STEPS)} {
  set target ""
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $setup_margin] {
    set name [get_full_name [get_property $end endpoint]]
    if {$name ni $stuck} {
      set target $end
      break
    }
  }
  if {$target eq ""} {
    break
  }
  set endpoint [get_property $target endpoint]
  set name [get_full_name $endpoint]
  set before [get_property $target slack]
  set gained 0
  foreach stage [path_stages $target] {
    set inst_name [lindex $stage 1]
    if {[dict exists $tried $inst_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    set bigger [next_size $master]
    if {$bigger eq "NULL" || [regexp {^sg13g2_(s?df|dl|s?lgcp|sighold)} [$master getName]]} {
      continue
    }
    replace_cell [get_cells $inst_name] [$bigger getName]
    set after [endpoint_slack $endpoint]
    if {$after > $before + 0.002 && [worst_slack min] >= $hold_margin} {
      puts [format "fix: %s %s -> %s, %s %.3f -> %.3f ns" $inst_name [$master getName] [$bigger getName] \
        $name $before $after]
      lappend resized $inst_name
      set gained 1
      break
    }
    replace_cell [get_cells $inst_name] [$master getName]
    dict set tried $inst_name 1
  }
  if {!$gained} {
    puts [format "fix: %s stays at %.3f ns" $name $before]
    lappend stuck $name
  }
  incr steps
}
report_slack "fix, after sizing"
puts "fix: [llength $resized] cells resized, [llength $stuck] endpoints left under the margin"

# LEGALIZATION
# Only the resized cells may move. Every other cell is locked while they are legalized, and gets
# its own status back afterwards.
remove_fillers
set held {}
set status_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $resized} {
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
# Every net of a resized cell loses its wires and is routed again, as in the ECO.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layers fraction} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $fraction
}
set changed [dict create]
foreach inst_name $resized {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}

# OPEN NETS
# The ECO's detailed route can leave a net open without a report. In run 39 it broke two clock
# trunk nets, which the extraction then left partly unannotated, so such nets are routed afresh.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
set opens 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set partial 1
  } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
      set object [get_ports $driver]
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $object]]]
    dict set changed [$net getName] $net
    puts "fix: [$net getName] is open, from $driver"
    incr opens
  }
}

puts "fix: [dict size $changed] nets to route again, $opens of them open"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -allow_congestion
set route_options [list -output_drc $::env(LEVEL_DIR)/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1]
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
check_antennas -report_file $::env(LEVEL_DIR)/eco_fix_antennas.txt
foreach net $held_nets {
  $net setDoNotTouch 1
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $::env(LEVEL_DIR)/eco.odb
