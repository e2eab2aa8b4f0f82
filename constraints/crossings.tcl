# Crossings between clk and pclk
# The bridge request reaches the core through a two-flop synchronizer, and the held APB
# address and data are read only once the synchronized request is seen. One core period
# keeps that data ahead of the request; hold has no meaning between asynchronous clocks.
# In scan shift the core period is the tester's 10 ns, which scan_en, timed against both
# clocks, needs to reach every SE pin.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge with its error bit and read data, and the reset-status flags, return to
# pclk through synchronizers under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
