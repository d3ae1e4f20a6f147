source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_verilog $level_dir/synth.v
link_design $level
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FUNC)

# ABC puts buffers on every large fan-out, and placement rebuffers those nets from real distances.
remove_buffers

# OUTLINE
# The core is sized for 52% starting utilization, which is cell area after the scan swap plus
# macro area, over core area. It keeps the 1,360 : 1,105 shape of the first plan. The width is a whole number
# of sites and the height of rows, so edge pins land on track.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_growth [expr {[[$db findMaster sg13g2_sdfrbpq_1] getArea] - [[$db findMaster sg13g2_dfrbpq_1] getArea]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
    if {[string match sg13g2_dfrbpq_* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_target [expr {($cell_area + $macro_area) / $dbu2 / 0.52}]
set shape [expr {1360.0 / 1105.0}]
set core_width [expr {ceil(sqrt($core_target * $shape) / 0.48) * 0.48}]
set core_height [expr {ceil($core_target / $core_width / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * 4.80}]
set die_height [expr {$core_height + 2 * 3.78}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 4.80 3.78 [expr {$die_width - 4.80}] [expr {$die_height - 3.78}]]
source $::env(FLOW_DIR)/tracks.tcl

# DUMP MEMORIES
# Both banks sit side by side on the south (outer) edge with their pins turned north, into the
# writer band above them. The row starts at the west end, so the south-east corner stays free
# for the arbiter next to the mem_* pins and for the test pins.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 2} {
  error "expected two dump memories, found [llength $memories]"
}
set core [$block getCoreArea]
set x [ord::microns_to_dbu 4.80]
set y [$core yMin]
set gap [ord::microns_to_dbu 4.80]
foreach memory $memories {
  $memory setOrient MX
  $memory setLocation $x $y
  $memory setPlacementStatus FIRM
  set x [expr {$x + [[$memory getMaster] getWidth] + $gap}]
}
set memory_top [ord::dbu_to_microns [[[lindex $memories 0] getBBox] yMax]]

# No rows under or right beside the macros.
cut_rows -halo_width_x 4.80 -halo_width_y 3.78

# PINS
# The spine is to the east and the west channel to the north in this frame. Samples, epoch
# and channel registers enter near the inner north-east corner, the memory read port and dump
# status at the east end of the writer band, the clock at the middle of the east edge and the
# test pins below the writer band.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set mid [expr {$die_height / 2}]
set_io_pin_constraint -region right:[expr {$die_height - 260}]-[expr {$die_height - 10}] \
  -pin_names [port_names {sample_* cfg_*}]
set_io_pin_constraint -region right:[expr {$memory_top + 5}]-[expr {$memory_top + 150}] \
  -pin_names [port_names {mem_* dump_*}]
set_io_pin_constraint -region right:[expr {$mid - 10}]-[expr {$mid + 10}] \
  -pin_names [port_names {clk_core rst_core_n}]
set_io_pin_constraint -region right:10-[expr {$memory_top - 5}] \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# CHECKPOINT
report_design_area
write_db $level_dir/floorplan.odb
