read_db $::env(LEVEL_DIR)/scan.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/top_straps.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# Metal1 rails and TopMetal1 straps feed the spine, strip and channel cells. TopMetal2 straps
# run across the whole die and are fed at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions bring their own grid up to TopMetal1 pins, which TopMetal2 only has to join.
define_pdn_grid -name partition -macro -cells corr_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# The macro supply pins run upright on Metal4, so horizontal Metal5 straps cross them and
# carry the supply up to TopMetal1.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 10.08 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# PORT PINS CLEAR OF THE GRID
# The floorplan keeps the pins off the straps, and a pin that still overlaps a supply shape on
# its own layer stops the flow here, before placement.
set overlaps [pin_supply_overlaps [ord::get_db_block]]
if {[llength $overlaps] > 0} {
  foreach overlap [lrange $overlaps 0 19] {
    puts "pin over supply: $overlap"
  }
  error "[llength $overlaps] port pin shapes overlap VDD or VSS shapes on their own layer"
}
puts "port pins clear of the supply shapes"

# CHECKPOINT
write_db $::env(LEVEL_DIR)/pdn.odb
