name,figure,value
xsw,bench_port_gbps,100
xsw,bench_window_end_ns,22700
xsw,bench_window_start_ns,21881
xsw,cell_area_um2,11847.4
xsw,core_area_um2,58604.6
xsw,die_area_um2,59719.7
xsw,excepted_endpoints,58538
xsw,exceptions,12
xsw,hold_slack_ns,0.008815
xsw,max_delays_ns,10.9143
xsw,period_ns,0.914286
xsw,power_mw,97.6182
xsw,setup_slack_ns,0.064953
xsw,synth_cells,51136
xsw,timed_endpoints,89645
xsw,wire_length_um,962988
xsw_eco2,bench_port_gbps,100
xsw_eco2,bench_window_end_ns,22700
xsw_eco2,bench_window_start_ns,21881
xsw_eco2,cell_area_um2,11847.4
xsw_eco2,core_area_um2,58604.6
xsw_eco2,die_area_um2,59719.7
xsw_eco2,excepted_endpoints,58586
xsw_eco2,exceptions,12
xsw_eco2,hold_slack_ns,0.008815
xsw_eco2,max_delays_ns,10.9143
xsw_eco2,period_ns,0.914286
xsw_eco2,power_mw,97.6186
xsw_eco2,setup_slack_ns,0.064903
xsw_eco2,synth_cells,51222
xsw_eco2,timed_endpoints,89657
xsw_eco2,wire_length_um,964003
