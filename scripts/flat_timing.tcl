proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "input: $name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    stop "input: $path is missing"
  }
  return $path
}

# Run a step with its messages captured and printed. An error, or a warning that the tool
# only prints, fails the run, because either means the inputs were not read as written.
proc step {name script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    stop "$name: $result"
  }
  foreach line [split $text "\n"] {
    # Warning 1010 names clocks without a common period (clk_sample against the others), which
    # the SDC times as asynchronous. A path search that touches both prints it.
    if {[regexp {^Warning 1010:} $line]} {
      continue
    }
    if {[regexp {^(Warning|Error)} $line]} {
      stop "$name: $line"
    }
  }
  return $text
}

proc ns {value} {
  return [format "%.3f" $value]
}

set check [setting STA_CHECK]
set corner [setting STA_CORNER]
set mode [setting STA_MODE]
set out_dir [setting STA_OUT]
set ideal [expr {[setting STA_IDEAL_CLOCKS 0] eq "1"}]
set no_spef [expr {[setting STA_NO_SPEF 0] eq "1"}]
if {$check ni {timing clock_tree}} {
  stop "input: STA_CHECK is $check, not timing or clock_tree"
}
if {$check eq "clock_tree" && ($mode ne "func" || $ideal)} {
  stop "input: the clock tree is measured in func mode on propagated clocks"
}
# The partition alone is judged only for its clock tree, before the top is built on it.
set level [setting STA_LEVEL corr_top]
if {$level ni {corr_top corr_partition}} {
  stop "input: STA_LEVEL is $level, not corr_top or corr_partition"
}
if {$level eq "corr_partition" && $check ne "clock_tree"} {
  stop "input: the partition alone is judged only for its clock tree"
}
file mkdir $out_dir
puts "flat $check of $level, mode $mode, corner $corner"

# LIBRARIES
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  stop "input: no libraries for corner $corner"
}
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
set memory_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
step liberty {
  read_liberty [require_file $cell_lib]
  foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty [require_file $memory_dir/${memory}_[dict get $memory_views $corner].lib]
  }
}

# NETLISTS
set partition_netlist [require_file [setting STA_PARTITION_NETLIST]]
if {$level eq "corr_partition"} {
  step netlist {
    read_verilog $partition_netlist
    link_design corr_partition
  }
  set partitions {}
} else {
  set top_netlist [require_file [setting STA_TOP_NETLIST]]
  step netlist {
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design corr_top
  }
  set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "corr_partition"} {
    stop "netlist: $partition is not a linked corr_partition"
  }
  if {![llength [get_cells -quiet $partition/*]]} {
    stop "netlist: $partition is empty, so the partition netlist was not read in full"
  }
}

# PARASITICS
# The partition SPEF is read once for each copy, under the copy's own instance path.
if {$no_spef} {
  puts "parasitics: none read (development run on a netlist without extraction)"
} else {
  # {corner} stands for the short corner name, {view} for the corner's full name, as sign-off
  # names its parasitics (slow_1p08V_125C.spef).
  set spef_names [list \{corner\} $corner \{view\} [dict get $cell_views $corner]]
  set partition_spef [require_file [string map $spef_names [setting STA_PARTITION_SPEF]]]
  if {$level eq "corr_partition"} {
    step spef {
      read_spef $partition_spef
    }
  } else {
    set top_spef [require_file [string map $spef_names [setting STA_TOP_SPEF]]]
    step spef {
      read_spef $top_spef
      foreach partition $partitions {
        read_spef -path $partition $partition_spef
      }
    }
  }

  # Unconnected inputs (unused AXI address and strobe bits) have no extracted net and drive
  # nothing, so only an unannotated driver with a timing arc out of it fails the run.
  set annotation [step annotation {report_parasitic_annotation -report_unannotated}]
  set missing {}
  set counts {}
  foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found (\d+) (?:unannotated|partially unannotated) drivers\.$} $line -> count]} {
      lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set object [get_ports -quiet $name]
      if {[llength $object]} {
        set pin [sta::get_port_pin $object]
      } else {
        set pin [get_pins -quiet $name]
      }
      if {![llength $pin]} {
        stop "annotation: driver $name not found"
      }
      set arcs 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        if {[$edges has_next]} {
          incr arcs
        }
        $edges finish
      }
      if {$arcs} {
        lappend missing $name
      }
    } else {
      stop "annotation: unparsed line '$line'"
    }
  }
  if {[llength $counts] != 2} {
    stop "annotation: the report has no driver counts"
  }
  if {[llength $missing]} {
    stop "annotation: [llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  }
  lassign $counts unannotated partial
  puts "parasitics: every loaded driver annotated, $unannotated unannotated and $partial partially annotated drivers without loads"
}

# CONSTRAINTS
# The SDC measures port budgets against the mean clock arrival once the tree is marked built.
set sdc [require_file [setting STA_SDC flow/${level}_$mode.sdc]]
if {!$ideal} {
  set ::clock_tree_built 1
}
step sdc {
  read_sdc $sdc
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port budgets of $clock count from $pin"
  }
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  set kind [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  puts "clock [get_name $clock]: period [get_property $clock period] ns, $kind"
}

# CASE
set case [setting STA_CASE none]
if {$case ne "none"} {
  puts "case: $case"
  step case {
    source [require_file $case]
  }
}

# SETUP AND HOLD
proc path_rows {ends} {
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

if {$check eq "timing"} {
  set failures {}
  foreach {side sense} {setup max hold min} {
    set worst [worst_slack -$sense]
    if {$worst > 1e6} {
      stop "$side: no constrained path"
    }
    set total [total_negative_slack -$sense]
    set failing [sta::endpoint_violation_count $sense]
    puts "RESULT $mode $corner $side worst [ns $worst] total [ns $total] failing $failing"
    lassign [lindex [path_rows [find_timing_paths -path_delay $sense]] 0] - from to
    puts "WORST $mode $corner $side $from -> $to"
    if {$worst < 0} {
      lappend failures "$side: worst slack [ns $worst] ns, total [ns $total] ns, $failing failing endpoints"
    }
    report_checks -path_delay $sense -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 > $out_dir/${side}_paths.txt
  }

  # Boundary paths are those through any pin of a partition copy, so top to partition,
  # partition to top, partition to partition and port feedthroughs are all included.
  set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
  foreach {side sense} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $sense -group_path_count 10 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      stop "$side: no path crosses a partition boundary"
    }
    foreach row [lrange [path_rows $ends] 0 4] {
      lassign $row slack from to
      puts "BOUNDARY $mode $corner $side [ns $slack] $from -> $to"
    }
    report_checks -through $boundary -path_delay $sense -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 > $out_dir/${side}_boundary_paths.txt
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    exit 1
  }
  puts "PASS flat timing $mode $corner"
  exit 0
}

# CLOCK ARRIVALS
# A register's insertion is the arrival of the clock's rising edge at its clock pin, midway
# between the early and the late arrival, so that the OCV derates do not count twice.
proc insertion {pin clock} {
  set edge [sta::time_sta_ui [$clock time rise]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0 - $edge}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Clock gates above a register's clock pin, found by walking back through buffers, inverters and
# gates to the clock port. Counts are kept for each driver pin, since most registers share them.
set gate_counts [dict create]
proc driver_of {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set from {}
  while {[$edges has_next]} {
    set edge [$edges next]
    set candidate [$edge from_pin]
    if {[$edge role] in {width period}} {
      continue
    }
    if {![$candidate is_top_level_port] && [get_property $candidate lib_pin_name] in {GATE SCE}} {
      continue
    }
    set from $candidate
  }
  $edges finish
  return $from
}

proc gates_above {pin} {
  global gate_counts
  set driver [driver_of $pin]
  if {$driver eq ""} {
    stop "clock tree: [get_full_name $pin] has no driver"
  }
  if {[$driver is_top_level_port]} {
    return 0
  }
  set key [get_full_name $driver]
  if {[dict exists $gate_counts $key]} {
    return [dict get $gate_counts $key]
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  if {![regexp {^sg13g2_(buf|inv|slgcp)_} $cell]} {
    stop "clock tree: [get_full_name $pin] is clocked through $cell"
  }
  set input [driver_of $driver]
  set count [expr {[gates_above $input] + [string match sg13g2_slgcp_* $cell]}]
  dict set gate_counts $key $count
  return $count
}

set limit_insertion 5.1
set limit_skew 0.7
set enforced [expr {$corner eq "slow"}]

# PARTITION ALONE
# The partition's share of the budget in the physical design notes (section Clock tree plan):
# every register within 2.60 ns of the pin at slow and 1.25 ns at fast, and within 0.25 ns of
# each other, at both corners.
if {$level eq "corr_partition"} {
  set limit_insertion [expr {$corner eq "slow" ? 2.60 : 1.25}]
  set limit_skew 0.25
  set enforced 1
  set classes [dict create ungated {} root {} leaf {} macros {}]
  set latest {}
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set time [insertion $pin [get_clocks clk_core]]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      dict lappend classes macros $time
      continue
    }
    set depth [gates_above $pin]
    if {$depth > 2} {
      stop "clock tree: [get_full_name $pin] sits behind $depth clock gates in series"
    }
    dict lappend classes [lindex {ungated root leaf} $depth] $time
    if {![llength $latest] || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  foreach class {ungated root leaf macros} {
    if {![llength [dict get $classes $class]]} {
      stop "clock tree: no $class clock pins"
    }
    lassign [spread [dict get $classes $class]] low high average
    puts "CLOCK $corner partition $class: [llength [dict get $classes $class]] clock pins, insertion [ns $low] to [ns $high] ns, mean [ns $average] ns"
  }
  set times [concat {*}[lmap class {ungated root leaf} {dict get $classes $class}]]
  lassign [spread $times] earliest last mean
  set skew [expr {$last - $earliest}]
  puts "CLOCK $corner partition macros are reported only, and counted in neither insertion nor skew"
  puts "CLOCK $corner partition registers: [llength $times], insertion [ns $earliest] to [ns $last] ns from the pin, skew [ns $skew] ns, mean [ns $mean] ns"
  puts "CLOCK $corner partition latest register: [lindex $latest 1]"
  set failures {}
  if {$last > $limit_insertion} {
    lappend failures "insertion: [ns $last] ns from the pin to [lindex $latest 1], over $limit_insertion ns"
  }
  if {$skew > $limit_skew} {
    lappend failures "skew: [ns $skew] ns over the partition registers, over $limit_skew ns"
  }
  if {!$enforced} {
    foreach failure $failures {
      puts "INFO $failure (limits apply at the slow corner)"
    }
    puts "PASS clock tree of the partition $corner (reported only)"
    exit 0
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    exit 1
  }
  puts "PASS clock tree of the partition $corner"
  exit 0
}
set clk_core [get_clocks clk_core]
set clk_axi [get_clocks clk_axi]
set groups [dict create top {} macros {} axi {}]
foreach partition $partitions {
  dict set groups $partition {}
}
set latest {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set time [insertion $pin $clk_core]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    dict lappend groups macros $time
    continue
  }
  set group top
  regexp {^(u_partition_\d)/} [get_full_name $pin] -> group
  dict lappend groups $group $time
  if {![llength $latest] || $time > [lindex $latest 0]} {
    set latest [list $time [get_full_name $pin]]
  }
}
foreach pin [all_registers -clock clk_axi -clock_pins -edge_triggered] {
  dict lappend groups axi [insertion $pin $clk_axi]
}
foreach group [concat top $partitions axi] {
  if {![llength [dict get $groups $group]]} {
    stop "clock tree: no $group registers on their clock"
  }
}

# INSERTION AND SKEW
set core_times [concat {*}[lmap group [concat top $partitions] { dict get $groups $group }]]
lassign [spread $core_times] earliest last mean
set skew [expr {$last - $earliest}]
foreach group [concat top $partitions macros] {
  if {[llength [dict get $groups $group]]} {
    lassign [spread [dict get $groups $group]] low high average
    puts "CLOCK $corner clk_core $group: [llength [dict get $groups $group]] clock pins, insertion [ns $low] to [ns $high] ns, mean [ns $average] ns"
  }
}
puts "CLOCK $corner clk_core macros are reported only, and counted in neither insertion nor skew"
puts "CLOCK $corner clk_core registers: [llength $core_times], insertion [ns $earliest] to [ns $last] ns, skew [ns $skew] ns"
puts "CLOCK $corner clk_core latest register: [lindex $latest 1]"

lassign [spread [dict get $groups top]] - - top_mean
lassign [spread [dict get $groups axi]] axi_low axi_high axi_mean
set axi_offset [expr {max(abs($axi_low - $top_mean), abs($axi_high - $top_mean))}]
puts "CLOCK $corner clk_axi registers: [llength [dict get $groups axi]], insertion [ns $axi_low] to [ns $axi_high] ns, mean [ns $axi_mean] ns"
puts "CLOCK $corner clk_axi against the top clk_core mean of [ns $top_mean] ns: at most [ns $axi_offset] ns apart"

set failures {}
if {$last > $limit_insertion} {
  lappend failures "insertion: [ns $last] ns to [lindex $latest 1], over $limit_insertion ns"
}
if {$skew > $limit_skew} {
  lappend failures "skew: [ns $skew] ns over every clk_core register, over $limit_skew ns"
}
if {$axi_offset > $limit_skew} {
  lappend failures "axi: a clk_axi register is [ns $axi_offset] ns from the top clk_core mean, over $limit_skew ns"
}
if {!$enforced} {
  foreach failure $failures {
    puts "INFO $failure (limits apply at the slow corner)"
  }
  puts "PASS clock tree $corner (reported only)"
  exit 0
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS clock tree $corner"
