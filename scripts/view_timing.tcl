proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "input: $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    stop "input: $path is missing"
  }
  return $path
}

# Run a step with its messages captured. An error or a warning fails the run, because either
# means that an input was not read as written.
proc step {name script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    stop "$name: $result"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      stop "$name: $line"
    }
  }
}

set side [setting VIEW_SIDE]
set corner [setting VIEW_CORNER]
set out [setting VIEW_OUT]
if {$side ni {block view}} {
  stop "input: VIEW_SIDE is $side, not block or view"
}
puts "corr_top $side timing, corner $corner"

# LIBRARIES
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  stop "input: no libraries for corner $corner"
}
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
require_file $cell_lib
step liberty {
  read_liberty $cell_lib
}

# DESIGN
# The block side is the routed top as its views were written: its netlist, the partition's
# timing view of the same corner and the top's extracted parasitics. The view side is the top's
# Liberty view, placed once in a wrapper with the same ports.
if {$side eq "block"} {
  set memory_lib [require_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[dict get $memory_views $corner].lib]
  set partition_lib [require_file [setting VIEW_PARTITION_LIB]]
  set netlist [require_file [setting VIEW_NETLIST]]
  set spef [require_file [setting VIEW_SPEF]]
  step design {
    read_liberty $memory_lib
    read_liberty $partition_lib
    read_verilog $netlist
    link_design corr_top
  }
  step parasitics {
    read_spef $spef
  }

  # WRAPPER
  # The view side's wrapper takes its ports from the routed netlist, so that a pin missing
  # from the Liberty view fails its link.
  set widths {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    dict set directions $name [get_property $port direction]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [dict keys $widths]] {
    set high [dict get $widths $name]
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set file [open [setting VIEW_WRAPPER] w]
  puts $file "module corr_top_wrapper ([join [lsort [dict keys $widths]] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  corr_top u_corr_top (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
} else {
  set view_lib [require_file [setting VIEW_LIB]]
  set wrapper [require_file [setting VIEW_WRAPPER]]
  step design {
    read_liberty $view_lib
    read_verilog $wrapper
    link_design corr_top_wrapper
  }
  set instance [get_cells -quiet u_corr_top]
  if {![llength $instance] || [get_property $instance ref_name] ne "corr_top"} {
    stop "design: the wrapper does not hold one corr_top"
  }
}

# CONSTRAINTS
# Both sides read the same interface SDC, with 20 fF on every output, propagated clocks and an
# ideal edge at each clock port, as the Liberty view was written. Only the block side gets the
# port driver, because the view's input arcs already contain its delay, and neither side is
# derated, because the view's arcs carry no OCV derate. VIEW_PROBE measures what the other
# choice would cost: derate times the block side with the level's 5% derates, and driver puts
# the driver on the view side too. Make never sets it.
set probe [expr {[info exists ::env(VIEW_PROBE)] ? $::env(VIEW_PROBE) : "none"}]
if {$probe ni {none derate driver}} {
  stop "input: VIEW_PROBE is $probe, not derate or driver"
}
set sdc [require_file [setting VIEW_SDC]]
step sdc {
  read_sdc $sdc
  if {$side eq "block" || $probe eq "driver"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  }
  set_load 0.020 [all_outputs]
  set_propagated_clock [all_clocks]
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  set_input_transition 0 [get_ports $clock_names]
}
if {$side eq "block" && $probe eq "derate"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# PORTS
# One line per port, clock and check, with the worst slack over every path through the port.
# With equal constraints on both sides, a difference in slack is the difference in the port's
# setup or hold requirement, or in the output's clock-to-output delay.
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_names} {
    continue
  }
  set direction [get_property $port direction]
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    }
    set worst {}
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set clock_name [get_name $clock]
      set slack [get_property $end slack]
      if {![dict exists $worst $clock_name] || $slack < [dict get $worst $clock_name]} {
        dict set worst $clock_name $slack
      }
    }
    dict for {clock_name slack} $worst {
      lappend lines [format "%s %s %s %s %.4f" $direction $name $clock_name $check $slack]
    }
  }
}
if {![llength $lines]} {
  stop "ports: no port has a timed path"
}
set file [open $out w]
puts $file [join [lsort $lines] "\n"]
close $file
puts "ports: [llength $lines] port checks written to $out"
puts PASS
