# Insertion delay and skew of each clock branch, on sign-off's extracted parasitics
source [file join [file dirname [info script]] .. flow common.tcl]

set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set sink_table [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : ""}]

proc fail {text} {
    puts "CLOCK TREE FAIL: $text"
    exit 1
}

# Corners and their parasitics
# The flow's two corners get TT beside them where its SPEF is there. A corner that
# CLOCK_CORNERS names must have its SPEF.
set scene_of {SS slow TT typical FF fast}
if {[info exists ::env(CLOCK_CORNERS)]} {
    set wanted $::env(CLOCK_CORNERS)
} else {
    set wanted {SS TT FF}
    if {![file exists $spef_dir/TT.spef]} { set wanted {SS FF} }
}
if {![llength $wanted]} { fail "no corner named" }
if {$spef_dir eq "" || ![file isdirectory $spef_dir]} { fail "no parasitics folder '$spef_dir'" }
set corners {}
foreach corner $wanted {
    if {![dict exists $scene_of $corner]} { fail "unknown corner $corner (SS, TT or FF)" }
    if {![file exists $spef_dir/$corner.spef]} { fail "no parasitics $spef_dir/$corner.spef" }
    dict set corners [dict get $scene_of $corner] $corner
}
if {![file exists $results/$stage.odb]} { fail "no database $results/$stage.odb" }

read_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
dict for {scene corner} $corners {
    set file [open $spef_dir/$corner.spef]
    set head [read $file 2000]
    close $file
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne [[ord::get_db_block] getName]} {
        fail "$spef_dir/$corner.spef is no extraction of [[ord::get_db_block] getName]"
    }
    if {[catch {read_spef -corner $scene $spef_dir/$corner.spef} message]} {
        fail "$spef_dir/$corner.spef: $message"
    }
}

set block [ord::get_db_block]
set root_gate [$block findInst $root_gate_name]
if {$root_gate eq "NULL"} { fail "no root gate $root_gate_name" }
set root_net [[$root_gate findITerm CLK] getNet]

# Sinks of each clock, found by walking the clock nets from the port
# Buffers and inverters are passed, a clock gate adds a level and a register or macro ends
# the walk. Any other cell on a clock net stops the check, because its sinks could not be
# told apart.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^ICG} $name]} { return gate }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return register }
    if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
    return other
}

# A spare flop whose QN drives nothing is kept out of the ungated registers and shown apart
proc is_unused_spare {inst} {
    if {![string match spare_* [string map {\\ {} / .} [$inst getName]]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} { return 0 }
        }
        if {[llength [[$iterm getNet] getBTerms]]} { return 0 }
    }
    return 1
}

set sinks {}
foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no net on port $clock" }
    set queue [list [list [$port getNet] 0 0]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level behind_root
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            set full [$inst getName]/$pin_name
            switch [cell_kind [$inst getMaster]] {
                macro {
                    if {$pin_name ni $macro_clock_pins} { fail "$clock reaches macro pin $full" }
                    lappend sinks [list $clock macros $full]
                }
                gate {
                    if {$pin_name ne "CLK"} { fail "$clock reaches gate pin $full" }
                    set branch [expr {$behind_root ? "root_gate_pins" : ($level ? "inner_gate_pins" : "gate_pins")}]
                    lappend sinks [list $clock $branch $full]
                    set is_root [expr {[$inst getName] eq $root_gate_name}]
                    set output [[$inst findITerm GCLK] getNet]
                    if {$output ne "NULL"} {
                        lappend queue [list $output [expr {$level + 1}] [expr {$behind_root || $is_root}]]
                    }
                }
                register {
                    if {$pin_name ne "CLK"} { fail "$clock reaches register pin $full" }
                    if {[is_unused_spare $inst]} {
                        set branch [expr {$level == 0 ? "spares" : "spares_gated"}]
                    } elseif {$behind_root} {
                        set branch behind_root
                    } elseif {$level == 0} {
                        set branch [expr {$net eq $root_net ? "root_enable" : "ungated"}]
                    } elseif {$level == 1} {
                        set branch gated
                    } else {
                        set branch gated_twice
                    }
                    lappend sinks [list $clock $branch $full]
                }
                buffer {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] $level $behind_root]
                        }
                    }
                }
                default { fail "$clock reaches $full of [[$inst getMaster] getName], which the walk can't pass" }
            }
        }
    }
}

# Arrival of the clock's rise at each sink, midway between early and late as sign-off
# takes it, so the derates cancel
proc arrival {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising arrival of $clock at $pin in the $scene corner"
    }
    return [expr {($early + $late) / 2}]
}

set times {}
foreach sink $sinks {
    lassign $sink clock branch pin
    dict for {scene corner} $corners {
        set time [arrival $clock $pin $scene]
        dict lappend times $corner,$clock,$branch [list $time $pin]
        if {$branch in {ungated root_enable gated gated_twice behind_root}} {
            dict lappend times $corner,$clock,registers [list $time $pin]
        }
    }
}

if {$sink_table ne ""} {
    set file [open $sink_table w]
    puts $file "corner\tclock\tbranch\tpin\tarrival_ps"
    dict for {key items} $times {
        lassign [split $key ,] corner clock branch
        if {$branch eq "registers"} continue
        foreach item $items {
            puts $file "$corner\t$clock\t$branch\t[string map {\\ ""} [lindex $item 1]]\t[lindex $item 0]"
        }
    }
    close $file
}

# Branches
# The root gate's enable flops share its clock net, so they are shown apart from the
# ungated trunk. Registers behind two gates and gates behind other gates may be absent.
set branches {ungated root_enable spares spares_gated gate_pins gated gated_twice inner_gate_pins behind_root root_gate_pins macros registers}
set required {
    clk {ungated root_enable gate_pins gated behind_root macros registers}
    pclk {registers}
}
proc spread {items} {
    set sorted [lsort -real -index 0 $items]
    set sum 0.0
    foreach item $items { set sum [expr {$sum + [lindex $item 0]}] }
    lassign [lindex $sorted 0] low first
    lassign [lindex $sorted end] high last
    list [llength $items] $low $high [expr {$sum / [llength $items]}] $first $last
}
dict for {scene corner} $corners {
    foreach clock {clk pclk} {
        foreach branch $branches {
            if {![dict exists $times $corner,$clock,$branch]} {
                if {$branch in [dict get $required $clock]} { fail "no $branch sinks of $clock" }
                continue
            }
            lassign [spread [dict get $times $corner,$clock,$branch]] count low high mean first last
            puts [format "Clock tree %s %-4s %-15s %5d sinks  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps  (%s, %s)" \
                $corner $clock $branch $count $low $high $mean [expr {$high - $low}] \
                [string map {\\ ""} $first] [string map {\\ ""} $last]]
        }
    }
}

# Spare flops against the other ungated sinks of clk
# Every spare flop must sit on the ungated trunk, and together with the ungated registers
# within the tree's skew target, so that a metal change can use it without new skew.
set spare_faults {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "register" && [is_unused_spare $inst]} { incr spare_flops }
}
set first_corner [lindex [dict values $corners] 0]
set reached 0
foreach branch {spares spares_gated} {
    if {[dict exists $times $first_corner,clk,$branch]} { incr reached [llength [dict get $times $first_corner,clk,$branch]] }
}
if {$reached != $spare_flops} {
    lappend spare_faults "$spare_flops unused spare flops, $reached of them clocked from clk"
}
if {$spare_flops == 0 && [file exists [file join [file dirname [info script]] .. flow spares.tcl]]} {
    lappend spare_faults "no unused spare flop, but the flow has a spare stage"
}
if {[dict exists $times $first_corner,clk,spares_gated]} {
    lappend spare_faults "[llength [dict get $times $first_corner,clk,spares_gated]] spare flops behind a clock gate"
}
foreach item [expr {[dict exists $times $first_corner,clk,spares] ? [dict get $times $first_corner,clk,spares] : {}}] {
    set pin [lindex $item 1]
    set line [format "Clock tree spare %-28s" [string map {\\ ""} $pin]]
    dict for {scene corner} $corners {
        foreach other [dict get $times $corner,clk,spares] {
            if {[lindex $other 1] eq $pin} { append line [format "  %s %6.1f" $corner [lindex $other 0]] }
        }
    }
    puts "$line ps"
}
dict for {scene corner} $corners {
    if {![dict exists $times $corner,clk,spares]} {
        puts "Clock tree spares $corner: no spare flop on the clk tree"
        continue
    }
    lassign [spread [dict get $times $corner,clk,spares]] count low high mean
    lassign [spread [dict get $times $corner,clk,ungated]] others others_low others_high
    set below [expr {max(0.0, $others_low - $low)}]
    set above [expr {max(0.0, $high - $others_high)}]
    set skew [expr {max($high, $others_high) - min($low, $others_low)}]
    set place [expr {$below == 0 && $above == 0 ? "inside" : [format "%.1f ps below and %.1f ps above" $below $above]}]
    puts [format "Clock tree spares %s: %d flops from %.1f to %.1f ps, %s the %d other ungated registers (%.1f to %.1f ps), skew with them %.1f ps (limit %d ps)" \
        $corner $count $low $high $place $others $others_low $others_high $skew $cts_max_skew]
    if {$skew > $cts_max_skew} { lappend spare_faults [format "spare and ungated flops %.1f ps apart at %s" $skew $corner] }
}

# Insertion delay over the registers, for the chip's clock budgets
foreach clock {clk pclk} {
    dict for {scene corner} $corners {
        lassign [spread [dict get $times $corner,$clock,registers]] count low high mean
        puts [format "Clock insertion %s %s: mean %.1f ps, min %.1f ps, max %.1f ps over %d registers" \
            $clock $corner $mean $low $high $count]
    }
}
if {[llength $spare_faults]} { fail [join $spare_faults "; "] }
puts "CLOCK TREE DONE"
