# One register of u_partition_3 gets its clock 1.5 ns late, through a long last wire.
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set memory [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
  if {!$memory && [string match u_partition_3/* [get_full_name $pin]]} {
    set clock_pin $pin
    break
  }
}

set edges [[lindex [$clock_pin vertices] 0] in_edge_iterator]
set driver [[$edges next] from_pin]
$edges finish
set_assigned_delay -net -from $driver -to $clock_pin 1.5
puts "register clock moved: [get_full_name $clock_pin]"
