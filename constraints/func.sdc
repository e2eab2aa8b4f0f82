# xsw functional mode (ps, fF)
source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

source [file join $constraints clocks_func.tcl]

# Scan is off in functional mode: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints electrical.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
# The scan ports keep their tester budgets, so the first link of each chain stays timed
source [file join $constraints scan.tcl]
# scan_en is held at 0 here, so the scan flops take D and nothing moves from the scan
# inputs to the SI pins; their setup belongs to the shift mode, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
source [file join $constraints crossings.tcl]
