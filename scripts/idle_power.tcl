set flow_build $::env(FLOW_BUILD)
set stage $::env(POWER_NETLIST)
set power_dir $::env(POWER_DIR)
set limit_pct 15.0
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

proc require {file} {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
  return $file
}

# Run a report into a string, so that its counts can be read back.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc count {text pattern what} {
  if {![regexp -line $pattern $text -> value]} {
    puts "FAIL input: no $what in\n$text"
    exit 1
  }
  return $value
}

# TYPICAL CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty [require $platform/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach size {256x48 256x64} {
  read_liberty [require $platform/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib]
}

# NETLIST
read_verilog [require $flow_build/corr_partition/$stage.v]
read_verilog [require $flow_build/corr_top/$stage.v]
link_design corr_top
read_sdc flow/corr_top_func.sdc
set partitions [get_cells -quiet {u_partition_0 u_partition_1 u_partition_2 u_partition_3}]
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $partitions] != 4 || [llength $memories] != 10} {
  puts "FAIL input: [llength $partitions] partitions and [llength $memories] memories linked, 4 and 10 expected"
  exit 1
}

# PARASITICS
# The typical extraction of each level is read, or the nominal one where no typical file exists.
# Each partition copy takes the extraction of the partition under its instance name.
proc extraction {level} {
  global flow_build stage
  foreach name [list ${stage}_typ.spef $stage.spef] {
    if {[file exists $flow_build/$level/$name]} {
      return $flow_build/$level/$name
    }
  }
  puts "FAIL input: neither ${stage}_typ.spef nor $stage.spef in $flow_build/$level"
  exit 1
}

if {$::env(POWER_WITHOUT_SPEF) eq ""} {
  read_spef [extraction corr_top]
  foreach partition {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
    read_spef -path $partition [extraction corr_partition]
  }
  puts "parasitics: [extraction corr_top], [extraction corr_partition]"
  set annotation [captured report_parasitic_annotation]
  set unannotated [count $annotation {^Found (\d+) unannotated drivers} "unannotated driver count"]
  set partial [count $annotation {^Found (\d+) partially unannotated drivers} "partially unannotated driver count"]
  set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output"]]
  result [expr {$unannotated + $partial <= 0.02 * $drivers}] parasitics \
    "$unannotated unannotated and $partial partially annotated drivers of $drivers"
} else {
  puts "note: parasitics left out (POWER_WITHOUT_SPEF set), so wire loads are missing from both figures"
}

# ACTIVITY AND POWER
# Each bench run leaves the change dump of its own power window.
set scope corr_top_tb/dut
set scene [sta::cmd_scene]
foreach run {idle workload} {
  set activity [require $power_dir/$run.vcd]
  read_vcd -scope $scope $activity
  if {$run eq "idle" && [info exists ::env(IDLE_POWER_CASE)]} {
    puts "case: [require $::env(IDLE_POWER_CASE)]"
    source $::env(IDLE_POWER_CASE)
  }
  set annotation [captured report_activity_annotation]
  set annotated [count $annotation {^vcd\s+(\d+)} "count of pins annotated from the change dump"]
  set pins 0
  foreach {line origin number} [regexp -all -line -inline {^(\w+)\s+(\d+)$} $annotation] {
    incr pins $number
  }
  set coverage [expr {100.0 * $annotated / $pins}]
  result [expr {$coverage >= 95.0}] $run/activity [format "%d of %d pins from %s (%.1f%%)" $annotated $pins $activity $coverage]

  set total [lindex [sta::design_power $scene] 3]
  set macro 0.0
  foreach memory $memories {
    set macro [expr {$macro + [lindex [sta::instance_power $memory $scene] 3]}]
  }
  set cells [expr {$total - $macro}]
  dict set power $run $cells
  puts [format "%s power: %.3f mW in all, %.3f mW in the memories, %.3f mW in standard cells" \
    $run [expr {1e3 * $total}] [expr {1e3 * $macro}] [expr {1e3 * $cells}]]
}

# IDLE AGAINST FULL LOAD
set idle [dict get $power idle]
set workload [dict get $power workload]
if {$workload <= 0.0} {
  puts "FAIL input: no standard-cell power in the workload run"
  exit 1
}
set idle_pct [expr {100.0 * $idle / $workload}]
puts [format "idle_power_pct %.2f (idle %.3f mW, workload %.3f mW standard cells, %s netlist)" \
  $idle_pct [expr {1e3 * $idle}] [expr {1e3 * $workload}] $stage]
result [expr {$idle_pct <= $limit_pct}] idle_power [format "%.2f%% of full-load standard-cell power, at most %.0f%%" $idle_pct $limit_pct]

puts [expr {$failures ? "CHECK FAILED: $failures items" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
