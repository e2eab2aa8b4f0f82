# Filler cells, the final database and its extraction
source [file join [file dirname [info script]] common.tcl]

read_stage eco
# The placement region of global placement has served: the final database and the views
# carry no region
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

filler_placement $filler_cells
global_connect
check_placement

save_stage final

# Extraction for power and the views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
