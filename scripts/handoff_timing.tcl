# Port slacks of the timing abstract inside a wrapper, under the constraints at the pins
foreach name {CHECK_LIB CHECK_DRIVER_LIB CHECK_WRAPPER CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)]} {
        puts "HANDOFF TIMING FAIL: $name is not set"
        exit 1
    }
}

# The port drivers of the constraints come from the kit
read_liberty $::env(CHECK_DRIVER_LIB)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design xsw_top
read_sdc $::env(CHECK_SDC)
report_worst_slack -max
report_worst_slack -min

# Reset paths are left out, as in the flat session
set_false_path -from [get_ports {rst_n presetn}]
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn}} continue
    lappend rows [join [list $name [get_property $port direction] \
                            [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
set file [open $::env(CHECK_OUT) w]
puts $file "port\tdirection\tsetup_ps\thold_ps"
puts $file [join [lsort -dictionary $rows] "\n"]
close $file
puts "HANDOFF TIMING DONE: [llength $rows] ports"
