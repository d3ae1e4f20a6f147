# The partition register that captures sample_valid from the top is clocked late, by the hold
# slack of its path plus 0.5 ns, so that the case fails whatever slack the layout left there.
set paths [find_timing_paths -through [get_pins u_partition_1/sample_valid] -path_delay min]
if {[llength $paths] == 0} {
  stop "case: no hold path through u_partition_1/sample_valid"
}
set path [lindex $paths 0]
set lateness [expr {max(0.5, [get_property $path slack] + 0.5)}]
set register [get_cells -of_objects [get_property $path endpoint]]
set clock_pin [get_pins -of_objects $register -filter "is_clock"]

# A pin latency replaces the propagated latency instead of adding to it, so with propagated
# clocks the delay goes on the last wire of the clock net.
if {$ideal} {
  set_clock_latency $lateness $clock_pin
} else {
  set edges [[lindex [$clock_pin vertices] 0] in_edge_iterator]
  set driver [[$edges next] from_pin]
  $edges finish
  set_assigned_delay -net -from $driver -to $clock_pin $lateness
}
puts "capture clock moved by [format %.3f $lateness] ns: [get_full_name $clock_pin]"
