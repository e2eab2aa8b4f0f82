# Global route, and repair on the routed estimates
source [file join [file dirname [info script]] common.tcl]

read_stage cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6 $m6_route_adjustment

# The router writes a congestion report only when some gcell edge is over capacity. Once it
# has returned, an absent report is written as one line that says so, which the congestion
# map reads as no edge; a report left from an earlier run is removed first.
proc route_report {path} {
    if {[file exists $path]} return
    set file [open $path w]
    puts $file "no violation: the router wrote no congestion report"
    close $file
}
file delete -force $results/congestion_global_route.rpt $results/congestion_global_route_repaired.rpt

global_route -congestion_iterations 100 -congestion_report_file $results/congestion_global_route.rpt -verbose
route_report $results/congestion_global_route.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup, then hold with the kit's delay cells, and the changed nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion_global_route_repaired.rpt
route_report $results/congestion_global_route_repaired.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
