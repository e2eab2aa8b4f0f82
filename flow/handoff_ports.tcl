# Flat timing of the routed block at one corner and mode: the mode's constraints as seen at
# the block's pins, and the port slacks that the timing abstract must reproduce
source [file join [file dirname [info script]] common.tcl]

set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/xsw_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Constraints at the pins
# A port delay of the mode counts from the clock arrival at a reference register. Seen from
# the pins, that arrival becomes part of the delay: the late arrival for input setup and
# output hold, the early one for input hold and output setup, as the timer takes them.
# The abstract's arcs hold no derate, so the block-wide derates stay and the top applies
# them to the abstract as to any cell. The SRAM cells' own derates are left out, since the
# top has no such cells.
write_sdc $out/check/flat_${mode}_$corner.sdc
set source [open $out/check/flat_${mode}_$corner.sdc]
set text [string map {"\\\n" ""} [read $source]]
close $source
set file [open $out/xsw_${mode}_$corner.raw.sdc w]
foreach line [split $text "\n"] {
    if {[regexp {^current_design} $line]} continue
    if {[regexp {^set_timing_derate .*get_lib_cells} $line]} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
             $line -> command direction value options reference ports]} {
        set side [expr {[string match *-max* $options] ? "max" : "min"}]
        set edge [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
        set arrival [get_property [get_pins $reference] arrival_${edge}_rise]
        if {$direction eq "input"} {
            set value [expr {$value + $arrival}]
        } else {
            set value [expr {$value - $arrival}]
        }
        set line [format "%s %.2f %s %s" $command $value $options $ports]
    }
    puts $file [regsub -all {\s{2,}} $line " "]
}
close $file

# Port slacks
# The reset pins are bounded by a delay that ignores clock latency, which the abstract's
# arcs hold, so their paths are left out of the comparison here and in the read-back.
set_false_path -from [get_ports {rst_n presetn}]
set names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {clk pclk rst_n presetn VDD VSS}} { lappend names $name }
}
set names [lsort -dictionary $names]
foreach name $names {
    set port [get_ports $name]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
}

# Flat timing credits the clock tree that a port register shares with the reference register
# of its budget. The abstract sees one clock pin and can't, so each port's credit is written
# beside its slack, as the slack without reconvergence removal taken from the slack with it.
sta::set_crpr_enabled 0
set file [open $out/check/flat_${mode}_$corner.tsv w]
puts $file "port\tdirection\tsetup_ps\thold_ps\tsetup_credit_ps\thold_credit_ps"
foreach name $names {
    set port [get_ports $name]
    set row [list $name [get_property $port direction] {*}[dict get $slacks $name]]
    foreach slack [dict get $slacks $name] plain [list [get_property $port slack_max] [get_property $port slack_min]] {
        lappend row [expr {$slack eq "INF" || $plain eq "INF" ? 0 : [format %.3f [expr {$slack - $plain}]]}]
    }
    puts $file [join $row "\t"]
}
close $file
