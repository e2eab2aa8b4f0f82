# Manosque-XSW limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power, read at full load
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9142857
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# Scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# Port budgets
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.366]

[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.411]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the full-load bench run
[[goal]]
figure = "bench_port_gbps"
min = 100.0

# Outline at RTL freeze: 50% utilization, 172.8 x 345.6 um
[[goal]]
figure = "die_area_um2"
max = 59720.0
