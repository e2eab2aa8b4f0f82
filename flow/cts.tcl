# Clock trees of clk and pclk, then setup and hold repair on propagated clocks
source [file join [file dirname [info script]] common.tcl]

read_stage spares
read_timing
set_layers
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]

# Root gate and its enable register
set root_gate [$block findInst $root_gate_name]
if {$root_gate eq "NULL"} { error "cts: no root gate $root_gate_name" }
set enable_flops {}
foreach inst [$block getInsts] {
    if {[string match $root_enable_pattern [$inst getName]]} { lappend enable_flops $inst }
}
if {![llength $enable_flops]} { error "cts: no flops match $root_enable_pattern" }

# Macro clock pins off the tree
# The tree builder puts the SRAMs on a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off now and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $macro_clock_pins {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lappend macro_clocks [list $pin [$pin getNet]]
        $pin disconnect
    }
}
puts "Clock: [llength $macro_clocks] macro clock pins taken off the tree"

# Options that only the router tool's tree builder takes, such as its skew bound, come
# from its hook
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} { source $::env(FLOW_HOOKS)/cts.tcl }
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$tree_options

# Macro clock pins on the register tree
# Each pin gets a buffer of its own beside it. The buffer is fed from the net that ends the
# trunk nearest to the pin, where the clock gates and ungated flops are clocked, so the
# macro is clocked one buffer later, near the flops it exchanges data with. The search
# passes buffers only, since the macros take the ungated clock.
# Every tap is found before the first buffer goes in, so that a bank's rclk is not hung on
# the buffer just put in front of its wclk, one buffer deeper than the rest.
set tapped {}
foreach item $macro_clocks {
    lassign $item pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    set tap $root
    set tap_distance 1e30
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver ""
        set sinks 0
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[string match BUF* [$master getName]] && ![$master isBlock]} {
                set output [[$other getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[$other isInputSignal]} {
                incr sinks
            }
        }
        if {$driver eq "" || !$sinks} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $tap_distance} {
            set tap $net
            set tap_distance $distance
        }
    }
    lappend tapped [list $pin $tap]
}
set added 0
foreach item $tapped {
    lassign $item pin tap
    lassign [$pin getAvgXY] found pin_x pin_y
    set name macro_clock_[incr added]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $net setSigType CLOCK
}
global_connect
detailed_placement
puts "Clock: $added macro clock pins hung on the register tree through buffers of their own"

# Enable flops of the root gate on its clock net
# The flight register that opens the read-path root gate goes beside the gate and takes the
# gate's own clock net, so the enable is launched by the same early clock that the gate sees
# and gets most of the period as setup. The flops are placed after the tree, because the
# tree builder may move the gate towards its branches.
lassign [$root_gate getLocation] gate_x gate_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach inst $enable_flops {
    incr offset
    set row [expr {($offset % 2 ? 1 : -1) * (($offset + 1) / 2)}]
    $inst setLocation $gate_x [expr {$gate_y + $row * $row_height}]
}
detailed_placement
set trunk [[$root_gate findITerm CLK] getNet]
foreach inst $enable_flops {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $trunk
}
puts "Clock: [llength $enable_flops] enable flops of the root gate on [$trunk getName]"

# Constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which the tree sets.
set ::clock_tree_built 1
read_timing
set_wire_rc -clock -layer $clock_rc_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $results/cts_clock.rpt
report_clock_skew > $report
report_clock_skew
report_clock_min_period >> $report

# Setup, then hold with the kit's delay cells
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $dont_use_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew >> $report
report_checks -path_delay max -to [get_pins [$root_gate getName]/ENA] -format full_clock_expanded >> $report
report_checks -path_delay max -to [get_pins [$root_gate getName]/ENA]
report_stage cts
save_stage cts
