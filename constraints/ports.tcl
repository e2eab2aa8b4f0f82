# Port budgets count from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Ingress
set ingress_inputs [get_ports {ing*_valid ing*_dest[*] ing*_data[*]}]
set_input_delay {*}$core_edge -max 366 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
# The ready outputs go back to the shims beside the ingress, so they take the ingress budget
set_output_delay {*}$core_edge -max 366 [get_ports ing*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ing*_ready]

# Egress
set egress_outputs [get_ports {egr*}]
set_output_delay {*}$core_edge -max 411 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
