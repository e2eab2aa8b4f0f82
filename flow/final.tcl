# Filler cells, the final database and its extraction
source [file join [file dirname [info script]] common.tcl]

read_stage eco
# The placement region of global placement has served: the final database and the views
# carry no region
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The hard blockages at the keep-out's corners have kept the repair's cells off the bends.
# They go before the fillers, so that every row is filled and each n-well reaches a tap.
set keepout_file [open $results/keepout.txt]
lassign [lmap value [gets $keepout_file] { expr {round($value * [$block getDbUnitsPerMicron])} }] \
    keepout_x0 keepout_y0 keepout_x1 keepout_y1
close $keepout_file
set reach [expr {round($keepout_corner * [$block getDbUnitsPerMicron])}]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] == $keepout_x0 && [$box yMin] == $keepout_y0 && [$box xMax] == $keepout_x1 && [$box yMax] == $keepout_y1} continue
    set near 0
    foreach x [list $keepout_x0 $keepout_x1] {
        foreach y [list $keepout_y0 $keepout_y1] {
            if {[$box xMin] >= $x - $reach && [$box xMax] <= $x + $reach && [$box yMin] >= $y - $reach && [$box yMax] <= $y + $reach} { set near 1 }
        }
    }
    if {!$near} continue
    odb::dbBlockage_destroy $blockage
    incr removed
}
if {$removed != 8} { error "final: $removed blockages found at the keep-out's corners, 8 expected" }

filler_placement $filler_cells
global_connect
check_placement

save_stage final

# Extraction for power and the views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
