# Slew repair on the routed database, on extracted wires
source [file join [file dirname [info script]] common.tcl]

read_stage detail_route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_layers

# The hold repair of the routed stage uses the kit's delay cells, and an HB1 that it puts in
# front of a net to both slot-table banks ends over the slew limit. The extracted wires show
# it, so the design rules are repaired here with a margin for the difference between this
# extraction and sign-off's, hold is repaired again for the resized cells without the weakest
# delay cell, and the touched nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco_routed.spef
read_spef -corner slow $results/eco_routed.spef
read_spef -corner fast $results/eco_routed.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Root trunk
# The trunk net that clocks the root gate and its flight register also feeds four trunk
# buffers, and its slew at the flops reached 60.7 ps at TT against 60, so its driver takes
# the size of the tree's root buffer.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match $root_enable_pattern [$inst getName]]} {
        set trunk [[$inst findITerm CLK] getNet]
        break
    }
}
foreach iterm [$trunk getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set trunk_driver [$iterm getInst]
    }
}
puts "ECO: trunk [$trunk getName] driven by [$trunk_driver getName] ([[$trunk_driver getMaster] getName]), [llength [$trunk getITerms]] pins"
replace_cell $trunk_driver $cts_root_buffer

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_dont_use [get_lib_cells $hold_delay_cells]
unset_dont_use [get_lib_cells $eco_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
set_dont_use $dont_use_cells
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc $results/eco_drc.rpt -verbose 1

save_stage eco

# Timing and design rules on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco.spef
read_spef -corner slow $results/eco.spef
read_spef -corner fast $results/eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 3 -format end
report_stage eco
