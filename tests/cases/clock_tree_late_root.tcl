# The clk_core root arrives 3 ns late, as behind a longer trunk at the top.
set_clock_latency -source 3.0 [get_clocks clk_core]
