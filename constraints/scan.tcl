# Scan ports
# Chains 0 to 14 shift on clk. Chain 15 starts on the pclk flops and ends, past its
# lockup latch, on clk flops, so scan_in[15] is timed against pclk and scan_out[15]
# against clk. scan_en reaches the SE pins of both domains.
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]

set_input_delay {*}$core_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$apb_edge -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$core_edge -max 5000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]

set_output_delay {*}$core_edge -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
