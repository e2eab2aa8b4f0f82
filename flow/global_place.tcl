# Global placement, timing and routability driven
source [file join [file dirname [info script]] common.tcl]

read_stage pdn
read_timing
set_layers

global_placement -timing_driven -routability_driven -density $place_density

# Legal rows for the checks that read this stage, and for stitching by location
detailed_placement
check_placement

estimate_parasitics -placement
report_stage global_place
save_stage global_place
