# The clk_axi tree is built 2 ns longer than the top clk_core registers.
set_clock_latency -source 2.0 [get_clocks clk_axi]
