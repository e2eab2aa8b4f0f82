# ECO 2: detailed routing of the nets that the connection stage changed
source [file join [file dirname [info script]] common.tcl]

set start_results $results
set results $::env(ECO_RESULTS)
read_stage eco2_global
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]

# The change is in metal alone: the same cells, masters and places as release 1.3
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]

detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $results/eco2_drc.rpt -verbose 1

set after [cell_places $block]
if {[dict size $before] != [dict size $after]} { error "ECO: routing changed the number of cells" }
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} { error "ECO: cell $name changed in routing" }
}
puts "ECO: [dict size $after] cells, every one as in release 1.3"

save_stage final

# Timing on extracted wires, and the design rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
set response_pins {}
set status_pins {}
foreach inst [$block getInsts] {
    set name [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
    if {[regexp {^u_regs\.ack_rdata\[(1[6-9]|2[01])\]$} $name]} { lappend response_pins [$inst findITerm D] }
    if {[string match spare_*_dff $name] && [[[$inst findITerm D] getNet] getName] ne "" \
            && ![string match spare_*_tie [[[$inst findITerm D] getNet] getName]]} { lappend status_pins [$inst findITerm D] }
}
if {[llength $response_pins] != 6 || [llength $status_pins] != 6} {
    error "ECO: [llength $response_pins] response bits and [llength $status_pins] status flops found, 6 each expected"
}
foreach {label pins} [list "response bits 21:16" $response_pins "status bits 21:16" $status_pins] {
    puts "-- $label"
    report_checks -path_delay max -corner slow -to $pins -group_path_count 12 -format end
    report_checks -path_delay min -corner fast -to $pins -group_path_count 12 -format end
}
report_worst_slack -max
report_worst_slack -min
report_stage final
