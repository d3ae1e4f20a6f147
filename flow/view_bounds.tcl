# PARTITION VIEW BOUNDS
# write_timing_model times each arc of a level's view under one condition: the SDC's driving cell
# on every data input, an ideal clock edge with no slew at the clock port, and no derates. The
# level above derates only the view's delay arcs, not its check arcs, and reads the check arcs as
# scalars, so the slew with which its wire reaches an input and the derate of the level's own
# data path and clock tree are lost. This session measures each arc's worst slack under the
# written condition and under the worst condition that the level above may present, and writes
# the difference for flow/view_bounds.py, which adds it to the view and sets the slew limits that
# hold the level above inside the bound:
#   input setup     derates, VIEW_INPUT_SLEW at the data input, no slew at the clock port
#   input hold      derates, no slew at the data input, VIEW_CLOCK_SLEW at the clock port
#   clock to output no derate (the level above derates the arc), VIEW_CLOCK_SLEW at the clock port
#   input to output no derate, VIEW_INPUT_SLEW at the data input
# Output lines, with shifts in ns:
#   setup|hold PORT rise|fall SHIFT       the data edge at the input
#   output PORT rise|fall SHIFT           clock to output, by the output's edge
#   through FROM TO rise|fall SHIFT       input to output, by the output's edge
#   driver PORT CELL PIN                  the cell pin that drives an output
#   library PATH                          a Liberty file of this session
#   input_slew|clock_slew NS              the two bounds
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/final.odb
define_corners $::env(CORNERS)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/slack.tcl
set corner [lindex $corners 0]
set input_slew $::env(VIEW_INPUT_SLEW)
set clock_slew $::env(VIEW_CLOCK_SLEW)

# The driving cell is held back while the SDC is read and set last, because a later input
# transition does not replace it. The clocks are still ideal when the port budgets are read, so
# the budgets count from the clock edge as the model does.
set driver_settings {}
rename set_driving_cell view_bounds_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driver_settings $args
}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename view_bounds_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_extracted $level_dir/final.spef

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs [get_full_name $port]
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
if {![llength $clock_ports] || ![llength $data_inputs] || ![llength $outputs]} {
  error "view_bounds: no clock port, data input or output found"
}

proc is_port {pin} {
  return [llength [get_ports -quiet [get_full_name $pin]]]
}

# The worst slack of each path group, by key, of the paths that the options select, where keep
# accepts the path's start and end pins.
proc worst {options keep} {
  set found {}
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {![{*}$keep [get_property $path startpoint] [get_property $path endpoint]]} continue
    if {$found eq "" || $slack < $found} {
      set found $slack
    }
  }
  return $found
}
proc to_check {start end} { expr {![is_port $end]} }
proc from_clock {start end} { expr {[is_port $end] && ![is_port $start]} }

# Each condition's slack by arc, as {kind name edge} -> slack.
proc measure {state} {
  global data_inputs outputs
  set slacks {}
  # One path an endpoint, and more paths than the level has outputs, so that the worst path to a
  # check is among them when every output comes first.
  set many [list -group_path_count [expr {[llength $outputs] + 100}] -endpoint_path_count 1]
  if {$state in {written setup}} {
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set slack [worst [list -path_delay max -${edge}_from [get_ports $port] {*}$many] to_check]
        if {$slack ne ""} { dict set slacks [list setup $port $edge] $slack }
      }
    }
  }
  if {$state in {written hold}} {
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set slack [worst [list -path_delay min -${edge}_from [get_ports $port] {*}$many] to_check]
        if {$slack ne ""} { dict set slacks [list hold $port $edge] $slack }
      }
    }
  }
  if {$state in {written output}} {
    foreach port $outputs {
      foreach edge {rise fall} {
        set slack [worst [list -path_delay max -${edge}_to [get_ports $port] -group_path_count 1000 \
          -endpoint_path_count 1000 -unique_paths_to_endpoint] from_clock]
        if {$slack ne ""} { dict set slacks [list output $port $edge] $slack }
      }
    }
  }
  if {$state in {written through}} {
    foreach port $outputs {
      foreach edge {rise fall} {
        set paths [find_timing_paths -path_delay max -from [get_ports $data_inputs] -${edge}_to [get_ports $port] \
          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach path $paths {
          set slack [get_property $path slack]
          if {![string is double -strict $slack]} continue
          set key [list through "[get_full_name [get_property $path startpoint]] $port" $edge]
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
          }
        }
      }
    }
  }
  return $slacks
}

proc condition {derated data_slew port_clock_slew} {
  global data_inputs clock_ports
  if {$derated} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
  } else {
    unset_timing_derate
  }
  set_input_transition $data_slew [get_ports $data_inputs]
  set_input_transition $port_clock_slew [get_ports $clock_ports]
}

# The derated conditions use the 5% early and late derates of both levels' SDCs.
condition 1 $input_slew 0
set bound [measure setup]
condition 1 0 $clock_slew
set bound [dict merge $bound [measure hold]]
condition 0 0 $clock_slew
set bound [dict merge $bound [measure output]]
condition 0 $input_slew 0
set bound [dict merge $bound [measure through]]

# The written condition comes last, because the driving cell stays once it is set.
condition 0 0 0
if {![llength $driver_settings]} {
  error "view_bounds: the SDC sets no driving cell"
}
foreach setting $driver_settings {
  set_driving_cell {*}$setting
}
set written [measure written]

set out [open $::env(VIEW_BOUNDS_OUT) w]
puts $out "input_slew $input_slew"
puts $out "clock_slew $clock_slew"
foreach lib [get_libs *] {
  puts $out "library [get_property $lib filename]"
}
set missing {}
dict for {key slack} $written {
  if {![dict exists $bound $key]} {
    lappend missing $key
    continue
  }
  lassign $key kind name edge
  set shift [expr {max(0.0, $slack - [dict get $bound $key])}]
  puts $out [format "%s %s %s %.5f" $kind $name $edge $shift]
}
dict for {key slack} $bound {
  if {![dict exists $written $key]} {
    lappend missing $key
  }
}
foreach port $outputs {
  set drivers {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "view_bounds: output $port has [llength $drivers] drivers"
  }
  set iterm [lindex $drivers 0]
  puts $out "driver $port [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
}
close $out
if {[llength $missing]} {
  error "view_bounds: arcs found under one condition only: $missing"
}
puts "view_bounds: [dict size $written] arcs at $corner"
