# Filler cells, the final database and its extraction
source [file join [file dirname [info script]] common.tcl]

read_stage eco

filler_placement $filler_cells
global_connect
check_placement

save_stage final

# Extraction for power and the views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
