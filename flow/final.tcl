# Filler cells and the final database
source [file join [file dirname [info script]] common.tcl]

read_stage eco

filler_placement $filler_cells
global_connect
check_placement

save_stage final
