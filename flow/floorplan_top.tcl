source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_verilog $level_dir/synth.v
link_design $level
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FUNC)
remove_buffers

# OUTLINE
# Four partitions 2x2 around a vertical spine, a north strip across the full width, and plain
# channels of seven rows (26.46 um) between the north and south partitions. The spine starts at
# the 250 um of the first plan and widens until the top's own cells fit at TOP_UTILIZATION in
# spine and strip. The height then follows from the 1.2 : 1 shape. At 52% the placer found a
# minimum feasible density of 0.61 once scan, the tree and repair had grown the cells, and global
# routing did not converge in the spine. The flow therefore starts the top lower.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set partition_master [$db findMaster corr_partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set channel 26.46
set scan_growth [expr {[[$db findMaster sg13g2_sdfrbpq_1] getArea] - [[$db findMaster sg13g2_dfrbpq_1] getArea]}]
set cell_area 0
set memory_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "corr_partition"} {
    continue
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + [$master getArea]}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
    if {[string match sg13g2_dfrbpq_* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set top_target [expr {($cell_area + $memory_area) / $dbu2 / $::env(TOP_UTILIZATION)}]
set spine 249.6
while 1 {
  set die_width [expr {2 * $partition_width + $spine}]
  set die_height [expr {ceil($die_width / 1.2 / 3.78) * 3.78}]
  set strip [expr {$die_height - 2 * $partition_height - $channel}]
  set top_area [expr {$spine * (2 * $partition_height + $channel) + $die_width * $strip}]
  if {$strip >= 230.0 && $top_area >= $top_target} {
    break
  }
  set spine [expr {$spine + 9.6}]
}
puts [format "outline: top cells %.0f um2, memories %.0f um2, spine %.2f um, strip %.2f um, die %.2f x %.2f um" \
  [expr {$cell_area / $dbu2}] [expr {$memory_area / $dbu2}] $spine $strip $die_width $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_DIR)/tracks.tcl

# PARTITIONS
# One layout in four orientations (SW as drawn, NW mirrored about x, SE about y, NE turned half
# round), so that its spine-facing edge and its inner corner always meet the die centre.
set east_x [expr {$partition_width + $spine}]
set north_y [expr {$partition_height + $channel}]
set quadrants [dict create \
  u_partition_0 [list MX 0 $north_y] \
  u_partition_1 [list R180 $east_x $north_y] \
  u_partition_2 [list R0 0 0] \
  u_partition_3 [list MY $east_x 0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_partition"} {
    continue
  }
  lassign [dict get $quadrants [$inst getName]] orient x y
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# STRIP MEMORIES
# Both 256x64 macros sit against the north edge with their pins facing south into the strip
# logic. They stand either side of the spine, so the register bus comes down between them from
# the north pins to the register block, and each macro faces its own half of the estimator.
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "corr_partition"} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 2} {
  error "expected two strip memories, found [llength $memories]"
}
set memory_height [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getHeight]]
set memory_width [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getWidth]]
set memory_y [expr {floor(($die_height - $memory_height - 3.78) / 3.78) * 3.78}]
set west_memory [lindex $memories 0]
$west_memory setOrient R0
$west_memory setLocation [ord::microns_to_dbu [expr {$partition_width - $memory_width}]] [ord::microns_to_dbu $memory_y]
$west_memory setPlacementStatus FIRM
set east_memory [lindex $memories 1]
$east_memory setOrient R0
$east_memory setLocation [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $memory_y]
$east_memory setPlacementStatus FIRM

# Rows only in the spine, the strip and the two channels. The channels take repeaters alone,
# because they are blocked for global placement and opened to repair buffers after it.
cut_rows -halo_width_x 2.40 -halo_width_y 3.78
foreach x [list 0 $east_x] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $partition_height] \
    [ord::microns_to_dbu [expr {$x + $partition_width}]] [ord::microns_to_dbu $north_y]
}

# CHANNEL MOUTHS
# The first 60 um of each channel from the spine has no rows. Repair placed the repeater of each
# net that joins a north and a south partition pin halfway between the two pins, which is the
# channel mouth, and the stubs of those repeaters took the tracks that the result nets need
# there, so global routing overflowed at the east mouth. Without rows there the repeaters stay
# in the spine.
set mouth 60.0
set mouth_spans [list [expr {$partition_width - $mouth}] $partition_width $east_x [expr {$east_x + $mouth}]]
set mouth_spans [lmap x $mouth_spans {ord::microns_to_dbu $x}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [ord::microns_to_dbu $partition_height] || [$box yMax] > [ord::microns_to_dbu $north_y]} {
    continue
  }
  set site_width [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  set pieces {}
  set start $row_x
  foreach {low high} $mouth_spans {
    if {$high <= $start || $low >= $row_end} {
      continue
    }
    lappend pieces $start [expr {min($low, $row_end)}]
    set start [expr {$row_x + int(ceil(double($high - $row_x) / $site_width)) * $site_width}]
  }
  lappend pieces $start $row_end
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set index 0
  foreach {low high} $pieces {
    set sites [expr {($high - $low) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $low $row_y $orient $direction $sites $site_width
      incr index
    }
  }
}

# PINS
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set channel_low [expr {$partition_height + 2}]
set channel_high [expr {$north_y - 2}]
set spine_low [expr {$partition_width + 5}]
set spine_high [expr {$east_x - 5}]
set_io_pin_constraint -region left:$channel_low-$channel_high \
  -pin_names [port_names {sample_* rst_sample_n}]
set_io_pin_constraint -region top:$spine_low-$spine_high \
  -pin_names [port_names {s_axi_* epoch_strobe irq rst_core_n rst_axi_n}]
set_io_pin_constraint -region right:$channel_low-$channel_high \
  -pin_names [port_names {result_*}]
set_io_pin_constraint -region bottom:$spine_low-$spine_high \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
# The TopMetal1 straps stack vias down to the Metal1 rail at the south edge. Pins on the south and
# north edges keep clear of them (flow/top_straps.tcl), and the grid stage checks the result.
source $::env(FLOW_DIR)/top_straps.tcl
set strap_exclusions [concat [strap_pin_exclusions bottom $die_width 1.0] [strap_pin_exclusions top $die_width 1.0]]

# CLOCK PINS
# The clock roots carry the tree's non-default rule (0.42 um spacing on Metal2 to Metal5), which
# a neighbour one track away breaks, so the clock pins are placed first and every other pin keeps
# 3 um clear of them. clk_core and clk_axi take the middle of the strap gaps either side of the
# spine centre, where the trunks start down the spine, and clk_sample the middle of the west
# channel.
set half_pitch [expr {$tm1_pitch / 2.0}]
set spine_centre [expr {$partition_width + $spine / 2.0}]
set gap [expr {int(floor(($spine_centre - $tm1_offset) / $half_pitch))}]
set clock_pins {}
foreach {name k} [list clk_core $gap clk_axi [expr {$gap - 1}]] {
  set gap_low [expr {$tm1_offset + $k * $half_pitch + $tm1_width + 1.0}]
  set gap_high [expr {$tm1_offset + ($k + 1) * $half_pitch - $tm1_width / 2.0 - 1.0}]
  set x [expr {round(($gap_low + $gap_high) / 2.0 / 0.48) * 0.48}]
  lappend clock_pins $name top Metal2 {0.2 0.72} $x $die_height
}
set y [expr {round(($partition_height + $north_y) / 2.0 / 0.42) * 0.42}]
lappend clock_pins clk_sample left Metal3 {0.72 0.2} 0 $y
set clock_exclusions {}
foreach {name edge layer size x y} $clock_pins {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  set along [expr {$edge eq "left" ? $y : $x}]
  lappend clock_exclusions -exclude $edge:[expr {$along - 3.0}]-[expr {$along + 3.0}]
  puts [format "clock pin %s on the %s edge at %.2f um" $name $edge $along]
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
  {*}$strap_exclusions {*}$clock_exclusions

# CHECKPOINT
report_design_area
write_db $level_dir/floorplan.odb
