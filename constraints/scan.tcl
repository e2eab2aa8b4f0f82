# Scan ports in shift mode
# Chain 15 is the pclk chain; the other fifteen shift on clk.
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$core_edge -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$apb_edge -max 5000 -add_delay [get_ports {scan_en scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports {scan_en scan_in[15]}]
set_output_delay {*}$core_edge -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$apb_edge -max 5000 -add_delay [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 -add_delay [get_ports {scan_out[15]}]
