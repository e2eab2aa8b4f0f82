# Detailed route on M1 to M7, and hold repair on extracted wires
source [file join [file dirname [info script]] common.tcl]

read_stage global_route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_layers

detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $results/detail_route_drc.rpt -verbose 1

# Hold after routing
# The global-route estimate left up to 100 ps of hold unseen, most of it on the APB inputs
# with their 300 ps of pclk uncertainty, so hold is repaired once more and the touched nets
# are routed again. The extraction reaches the timer only when read back as SPEF, and read
# back here it made the repair add over a thousand delay cells for 33 endpoints a few ps
# short of the margin, so the ECO stage reads it back and repairs only what is left.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -min
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use_cells
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $results/detail_route_drc.rpt -verbose 1

# The database and DEF are saved before the last extraction, which drops the router's patches
save_stage detail_route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage detail_route
