# The partition register that captures sample_valid from the top is clocked 2 ns late.
# Both forms are set, so that the case holds with ideal and with propagated clocks.
set paths [find_timing_paths -through [get_pins u_partition_1/sample_valid] -path_delay min]
set register [get_cells -of_objects [get_property [lindex $paths 0] endpoint]]
set clock_pin [get_pins -of_objects $register -filter "is_clock"]
set_clock_latency 2.0 $clock_pin

set edges [[lindex [$clock_pin vertices] 0] in_edge_iterator]
set driver [[$edges next] from_pin]
$edges finish
set_assigned_delay -net -from $driver -to $clock_pin 2.0
puts "capture clock moved: [get_full_name $clock_pin]"
