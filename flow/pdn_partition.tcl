read_db $::env(LEVEL_DIR)/scan.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal1 rails under the rows and TopMetal1 straps, which are also the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The macro supply pins run upright on Metal4, so horizontal Metal5 straps cross them and
# carry the supply up to TopMetal1.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -pitch 10.08 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# CHECKPOINT
write_db $::env(LEVEL_DIR)/pdn.odb
