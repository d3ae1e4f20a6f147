# EXTRACTED CORNERS
# The slow corner reads the extracted capacitance 12% up and the fast corner 12% down, as the
# maximum and minimum RC corners of sign-off do. Each corner gets a copy of the SPEF whose
# capacitance unit carries the factor, so the wires themselves are read unchanged.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
proc read_extracted {spef} {
  foreach corner $::corners {
    set scale [dict get $::rc_scale $corner]
    set file [file rootname $spef]_$corner.spef
    file delete $file
    if {$scale == 1.0} {
      # A link gives the hand-off a SPEF named by corner without a second copy.
      file link -hard $file $spef
    } else {
      set source [open $spef]
      set copy [open $file w]
      while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
          puts $copy "*C_UNIT [expr {$value * $scale}] $unit"
          break
        }
        puts $copy $line
      }
      fcopy $source $copy
      close $source
      close $copy
    }
    read_spef -corner $corner $file
  }
}

# The estimates of the nets that a repair changes take the same factors by corner.
proc scale_estimates {} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach layer [[ord::get_db_tech] getLayers] {
      set capacitance [est::layer_capacitance $layer $scene]
      if {[$layer getRoutingLevel] == 0 || $capacitance == 0} {
        continue
      }
      # The estimator keeps ohms and farads per metre, and the command takes kilohms and
      # picofarads per micron.
      set_layer_rc -layer [$layer getName] -corner $corner \
        -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
        -capacitance [expr {$capacitance * 1e6 * [dict get $::rc_scale $corner]}]
    }
  }
}

# WORST SLACK BY CORNER
# One line for each corner: setup (with recovery and the clock gate checks), hold, and removal
# on the asynchronous pins.
proc report_slack {label} {
  set async [all_registers -async_pins]
  foreach corner $::corners {
    set figures {}
    foreach {check side to} [list setup max {} hold min {} removal min $async] {
      set options [list -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      if {$to ne ""} {
        lappend options -to $to
      }
      set ends [find_timing_paths {*}$options]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        lappend figures $check [format %.3f [get_property $end slack]] \
          [get_full_name [get_property $end endpoint]]
      } else {
        lappend figures $check none {}
      }
    }
    puts "slack $label $corner: [join $figures { }]"
  }
}

# Worst slack over every corner, in ns.
proc worst_slack {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e30}]
}

# Endpoints under a slack, by corner, for comparing one stage with the next.
proc write_endpoints {file limit} {
  set handle [open $file w]
  foreach corner $::corners {
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $limit] {
        puts $handle "$corner $side [format %.4f [get_property $end slack]] [get_full_name [get_property $end endpoint]]"
      }
    }
  }
  close $handle
}
