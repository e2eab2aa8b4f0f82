# Power at the typical corner on the routed wires, with the activity of one testbench run (files from POWER_*)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Typical libraries of every Vt that synthesis uses, macros last
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $env(POWER_NETLIST)
link_design xsw
read_sdc $env(POWER_SDC)

# Routed wires
read_spef $env(POWER_SPEF)
report_parasitic_annotation -report_unannotated

# Driver count for the annotated share. The extraction writes no net for an output that
# drives nothing (unused carry outputs, unused spare cells, a spare leaf buffer), so those are listed apart.
set drivers 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    incr drivers
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads == 0} { puts "dangling [get_full_name $pin]" }
}
foreach port [get_ports -filter "direction == input"] {
    if {[get_nets -quiet [get_full_name $port]] ne ""} { incr drivers }
}
puts "drivers $drivers"

# Activity
read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
