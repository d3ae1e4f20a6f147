read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 5.0]

# POWER SOURCES OF THE TOP
# The [power] table of the top's sign-off configuration takes both ends of each TopMetal2 strap.
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        continue
      }
      # Only the ends that reach the west or east edge are feed points.
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box xMin] <= [$die xMin] + $inset} {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns [expr {[$die xMin] + $inset}]] $y]
      }
      if {[$box xMax] >= [$die xMax] - $inset} {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns [expr {[$die xMax] - $inset}]] $y]
      }
    }
  }
  if {![llength $points]} {
    error "no TopMetal2 straps on $net_name"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
