# TOPMETAL1 STRAPS OF THE DIE GRID
# The floorplan keeps port pins clear of these straps, and the grid stage draws them. Strap k of a
# net is centred at tm1_offset + k * tm1_pitch, the two nets half a pitch apart, and each strap
# stacks vias down to the Metal1 rail of the row at the south edge of the die.
set tm1_width 5.0
set tm1_pitch 75.6
set tm1_offset 13.6

# Pin placement exclusions for one die edge: every strap of either net, widened by margin um on
# each side and by a further half width, so that either reading of the offset (centre or edge)
# stays clear.
proc strap_pin_exclusions {edge die_length margin} {
  global tm1_width tm1_pitch tm1_offset
  set exclusions {}
  for {set k 0} {$tm1_offset + $k * $tm1_pitch / 2.0 < $die_length} {incr k} {
    set centre [expr {$tm1_offset + $k * $tm1_pitch / 2.0}]
    set low [expr {max(0.0, $centre - $tm1_width / 2.0 - $margin)}]
    set high [expr {min($die_length, $centre + $tm1_width + $margin)}]
    lappend exclusions -exclude $edge:$low-$high
  }
  return $exclusions
}

# A port pin that overlaps a supply shape on its own layer is a short. Returns the overlaps as a
# list of "pin layer x y net" and looks only at supply shapes within 2 um of the die edge.
proc pin_supply_overlaps {block} {
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 2.0]
  set shapes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "pin_supply_overlaps: no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] > [$die xMin] + $reach && [$box xMax] < [$die xMax] - $reach
            && [$box yMin] > [$die yMin] + $reach && [$box yMax] < [$die yMax] - $reach} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        lappend shapes [list $net_name $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set overlaps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        foreach shape $shapes {
          lassign $shape net_name layers x0 y0 x1 y1
          if {[lsearch -exact $layers $layer] < 0} {
            continue
          }
          if {[$pin_box xMin] < $x1 && $x0 < [$pin_box xMax] && [$pin_box yMin] < $y1 && $y0 < [$pin_box yMax]} {
            lappend overlaps [list [$bterm getName] $layer [ord::dbu_to_microns [$pin_box xMin]] \
              [ord::dbu_to_microns [$pin_box yMin]] $net_name]
          }
        }
      }
    }
  }
  return $overlaps
}
