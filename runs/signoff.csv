name,figure,value
xsw,bench_port_gbps,100
xsw,bench_window_end_ns,22700
xsw,bench_window_start_ns,21881
xsw,cell_area_um2,11599.9
xsw,core_area_um2,58604.6
xsw,die_area_um2,59719.7
xsw,excepted_endpoints,58378
xsw,exceptions,12
xsw,hold_slack_ns,0.008532
xsw,max_delays_ns,10.9143
xsw,period_ns,0.914286
xsw,power_mw,97.5356
xsw,setup_slack_ns,0.034786
xsw,synth_cells,51178
xsw,timed_endpoints,89565
xsw,wire_length_um,955001
