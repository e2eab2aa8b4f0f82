# Every hold cell of a stage traced to the pins it feeds, with the clock branch of each sink
source [file join [file dirname [info script]] hold_trace.tcl]
source flow/common.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "eco"}]
set out $::env(HOLD_OUT)
file mkdir $out

read_stage $stage
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
    if {[hold::is_hold_cell $inst]} { lappend cells $inst }
}
hold::write_table $out/${stage}_cells.tsv {cell master driver sinks} [hold::trace $cells]

set rows {}
dict for {pin item} [hold::clock_branches $root_gate_name $macro_clock_pins] { lappend rows [list $pin {*}$item] }
hold::write_table $out/${stage}_branches.tsv {pin clock branch gate} $rows

set delay_cells 0
foreach inst $cells {
    if {[string match HB* [[$inst getMaster] getName]]} { incr delay_cells }
}
puts "Hold cells $stage: [llength $cells] cells of the hold repair, $delay_cells of them delay cells (HB)"
