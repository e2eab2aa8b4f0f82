# Static IR drop of the placed design at full load
source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
read_stage $stage
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the analysis
set_layer_rc -layer M8 -resistance $upper_layer_resistance
set_layer_rc -layer M9 -resistance $upper_layer_resistance

# Cell power shares from the timer at a uniform input activity, scaled to the full-load
# estimate; the clock tree is not built yet, so its power stays with the flops
read_timing
estimate_parasitics -placement
set_power_activity -input -activity $ir_input_activity
set block [ord::get_db_block]
set shares {}
set share_sum 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict set shares [$inst getName] $power
    set share_sum [expr {$share_sum + $power}]
}
set total_mw 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [dict get $macro_mw [$master getName]]
    } elseif {[dict exists $shares [$inst getName]]} {
        set power [expr {$full_load_cell_mw * [dict get $shares [$inst getName]] / $share_sum}]
    } else {
        continue
    }
    set total_mw [expr {$total_mw + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $results/ir.rpt w]
puts $report [format "Static IR of %s at full load: %.1f mW (cells %.1f shared by the timer's power, macros by type), %.2f V" \
                  $stage $total_mw $full_load_cell_mw $supply_volts]
set worst 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $results/sources_$net.csv \
        -voltage_file $results/ir_$net.csv
    set drop 0.0
    set file [open $results/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set offset [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$offset > $drop} { set drop $offset }
    }
    close $file
    set share [expr {100 * $drop / $supply_volts}]
    set worst [expr {max($worst, $share)}]
    puts $report [format "%s worst drop %.2f mV, %.2f%% (limit %.1f%%)" $net [expr {1000 * $drop}] $share $ir_limit_pct]
}
puts $report [expr {$worst <= $ir_limit_pct ? "IR PASS" : "IR FAIL"}]
close $report
