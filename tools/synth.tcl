# Synthesis of xsw at the slow corner
# Arguments: output folder, constraints, top, then the RTL files. SYNTH_THREADS and
# SYNTH_UNITS (1: keep the unit modules, for cell counts only) come from the environment.
lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set units [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Libraries: LVT first (it sets units, flops and clock buffers), SLVT for late paths,
# RVT only for the port driver of the constraints and the clock gate that the RTL
# instantiates, SRAM views last
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [lmap macro {fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64} { file join $lib_dir $macro.lib }]

# Cells left out
# DFFHQx4 and the falling-edge flops have no scan twin, and the scan flops come in after
# the floorplan.
set_dont_use {*_R}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG*}

# Registers stay as written so that the sign-off checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$units} {
    set_keep_hierarchy {xsw_ingress xsw_buffer xsw_slot_table xsw_read_ctrl xsw_crossbar xsw_egress
                        xsw_jitter_monitor xsw_regs xsw_apb_bridge xsw_mbist}
}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

if {$units} {
    synthesize
    report_cell_usage > $out_dir/unit_cells.txt
    exit 0
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/${top}_synth.v
