# Repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch
read_timing
set_layers
estimate_parasitics -placement

# Every switching port gets a buffer of its own
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
