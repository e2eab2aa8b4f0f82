# Timing abstract of the routed block at one corner and mode
source [file join [file dirname [info script]] common.tcl]

set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# One corner a session, so that no other corner's delays leak into the model
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $out/xsw_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name xsw_${mode}_$corner -cell_name xsw $out/xsw_${mode}_$corner.raw.lib
