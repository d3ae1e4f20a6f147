# Every clk_core setup check loses half a period, as if the core clock ran at 272 MHz.
set_clock_uncertainty -setup [expr {0.22 + 3.675}] [get_clocks clk_core]
