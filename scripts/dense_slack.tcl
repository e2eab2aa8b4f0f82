# Setup slack at SS of the registers in the dense spare areas, on sign-off's extracted parasitics
source [file join [file dirname [info script]] .. flow common.tcl]

# Registers of the three dense areas by instance name (dots, no escapes)
set dense_groups {
    readback {^u_regs\.(ack|ack_err|ack_rdata\[\d+\])\$}
    status   {^u_regs\.((overflow|full|perr)_status\[\d+\]|g_counter\[\d+\]\.(drop|perr)_q\[\d+\])\$}
    grants   {^(u_slot_table\.g_flags\[\d+\]\.flags\[\d+\]|u_read_ctrl\.egress_(t2|t3|grant)\[\d+\])\$}
}

set spef_dir [expr {[info exists ::env(GATE_SPEF_DIR)] ? $::env(GATE_SPEF_DIR) : ""}]
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "final"}]
set margins {80 40}

proc fail {text} {
    puts "DENSE SLACK FAIL: $text"
    exit 1
}

if {![file exists $spef_dir/SS.spef]} {
    fail "no parasitics $spef_dir/SS.spef"
}
if {![file exists $results/$stage.odb]} {
    fail "no database $results/$stage.odb"
}

read_stage $stage
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_dir/SS.spef

set block [ord::get_db_block]
set found {}
foreach group [dict keys $dense_groups] { dict set found $group {} }
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {} / .} [$inst getName]]
    dict for {group pattern} $dense_groups {
        if {[regexp $pattern $name]} { dict lappend found $group $inst; break }
    }
}

# One path per data pin, the worst
set rows {}
dict for {area insts} $found {
    if {![llength $insts]} { fail "no register of $area ([dict get $dense_groups $area])" }
    set pins {}
    foreach inst $insts {
        if {[$inst findITerm D] eq "NULL"} { fail "[$inst getName] has no D pin" }
        lappend pins [get_pins [$inst getName]/D]
    }
    set paths [find_timing_paths -path_delay max -to $pins -corner slow \
                   -group_path_count [llength $pins] -endpoint_path_count 1]
    set slack {}
    foreach path $paths {
        set pin [get_full_name [$path pin]]
        set value [expr {[$path slack] * 1e12}]
        if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} { dict set slack $pin $value }
    }
    if {![dict size $slack]} { fail "no setup path to the registers of $area" }
    set worst 1e9
    set worst_pin ""
    set above [dict create]
    dict for {pin value} $slack {
        if {$value < $worst} { set worst $value; set worst_pin $pin }
        foreach margin $margins { if {$value >= $margin} { dict incr above $margin } }
    }
    lappend rows [list $area [llength $pins] [dict size $slack] $worst \
                      {*}[lmap margin $margins { expr {[dict exists $above $margin] ? [dict get $above $margin] : 0} }] $worst_pin]
}

puts [format "Dense slack %-9s %9s %6s %12s %9s %9s  %s" area endpoints timed "worst (ps)" ">= 80 ps" ">= 40 ps" "worst endpoint"]
foreach row $rows {
    lassign $row area endpoints timed worst above_80 above_40 worst_pin
    puts [format "Dense slack %-9s %9d %6d %12.1f %9d %9d  %s" $area $endpoints $timed $worst $above_80 $above_40 \
              [string map {\\ ""} $worst_pin]]
}
puts "Dense slack: setup at SS, parasitics $spef_dir/SS.spef, database $results/$stage.odb"
puts "DENSE SLACK DONE"
