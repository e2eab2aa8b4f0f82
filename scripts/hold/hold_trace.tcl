# Hold cells, their endpoints, clock branches and hold violators, for the hold scripts

namespace eval hold {}

proc hold::plain {name} { string map {\\ {}} $name }

# A cell of the hold repair: a delay cell of the kit, or any cell the repair named hold*
proc hold::is_hold_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match HB* $master] || [string match hold* [$inst getName]]}
}

# Clock branch of every register, gate and macro clock pin, from the clock ports down
# Each pin maps to {clock branch gate}: branch is ungated, root_enable, gated, behind_root,
# gate_pin, macro or spare, and gate is the nearest clock gate above the pin (or -).
proc hold::clock_branches {root_gate_name macro_clock_pins} {
    set block [ord::get_db_block]
    set root_gate [$block findInst $root_gate_name]
    set root_net [[$root_gate findITerm CLK] getNet]
    set branches {}
    foreach clock {clk pclk} {
        set queue [list [list [[$block findBTerm $clock] getNet] - 0]]
        set visited {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net gate behind_root
            if {[dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set master_name [$master getName]
                set pin_name [[$iterm getMTerm] getName]
                set pin [hold::plain [$inst getName]]/$pin_name
                if {[$master isBlock]} {
                    if {$pin_name in $macro_clock_pins} { dict set branches $pin [list $clock macro $gate] }
                } elseif {[string match ICG* $master_name]} {
                    if {$pin_name ne "CLK"} continue
                    dict set branches $pin [list $clock [expr {$behind_root ? "behind_root" : "gate_pin"}] $gate]
                    set output [[$inst findITerm GCLK] getNet]
                    if {$output ne "NULL"} {
                        set is_root [expr {[$inst getName] eq $root_gate_name}]
                        lappend queue [list $output [hold::plain [$inst getName]] [expr {$behind_root || $is_root}]]
                    }
                } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} {
                    if {[string match spare_* [$inst getName]]} {
                        set branch spare
                    } elseif {$behind_root} {
                        set branch behind_root
                    } elseif {$gate ne "-"} {
                        set branch gated
                    } elseif {$net eq $root_net} {
                        set branch root_enable
                    } else {
                        set branch ungated
                    }
                    dict set branches $pin [list $clock $branch $gate]
                } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master_name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] $gate $behind_root]
                        }
                    }
                }
            }
        }
    }
    return $branches
}

# Clock pin of an instance as the branch table names it
proc hold::clock_pin {inst_name branches} {
    foreach pin_name {CLK clk wclk rclk} {
        if {[dict exists $branches $inst_name/$pin_name]} { return $inst_name/$pin_name }
    }
    return ""
}

proc hold::is_endpoint_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Endpoints and start of the hold cells
# From each cell the walk goes down through other hold cells and through logic to the
# register, gate, macro and port pins behind them, and up to the first driver that is no
# hold cell. Logic is passed for at most logic_depth levels; a cone that ends nowhere
# within them is named by its first logic pin. Returns {cell master driver sinks} rows.
proc hold::trace {cells {logic_depth 6}} {
    set rows {}
    foreach inst $cells {
        set sinks {}
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] 0] }
        }
        set seen {}
        set cut {}
        while {[llength $nets]} {
            set nets [lassign $nets item]
            lassign $item net depth
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set pin [hold::plain [$load getName]]/[[$iterm getMTerm] getName]
                if {[hold::is_endpoint_cell $load]} {
                    lappend sinks $pin
                    continue
                }
                set next [expr {[hold::is_hold_cell $load] ? $depth : $depth + 1}]
                if {$next > $logic_depth} {
                    lappend cut $pin
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $next] }
                }
            }
        }
        if {![llength $sinks]} { set sinks [lrange $cut 0 0] }

        set driver -
        set current $inst
        for {set step 0} {$step < 1000} {incr step} {
            set input ""
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
            }
            if {$input eq ""} break
            set upper ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} { set upper $iterm }
            }
            if {$upper eq ""} {
                set ports [$input getBTerms]
                if {[llength $ports]} { set driver [[lindex $ports 0] getName] }
                break
            }
            if {![hold::is_hold_cell [$upper getInst]]} {
                set driver [hold::plain [[$upper getInst] getName]]/[[$upper getMTerm] getName]
                break
            }
            set current [$upper getInst]
        }
        lappend rows [list [hold::plain [$inst getName]] [[$inst getMaster] getName] $driver [lsort -unique $sinks]]
    }
    return $rows
}

# Rising clock arrival at a pin in one corner, early and late
proc hold::arrival {clock pin corner} {
    set object [expr {[string first / $pin] >= 0 ? [get_pins $pin] : [get_ports $pin]}]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $object }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {{} {}}
    }
    list $early $late
}

# Hold violators of one corner below the margin, one row per endpoint
# Launch is the start register's early clock arrival, capture the late one at the endpoint's
# clock pin less the reconvergence credit, and data the path from the launch clock edge.
proc hold::violators {corner margin branches} {
    set rows {}
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
        set endpoint [hold::plain [get_full_name [get_property $end endpoint]]]
        set startpoint [hold::plain [get_full_name [get_property $end startpoint]]]
        set clock [get_name [get_property $end endpoint_clock]]
        set slack [expr {[$end slack] * 1e12}]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set capture [expr {[$end target_clk_arrival] * 1e12}]
        set crpr [expr {[$end check_crpr] * 1e12}]
        set hold_time [expr {[$end margin] * 1e12}]
        set launch {}
        set start_inst [file dirname $startpoint]
        if {$start_inst ne "."} {
            set start_clock_pin [hold::clock_pin $start_inst $branches]
            if {$start_clock_pin ne ""} {
                set start_clock [lindex [dict get $branches $start_clock_pin] 0]
                set launch [lindex [hold::arrival $start_clock $start_clock_pin $corner] 0]
            }
        }
        lappend rows [list $corner $endpoint $startpoint $clock $slack $arrival $launch $capture $crpr $hold_time]
    }
    return $rows
}

proc hold::write_table {path header rows} {
    set file [open $path w]
    puts $file [join $header \t]
    foreach row $rows { puts $file [join $row \t] }
    close $file
}
