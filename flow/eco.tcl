set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/route.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ROUTING ECO
# Clears what the detailed router left. Every net that its last report names loses its
# non-default rule, because the doubled spacing of a clock root cannot be met beside the
# neighbouring port pins, which stand one track apart. Those nets' wires are removed, and the
# nets are routed again with the rest of the layout left in place.
set report $::env(LEVEL_DIR)/route_drc.rpt
if {![file exists $report]} {
  error "eco: $report is missing"
}
set handle [open $report]
set names {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    # Split on blanks, not as a Tcl list, so that escaped brackets in net names stay as written.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
}
close $handle
set names [lsort -unique $names]
puts "eco: [llength $names] nets named in $report: $names"

if {[llength $names]} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name is not in the database"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "eco: non-default rule removed from $name"
      $net setNonDefaultRule NULL
    }
    lappend nets $net
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(LEVEL_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(LEVEL_DIR)/eco_antennas.txt
}

# CHECKPOINT
write_db $::env(LEVEL_DIR)/eco.odb
