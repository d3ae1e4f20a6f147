# Damaged copy of the placed partition, which the floorplan check must reject: one dump memory
# turned with its pins away from the writer band, and one scan chain cut after its first flop.
read_db build/flow/corr_partition/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}

foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCD"} {
    continue
  }
  foreach sink [[[[$iterm getInst] findITerm Q] getNet] getITerms] {
    if {[[$sink getMTerm] getName] eq "SCD"} {
      $sink disconnect
    }
  }
}

file mkdir build/flow/bad_case
write_db build/flow/bad_case/place.odb
