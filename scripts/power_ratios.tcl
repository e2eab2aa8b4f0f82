# Power at the typical corner with the activity of one testbench run (files from POWER_*)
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

read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
