set bin_um [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 20.0}]
if {![file exists $::env(DB)]} {
  puts "FAIL input: $::env(DB) is missing"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bin [ord::microns_to_dbu $bin_um]
set columns [expr {int(ceil(double([$die dx]) / $bin))}]
set rows [expr {int(ceil(double([$die dy]) / $bin))}]
array set cell_area {}
array set blocked {}

proc spread {name box} {
  global bin columns rows die
  upvar #0 $name grid
  set x0 [expr {max([$box xMin], [$die xMin])}]
  set y0 [expr {max([$box yMin], [$die yMin])}]
  set x1 [expr {min([$box xMax], [$die xMax])}]
  set y1 [expr {min([$box yMax], [$die yMax])}]
  for {set col [expr {($x0 - [$die xMin]) / $bin}]} {$col < $columns && $col * $bin + [$die xMin] < $x1} {incr col} {
    set bx0 [expr {$col * $bin + [$die xMin]}]
    set dx [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
    if {$dx <= 0} { continue }
    for {set row [expr {($y0 - [$die yMin]) / $bin}]} {$row < $rows && $row * $bin + [$die yMin] < $y1} {incr row} {
      set by0 [expr {$row * $bin + [$die yMin]}]
      set dy [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$dy <= 0} { continue }
      set key "$col,$row"
      if {![info exists grid($key)]} { set grid($key) 0.0 }
      set grid($key) [expr {$grid($key) + double($dx) * $dy}]
    }
  }
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    spread blocked [$inst getBBox]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    # fill, decap and well taps hold no logic
    spread cell_area [$inst getBBox]
    incr cells
  }
}
if {$cells == 0} {
  puts "FAIL input: $::env(DB) holds no standard cells"
  exit 1
}
set handle [open $::env(OUT) w]
puts $handle "x_um,y_um,density"
# CELL AREA OVER FREE BIN AREA
set full [expr {double($bin) * $bin}]
for {set row 0} {$row < $rows} {incr row} {
  for {set col 0} {$col < $columns} {incr col} {
    set key "$col,$row"
    set free [expr {$full - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
    set area [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set density [expr {$free > 0.05 * $full ? $area / $free : -1}]
    puts $handle [format "%.2f,%.2f,%.4f" [expr {$col * $bin_um}] [expr {$row * $bin_um}] $density]
  }
}
close $handle
puts "density map: $columns x $rows bins of $bin_um um, $cells cells, $::env(OUT)"
