set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "final"}]
set goal 52.0
set spread 2.0
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Cell area (standard cells and memories) over the core, less any hardened partition placed in it.
# Fill and decap cells (LEF class CORE SPACER) and well taps hold no logic, so they are left out.
proc measure {file} {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL input: $file holds no design"
    exit 1
  }
  set block [$chip getBlock]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getArea] / $dbu2}]
    if {[$master getName] eq "corr_partition"} {
      set core_area [expr {$core_area - $area}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  odb::dbDatabase_destroy $db
  if {$core_area <= 0 || $cells == 0} {
    puts "FAIL input: $file has no core or no cells"
    exit 1
  }
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc describe {figures} {
  dict with figures {
    return [format "%d cells of %.0f um2, macros %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
  }
}

foreach level {corr_partition corr_top} {
  set level_dir $flow_build/$level

  # STARTING UTILIZATION
  set starting_db $level_dir/scan.odb
  if {$level eq "corr_partition" && [info exists ::env(CHECK_STARTING_DB)]} {
    set starting_db $::env(CHECK_STARTING_DB)
  }
  set start [measure $starting_db]
  set starting [dict get $start utilization]
  puts [format "%s starting_utilization_pct %.2f (%s)" $level $starting [describe $start]]

  # The flow writes its own figure when it swaps in the scan flops, and both must use one definition.
  if {$starting_db eq "$level_dir/scan.odb"} {
    set flow_file $level_dir/starting_utilization.txt
    if {![file exists $flow_file]} {
      puts "FAIL input: $flow_file is missing"
      exit 1
    }
    set handle [open $flow_file]
    set flow_figure [string trim [read $handle]]
    close $handle
    if {![string is double -strict $flow_figure]} {
      puts "FAIL input: $flow_file holds no figure"
      exit 1
    }
    result [expr {abs($flow_figure - $starting) < 0.01}] $level/flow_figure \
      [format "%.2f%% here, %s%% in %s" $starting $flow_figure $flow_file]
  }

  if {$level eq "corr_partition"} {
    result [expr {abs($starting - $goal) <= $spread}] $level/starting \
      [format "%.2f%% against %.1f%% (within %.1f points)" $starting $goal $spread]
  }

  # FINAL UTILIZATION
  set end [measure $level_dir/$final_stage.odb]
  set final [dict get $end utilization]
  puts [format "%s final_utilization_pct %.2f (%s, %s.odb)" $level $final [describe $end] $final_stage]
  result [expr {abs([dict get $end core_area] - [dict get $start core_area]) < 0.01}] $level/outline \
    [format "core %.0f um2 at the start and %.0f um2 at the end" [dict get $start core_area] [dict get $end core_area]]
  puts [format "%s utilization %.2f%% at the start, %.2f%% at the end (%+.2f points)" $level $starting $final \
    [expr {$final - $starting}]]
}

puts [expr {$failures ? "CHECK FAILED: $failures items" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
