# Reference registers of the port budgets as a stage picks them, on the database it reads
source flow/common.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "cts"}]
read_stage $stage
set ::clock_tree_built 1
read_timing
foreach clock {clk pclk} {
    puts "Reference of $clock on $stage.odb: [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
