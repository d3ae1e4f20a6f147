set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/$::env(OPEN_INPUT).odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/slack.tcl
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_extracted $::env(LEVEL_DIR)/$::env(OPEN_INPUT).spef

# OPEN NETS
# The detailed router can leave a net open without a report, also one that it was not asked to
# route. In run 52 the trim stage's route left the clock pad net clock_pad_net27524 at the
# clk_core port in two pieces. A driver that the extraction leaves partly unannotated marks such
# a net, as in the fix stage.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
set open_nets [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set partial 1
  } elseif {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set partial 0
  } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
      set object [get_ports $driver]
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    dict set open_nets [$net getName] $net
    puts "open: [$net getName] is open, from $driver"
  }
}
puts "open: [dict size $open_nets] open nets"

# The check after the repair fails on any net still open.
if {$::env(OPEN_MODE) eq "check"} {
  if {[dict size $open_nets] > 0} {
    error "open: [dict size $open_nets] nets are still open after the repair"
  }
  exit
}
if {[dict size $open_nets] == 0} {
  exit
}

# REROUTE
remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
foreach {layers fraction} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $fraction
}
dict for {name net} $open_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -allow_congestion
set route_options [list -output_drc $::env(LEVEL_DIR)/$::env(OPEN_INPUT)_open_drc.rpt -droute_end_iter 64 -verbose 1]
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
check_antennas -report_file $::env(LEVEL_DIR)/$::env(OPEN_INPUT)_open_antennas.txt
foreach net $held_nets {
  $net setDoNotTouch 1
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $::env(LEVEL_DIR)/$::env(OPEN_INPUT).odb
