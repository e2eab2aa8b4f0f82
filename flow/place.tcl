# Repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

read_stage scan_stitch
read_timing
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# Revision ties
# The tie repair gives every load a new tie cell of its own and drops the old one, which
# would rename the metal revision cells. Under dont_touch they keep their names and wires.
set revision_ties {}
foreach bit {0 1 2 3} {
    set tie [$block findInst ${revision_prefix}u_metal_$bit]
    if {$tie eq "NULL"} { error "place: no revision tie ${revision_prefix}u_metal_$bit" }
    lappend revision_ties $tie
    set_dont_touch [list [$tie getName] [[[$tie findITerm L] getNet] getName]]
}

# Every switching port gets a buffer of its own
buffer_ports
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# A high tie beside each revision tie, with a net of its own and no load, so that a metal
# change can move the bit's wire over to it
set alternate_master [[ord::get_db] findMaster $revision_alternate_master]
foreach tie $revision_ties {
    set bit [string index [$tie getName] end]
    set net [[$tie findITerm L] getNet]
    # Synthesis may put a bit on two pins of one gate, so loads count by instance
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { [$iterm getInst] getName }] [$tie getName]]
    if {[$tie isDoNotTouch] != 1 || [llength [lsort -unique $loads]] != 1} {
        error "place: the tie repair changed [$tie getName] or its net [$net getName]"
    }
    set name ${revision_prefix}u_alt_$bit
    set alternate [odb::dbInst_create $block $alternate_master $name]
    $alternate setLocation {*}[$tie getLocation]
    $alternate setPlacementStatus PLACED
    [$alternate findITerm H] connect [odb::dbNet_create $block ${revision_prefix}alt_$bit]
    set_dont_touch [list $name ${revision_prefix}alt_$bit]
    puts "Revision: bit $bit from [$tie getName] on [$net getName], $name beside it"
}
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
