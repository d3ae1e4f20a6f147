set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "corr_partition"}]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/$level/place.odb"}]
set utilization_file build/flow/$level/starting_utilization.txt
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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

foreach file [list $placed $utilization_file build/flow/$level/place.log] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# TARGETS
# A pin window is an edge with its low and high ends in um, as expressions of the die size
# (width, height), the memory row (memory) and the top's spine and channel.
set targets [dict create \
  corr_partition [dict create \
    utilization {52.0 2.0} \
    halo {4.80 3.78} \
    memories {RM_IHPSG13_1P_256x48_c2_bm_bist MX 2} \
    chains {clk_core 0 7} \
    pins {
      {sample_* cfg_*} {right {$height - 260} {$height - 10}}
      {mem_* dump_*} {right {$memory + 5} {$memory + 150}}
      {clk_core rst_core_n} {right {$height / 2 - 10} {$height / 2 + 10}}
      {test_mode scan_en scan_in* scan_out*} {right 10 {$memory - 5}}
    } \
    pin_layers {Metal2 Metal3} \
    supply_layers {Metal1 Metal4 Metal5 TopMetal1} \
    max_layer TopMetal1] \
  corr_top [dict create \
    utilization {0.0 54.0} \
    halo {2.40 3.78} \
    memories {RM_IHPSG13_1P_256x64_c2_bm_bist R0 2} \
    chains {clk_core 32 37 clk_axi 38 38 clk_sample 39 39} \
    pins {
      {sample_* clk_sample rst_sample_n} {left {$channel_low} {$channel_high}}
      {s_axi_* epoch_strobe irq clk_core clk_axi rst_core_n rst_axi_n} {top {$spine_low} {$spine_high}}
      {result_*} {right {$channel_low} {$channel_high}}
      {test_mode scan_en scan_in* scan_out*} {bottom {$spine_low} {$spine_high}}
    } \
    pin_layers {Metal2 Metal3 Metal4 Metal5} \
    supply_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2} \
    max_layer TopMetal1 \
    partitions {u_partition_0 MX u_partition_1 R180 u_partition_2 R0 u_partition_3 MY} \
    channel 30.0 \
    shape 1.2]]
if {![dict exists $targets $level]} {
  puts "FAIL input: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# STARTING UTILIZATION
set handle [open $utilization_file]
set utilization [string trim [read $handle]]
close $handle
if {![string is double -strict $utilization]} {
  puts "FAIL input: $utilization_file holds no figure"
  exit 1
}
lassign [dict get $target utilization] goal spread
if {$level eq "corr_partition"} {
  result [expr {abs($utilization - $goal) <= $spread}] utilization "$utilization% against $goal% (within $spread points)"
} else {
  result [expr {$utilization <= $spread}] utilization "$utilization% in spine, strip and channels (at most $spread%)"
}

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# MACROS
lassign [dict get $target memories] memory_master memory_orient memory_count
set memories {}
set blocks {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $memory_master} {
    lappend memories $inst
  } elseif {$name eq "corr_partition"} {
    lappend blocks $inst
  }
}
result [expr {[llength $memories] == $memory_count}] macros/count "[llength $memories] of $memory_master, $memory_count expected"
set macro_boxes {}
foreach inst [concat $memories $blocks] {
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  result $inside macros/$name/inside "lower left at [microns [$box xMin]] [microns [$box yMin]]"
  result [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] macros/$name/grid "on the 0.005 um manufacturing grid"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros/$name/fixed "status [$inst getPlacementStatus]"
}
foreach inst $memories {
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq $memory_orient}] macros/[$inst getName]/orientation \
    "[$inst getOrient], $memory_orient expected (pins toward the logic)"
  if {$level eq "corr_partition"} {
    result [expr {[$box yMin] == [$core yMin]}] macros/[$inst getName]/edge "on the south edge of the core"
  } else {
    result [expr {[$die yMax] - [$box yMax] <= [ord::microns_to_dbu 10.0]}] macros/[$inst getName]/edge "against the north edge"
  }
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    lassign [lindex $macro_boxes $i] a ax0 ay0 ax1 ay1
    lassign [lindex $macro_boxes $j] b bx0 by0 bx1 by1
    set apart [expr {$ax1 <= $bx0 || $bx1 <= $ax0 || $ay1 <= $by0 || $by1 <= $ay0}]
    result $apart macros/overlap "$a and $b"
  }
}

# TOP ARRANGEMENT
if {$level eq "corr_top"} {
  set aspect [expr {$width / $height}]
  result [expr {abs($aspect - [dict get $target shape]) <= 0.01}] outline/shape [format "%.3f : 1" $aspect]
  dict for {name orient} [dict get $target partitions] {
    set inst [$block findInst $name]
    result [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}] partitions/$name "[expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}], $orient expected"
  }
  set south [[$block findInst u_partition_2] getBBox]
  set north [[$block findInst u_partition_0] getBBox]
  set east [[$block findInst u_partition_3] getBBox]
  set channel [microns [expr {[$north yMin] - [$south yMax]}]]
  result [expr {$channel <= [dict get $target channel]}] channels/width "$channel um"
  set channel_low [microns [$south yMax]]
  set channel_high [microns [$north yMin]]
  set spine_low [microns [$south xMax]]
  set spine_high [microns [$east xMin]]
}

# KEEP-OUTS
# No standard cell within the halo of a macro, and no row under one.
lassign [dict get $target halo] halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo_x + 1 && [$box xMin] < $x1 + $halo_x - 1 && [$box yMax] > $y0 - $halo_y + 1 && [$box yMin] < $y1 + $halo_y - 1} {
      incr intruders
      set example "[$inst getName] at $name"
    }
  }
}
result [expr {$intruders == 0}] keepouts/cells "$intruders cells inside a macro halo $example"
set covered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr covered
    }
  }
}
result [expr {$covered == 0}] keepouts/rows "$covered rows under a macro"

# PINS
set memory [microns [[[lindex $memories 0] getBBox] yMax]]
set pin_layers [dict get $target pin_layers]
foreach {patterns window} [dict get $target pins] {
  lassign $window edge low high
  set low [expr [subst $low]]
  set high [expr [subst $high]]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        switch $edge {
          left { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
          right { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
          bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
          top { set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
        }
        if {!$ok || $layer ni $pin_layers} {
          lappend misplaced "$name ($layer at $x $y)"
        }
      }
    }
  }
  set detail "$count pins on the $edge edge between [format %.1f $low] and [format %.1f $high] um"
  if {[llength $misplaced]} {
    append detail ", misplaced: [lrange $misplaced 0 4]"
  }
  result [expr {$count > 0 && ![llength $misplaced]}] "pins/[lindex $patterns 0]" $detail
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD and Q pins, and through any buffer that
# repair put on the way, to its scan_out port.
proc next_link {net chain} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdfrbpq_* [$master getName]]} {
      return [list flop [$iterm getInst]]
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      set found [next_link [[[$iterm getInst] findITerm X] getNet] $chain]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    return [list port {}]
  }
  return [list none {}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
foreach {clock first last} [dict get $target chains] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last_flop ""
    set ended 0
    while {$length <= $scan_flops} {
      lassign [next_link $net $chain] kind flop
      if {$kind ne "flop"} {
        set ended [expr {$kind eq "port"}]
        break
      }
      incr length
      set last_flop [$flop getName]
      set net [[$flop findITerm Q] getNet]
    }
    incr traced $length
    result [expr {$ended && $length > 0 && $length <= 1500}] chains/$chain "$clock, $length flops, ends at scan_out\[$chain\]: [expr {$ended ? "yes" : "no"}]"
    result [expr {![string match *u_first $last_flop]}] chains/$chain/last "last flop $last_flop is no synchronizer first stage"
  }
}
if {$level eq "corr_partition"} {
  result [expr {$traced == $scan_flops}] chains/coverage "$traced of $scan_flops scan flops on a chain"
}

# ROUTING LAYERS
# The flow's highest signal layer and the grid's layers against the locked routing limits.
proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    puts "FAIL input: no match for $pattern in $file"
    exit 1
  }
  return $value
}
set limits signoff/$level.limits.toml
set top_layer [setting $limits {^top_layer\s*=\s*"(\S+)"}]
set top_supply_layer [setting $limits {^top_supply_layer\s*=\s*"(\S+)"}]
set flow_layer [setting flow/parasitics.tcl {^set ::env\(MAX_ROUTING_LAYER\) (\S+)}]
set tech [[ord::get_db] getTech]
result [expr {[[$tech findLayer $flow_layer] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]}] \
  layers/signal "flow routes signals up to $flow_layer, limit $top_layer"
set stray {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni [dict get $target supply_layers]} {
        lappend stray [$layer getName]
      }
    }
  }
}
set highest_supply ""
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ($highest_supply eq "" || [$layer getRoutingLevel] > [$highest_supply getRoutingLevel])} {
          set highest_supply $layer
        }
      }
    }
  }
}
result [expr {![llength $stray]}] layers/supply "grid on [dict get $target supply_layers] [lsort -unique $stray]"
result [expr {$highest_supply ne "NULL" && $highest_supply ne "" && [$highest_supply getRoutingLevel] <= [[$tech findLayer $top_supply_layer] getRoutingLevel]}] \
  layers/supply_top "grid up to [expr {$highest_supply eq "" ? "nothing" : [$highest_supply getName]}], limit $top_supply_layer"

puts [expr {$failures ? "CHECK FAILED: $failures items" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
