# Core clock, seven times the 156.25 MHz SerDes reference
create_clock -name clk -period 914.2857 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 300 [get_clocks pclk]
