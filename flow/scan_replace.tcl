read_db $::env(LEVEL_DIR)/floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# This runs before the power grid, because IHP's own scan_replace crashes once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# RESET SYNCHRONIZERS
# Their flops take the reset on D and have RESET_B tied high, unlike every other flop. They stay
# plain flops and out of the chains, because test mode bypasses them.
set kept {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm RESET_B] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
    lappend kept $inst
  }
}

# FLOP SWAP
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_([12])$} $name -> drive] || $inst in $kept} {
    continue
  }
  set nets {}
  foreach pin {CLK D RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, reset synchronizer flops kept plain: [llength $kept]"

# STARTING UTILIZATION
# Cell area of the scan-inserted netlist plus macro area, over the core less the partitions.
set area 0
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "corr_partition"} {
    set core_area [expr {$core_area - double([$master getWidth]) * [$master getHeight]}]
  } else {
    set area [expr {$area + [$master getArea]}]
  }
}
set utilization [format %.2f [expr {100.0 * $area / $core_area}]]
puts "starting utilization: $utilization%"
set report [open $::env(LEVEL_DIR)/starting_utilization.txt w]
puts $report $utilization
close $report

# CHECKPOINT
report_design_area
write_db $::env(LEVEL_DIR)/scan.odb
