read_db $::env(LEVEL_DIR)/pdn.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
read_sdc $::env(SDC_FUNC)
# The flow leaves scan_en free, so that its net is buffered like any other and the shift paths
# get hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Placement blockages keep logic out of the top's channels, and only repair buffers may use them.
# Global placement still leaves some cells inside a channel, so they are legalized out of it
# while the blockages hold. Legalized in the east channel beside their ports, five result_data
# registers were cut off from the clock tree by a partition, and their clock wire went round it
# (4 ns of insertion at global route, run 35).
if {[llength [[ord::get_db_block] getBlockages]]} {
  detailed_placement -max_displacement {3200 200}
}
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# MEMORY READ REGISTERS
# The register that takes each memory output, with the gates of its load enable, moves next to
# its pin, into a fence along the macro's pin edge that no other cell may enter. Placed freely,
# these registers went up to 330 um toward their loads, and the macro pin cannot drive that wire
# (64 fF limit). Without the fence, legalization took them up to 270 um away again. The fence is
# set after global placement, because the placer's timing repair stopped on a fenced register
# (RSZ-2008).
proc read_register_cells {net depth} {
  global edge_flops
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $edge_flops [$inst getId]]} {
      lappend cells $inst
    } elseif {$depth < 3} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] <= 3} {
          set found [read_register_cells [$output getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            lappend cells $inst {*}$found
          }
        }
      }
    }
  }
  return $cells
}
set block [ord::get_db_block]
set edge_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set edge_flops [[sta::sta_to_db_inst $cell] getId] 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set pin_x {}
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  set box [$memory getBBox]
  set cells {}
  set pin_y 0
  foreach pin [$memory getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set found_cells [read_register_cells [$pin getNet] 0]
      lassign [$pin getAvgXY] found x pin_y
      foreach inst $found_cells {
        dict set pin_x $inst $x
      }
      lappend cells {*}$found_cells
    }
  }
  set cells [lsort -unique $cells]
  set area 0
  foreach inst $cells {
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
  # One row for the halo and whole rows for the cells at 60%. At 75% the partition's fence had no
  # room left for resized cells and antenna diodes.
  set rows [expr {1 + int(ceil($area / 0.6 / [$box getDX] / $row_height))}]
  # outer edge on a row boundary
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set edge [expr {[$box yMin] - $rows * $row_height}]
    set edge [expr {$row_y + int(floor(double($edge - $row_y) / $row_height)) * $row_height}]
    set band [list [$box xMin] $edge [$box xMax] [$box yMin]]
  } else {
    set edge [expr {[$box yMax] + $rows * $row_height}]
    set edge [expr {$row_y + int(ceil(double($edge - $row_y) / $row_height)) * $row_height}]
    set band [list [$box xMin] [$box yMax] [$box xMax] $edge]
  }
  set region [odb::dbRegion_create $block [$memory getName]_read]
  odb::dbBox_create $region {*}$band
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region [$memory getName]_read]
  set band_y [expr {([lindex $band 1] + [lindex $band 3]) / 2}]
  foreach inst $cells {
    $group addInst $inst
    $inst setLocation [dict get $pin_x $inst] $band_y
  }
  puts [format "memory read fence of %s: %d cells, %.0f um2, %d rows" [$memory getName] [llength $cells] \
    [expr {$area / [$block getDbUnitsPerMicron] ** 2}] $rows]
}

# SCAN CHAINS
foreach {clock first last} $::env(SCAN_CHAINS) {
  stitch_chains $clock $first $last
}

# TIE CELLS
# Every tied pin gets a tie cell of its own beside it. One tie cell for all the tied macro inputs
# drove 218 pins at 1.6 ns of slew.
repair_tie_fanout -separation 2.0 [join $::env(TIE_LOW) /]
repair_tie_fanout -separation 2.0 [join $::env(TIE_HIGH) /]

# PORT BUFFERS AND ELECTRICAL REPAIR
# Repair buffers start at buf_2, because buf_1 fan-out trees on the spine's long wires cost up to
# 1.8 ns a stage. Wires are cut at 400 um, because x1 gates on nets across the strip took up to 2 ns.
# test_mode is freed for this repair alone. Under case analysis neither buffer_ports nor
# repair_design touches its net, which then reached the clock gates' SCE pins at 17.5 ns of slew.
set_dont_use sg13g2_buf_1
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
# Each net between a port and its buffer is held, because hold repair after the clock tree
# otherwise puts its delay cells between the port and the buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -max_wire_length 400
set_case_analysis 0 [get_ports test_mode]
# Flops pulled into a top channel by their edge pin must reach the spine, which lies up to a
# partition width away, so legalization may move a cell that far.
detailed_placement -max_displacement {3200 200}
estimate_parasitics -placement
puts "before timing repair:"
report_worst_slack -max
report_tns

# SETUP REPAIR
# Repair aims 0.3 ns past zero, to leave room for the clock tree and routing.
# At the top the repair only sizes, swaps and clones here. Its buffering on placement estimates
# put 40 sg13g2_buf_2 in series on u_divide.divisor_1x[1] (-0.70 ns, run 34), which no later
# repair removes, and the repair at global route buffers on better estimates.
set buffering {}
if {!$::env(PLACE_SETUP_BUFFERING)} {
  set buffering -skip_buffering
}
repair_timing -setup -repair_tns 100 -setup_margin 0.3 {*}$buffering
detailed_placement -max_displacement {3200 200}
global_connect
check_placement -verbose

# CONSTRAINT AND SUPPLY CHECKS
if {![check_setup -verbose]} {
  error "check_setup is not clean"
}
# The top has no supply pins, because it is fed at the ends of its TopMetal2 straps.
foreach net {VDD VSS} {
  set terminals {}
  if {![llength [[[ord::get_db_block] findNet $net] getBTerms]]} {
    set terminals -dont_require_terminals
  }
  check_power_grid -net $net {*}$terminals
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

# TIMING, SLOW CORNER
estimate_parasitics -placement
set report $::env(LEVEL_DIR)/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -max
report_tns
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "standard cells: $cells"

# CHECKPOINT
write_db $::env(LEVEL_DIR)/place.odb
