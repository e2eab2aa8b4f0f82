# xsw scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

source [file join $constraints clocks_shift.tcl]

# Test mode bypasses the reset synchronizers for the whole scan session
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints electrical.tcl]
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints scan.tcl]
source [file join $constraints crossings.tcl]
