# Tap of every macro clock pin: the net feeding its buffer, that net's driver and its sinks
source [file join [file dirname [info script]] hold_trace.tcl]
source flow/common.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "cts"}]
read_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts [join {pin buffer tap_net driver driver_master distance_um registers spare_flops gates buffers} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $macro_clock_pins {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set buffer ""
        foreach other [[$pin getNet] getITerms] {
            if {[$other isOutputSignal]} { set buffer [$other getInst] }
        }
        set tap [[$buffer findITerm A] getNet]
        set driver ""
        set counts {registers 0 spare_flops 0 gates 0 buffers 0}
        foreach other [$tap getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other isOutputSignal]} { set driver [$other getInst]; continue }
            set name [$master getName]
            if {[string match spare_* [[$other getInst] getName]]} {
                dict incr counts spare_flops
            } elseif {[regexp {^(DFF|SDF)} $name]} {
                dict incr counts registers
            } elseif {[string match ICG* $name]} {
                dict incr counts gates
            } elseif {[regexp {^BUF} $name]} {
                dict incr counts buffers
            }
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        lassign [$driver getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        puts [join [list [hold::plain [$inst getName]]/$pin_name [$buffer getName] [$tap getName] [$driver getName] \
                        [[$driver getMaster] getName] [format %.1f $distance] {*}[dict values $counts]] \t]
    }
}
