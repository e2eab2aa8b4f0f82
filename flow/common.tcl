# Reading and saving the design between stages
source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)

proc read_libraries {} {
    global corners
    define_corners {*}[dict keys $corners]
    dict for {corner tag} $corners {
        foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
    }
}

proc read_stage {stage} {
    global results
    read_libraries
    read_db $results/$stage.odb
}

proc read_timing {} {
    global platform_dir dont_use_cells
    read_sdc $::env(FLOW_SDC)
    # The layout times scan_en and test_mode as free inputs, so that scan_en gets its buffer
    # tree and the shift paths their repair; each sign-off mode holds them as its SDC says.
    unset_case_analysis [get_ports {scan_en test_mode}]
    # The scan inputs get the shift mode's early arrivals, so that hold repair pads the first
    # link of each chain and the SE pins of the pclk flops, which take the 300 ps pclk
    # uncertainty. Their setup and that of scan_out belong to the 100 MHz shift and are
    # judged in that mode at sign-off, so they are kept out of repair against the core clock.
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports {scan_en scan_in[15]}]
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
    write_verilog $results/$stage.v
}

proc report_stage {stage} {
    global results
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set report $results/$stage.rpt
    report_worst_slack -max > $report
    report_tns >> $report
    report_worst_slack -min >> $report
    report_design_area >> $report
    set vt [format "Cells: %d, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]
    puts $vt
    set file [open $report a]
    puts $file $vt
    close $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_design_area
}
