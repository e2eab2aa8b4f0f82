# Root-gate enable setup and hold behind the clock gates, on sign-off's extracted parasitics
source [file join [file dirname [info script]] .. flow common.tcl]

set spef_dir [expr {[info exists ::env(GATE_SPEF_DIR)] ? $::env(GATE_SPEF_DIR) : ""}]
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "final"}]
set root_gate u_read_ctrl.u_root_gate.u_icg

proc fail {text} {
    puts "GATE TIMING FAIL: $text"
    exit 1
}

foreach corner {SS FF} {
    if {![file exists $spef_dir/$corner.spef]} {
        fail "no parasitics $spef_dir/$corner.spef"
    }
}
if {![file exists $results/$stage.odb]} {
    fail "no database $results/$stage.odb"
}

read_stage $stage
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# Root gate enable
set block [ord::get_db_block]
set gate [$block findInst $root_gate]
if {$gate eq "NULL"} {
    fail "no instance $root_gate"
}
set enable [get_pins $root_gate/ENA]
set paths [find_timing_paths -path_delay max -to $enable -corner slow]
if {[llength $paths] == 0} {
    fail "no setup path to $root_gate/ENA"
}
set enable_slack [[lindex $paths 0] slack]
foreach path $paths {
    set enable_slack [expr {min($enable_slack, [$path slack])}]
}
report_checks -path_delay max -to $enable -corner slow -format full_clock_expanded

# Registers behind each clock gate, through the tree's buffers and lower gates
proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}
set gated_pins {}
set gated_registers 0
set gates 0
set visited [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[is_register $master]} {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr gated_registers
                    foreach data {D SI SE} {
                        set pin [$load findITerm $data]
                        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                            lappend gated_pins [$load getName]/$data
                        }
                    }
                }
            } elseif {[$master isBlock]} {
                continue
            } else {
                foreach output [$load getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
if {$gates == 0 || $gated_registers == 0} {
    fail "found $gates clock gates and $gated_registers registers behind them"
}

# Worst hold at the fast corner over the data pins of those registers
set paths [find_timing_paths -path_delay min -to [get_pins $gated_pins] -corner fast \
    -sort_by_slack]
if {[llength $paths] == 0} {
    fail "no hold path to the registers behind the gates"
}
set hold_path [lindex $paths 0]
foreach path $paths {
    if {[$path slack] < [$hold_path slack]} {
        set hold_path $path
    }
}
set hold_slack [$hold_path slack]
set hold_end [get_full_name [$hold_path pin]]
report_checks -path_delay min -to [get_pins $hold_end] -corner fast -format full_clock_expanded

puts [format "Root gate enable setup slack at SS: %.1f ps (%s)" \
    [expr {$enable_slack * 1e12}] $root_gate/ENA]
puts [format "Registers behind %d clock gates: %d; worst hold slack at FF: %.1f ps (%s)" \
    $gates $gated_registers [expr {$hold_slack * 1e12}] $hold_end]
puts "GATE TIMING DONE"
