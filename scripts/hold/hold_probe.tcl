# A layout stage as the flow runs it, with hold violators before each repair and its cells traced
source [file join [file dirname [info script]] hold_trace.tcl]

set hold::stage $::env(HOLD_STAGE)
set out $::env(HOLD_OUT)
file mkdir $out

namespace eval hold { variable calls 0 }

proc hold::instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] [[$inst getMaster] getName] }
    return $names
}

# Clock arrival of every register and macro clock pin in both corners, and the launch of the
# first bit of each input bus, which counts from the reference register of the port budgets
proc hold::write_arrivals {path branches} {
    foreach {port clock} {ing0_data[0] clk ing1_data[0] clk ing2_data[0] clk ing3_data[0] clk ing4_data[0] clk
                          ing5_data[0] clk apb_pwdata[0] pclk scan_in[0] clk} {
        dict set branches $port [list $clock port -]
    }
    set rows {}
    dict for {pin item} $branches {
        lassign $item clock branch gate
        set row [list $pin $clock $branch $gate]
        foreach corner {slow fast} { lappend row {*}[hold::arrival $clock $pin $corner] }
        lappend rows $row
    }
    hold::write_table $path {pin clock branch gate slow_early slow_late fast_early fast_late} $rows
}

proc hold::snapshot {label arrivals margin} {
    global out root_gate_name macro_clock_pins
    set branches [hold::clock_branches $root_gate_name $macro_clock_pins]
    set rows {}
    foreach corner {slow fast} { lappend rows {*}[hold::violators $corner $margin $branches] }
    hold::write_table $out/${label}_violators.tsv \
        {corner endpoint startpoint clock slack_ps arrival_ps launch_ps capture_ps crpr_ps hold_time_ps} $rows
    if {$arrivals} {
        hold::write_arrivals $out/${label}_arrivals.tsv $branches
        foreach clock {clk pclk} { puts "Hold probe $label: register nearest the mean arrival of $clock on these wires [get_full_name [lindex [at_mean_arrival $clock] end]]" }
    }
    if {$arrivals && [info exists ::env(HOLD_REPORT_PINS)]} {
        foreach pin $::env(HOLD_REPORT_PINS) {
            puts "Hold probe $label: path to $pin"
            report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded
        }
    }
    with_output_to_variable text { report_worst_slack -min }
    puts "Hold probe $label: [llength $rows] endpoints below $margin ps over both corners, [string trim $text]"
}

# The flow's repair with a snapshot in front and the new cells traced behind
rename repair_timing hold::repair_timing_flow
proc repair_timing {args} {
    set label [format "%s_%d_%s" $hold::stage [incr hold::calls] [expr {"-hold" in $args ? "hold" : "setup"}]]
    # Violators against the margin of this call; a setup repair is judged at the flow's hold margin
    set margin $::hold_margin
    set at [lsearch -exact $args -hold_margin]
    if {$at >= 0} { set margin [lindex $args $at+1] }
    hold::snapshot $label [expr {"-hold" in $args}] $margin
    set before [hold::instance_names]
    hold::repair_timing_flow {*}$args

    set block [ord::get_db_block]
    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        if {![hold::is_hold_cell $inst]} continue
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    set rows {}
    foreach row [hold::trace $added] { lappend rows [list added {*}$row] }
    foreach row [hold::trace $resized] { lappend rows [list resized {*}$row] }
    hold::write_table $::out/${label}_cells.tsv {change cell master driver sinks} $rows
    puts "Hold probe $label: [llength $added] hold cells added, [llength $resized] cells resized to hold cells"
}

source flow/$hold::stage.tcl
