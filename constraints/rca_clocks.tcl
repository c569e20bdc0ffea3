# PLL CLOCKS
create_clock -name pll_a -period 853.333 [get_ports pll_a]
create_clock -name pll_b -period 1280 [get_ports pll_b]
set_clock_uncertainty -setup 25.6 [get_clocks pll_a]
set_clock_uncertainty -setup 38.4 [get_clocks pll_b]
set_clock_uncertainty -hold 8 [get_clocks {pll_a pll_b}]

# TRACE CLOCK
create_clock -name trc_clk -period 1250 [get_ports trc_clk]
set_clock_uncertainty -setup 37.5 [get_clocks trc_clk]
set_clock_uncertainty -hold 8 [get_clocks trc_clk]

# MUX SYNCHRONIZERS
# pll_a and pll_b meet only in the glitch-free mux, where each enable is
# synchronized into the other source's domain. Their edges have no fixed
# relation, so the paths are bounded in delay and their hold check is dropped.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

# CORE AND TRACE
# trc_clk is asynchronous to the core clock. The record FIFO's Gray pointers
# and the reset bridge cross through synchronizers, and the bound keeps the
# bits of a pointer within one period of either clock.
set_max_delay 800 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks trc_clk]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks trc_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks trc_clk] -to [get_clocks $core_clock]
