# Global route of the placed design, for the congestion map and overflow only
source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "place"}]
read_stage $stage
set_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -allow_congestion -congestion_report_file $results/congestion_$stage.rpt -verbose
