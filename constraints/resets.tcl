# Resets
# rst_n asserts at once at its synchronizer and blocks the ports, so it keeps a bound of
# one clk period and no hold check; its release is retimed by the synchronizer.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn returns the bridge to idle alike, bounded by one pclk period
set_max_delay [get_property [get_clocks pclk] period] -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
