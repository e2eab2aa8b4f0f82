# Global placement, timing and routability driven
source [file join [file dirname [info script]] common.tcl]

read_stage pdn
read_timing
set_layers

# Region for the loads of one payload macro's read data (settings: read_pocket)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $read_pocket x0 y0 x1 y1
set region [odb::dbRegion_create $block read_pocket]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region read_pocket]
set payload [$block findInst "g_port\\\[$read_pocket_port\\\].u_buffer.u_payload.u_ram"]
if {$payload eq "NULL"} { error "global_place: no payload macro of port $read_pocket_port" }
set members 0
foreach pin [$payload getITerms] {
    if {![string match rd_out* [[$pin getMTerm] getName]]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {[[$load getMaster] isBlock]} continue
        if {[$load getGroup] ne "NULL" || [$load getRegion] ne "NULL"} continue
        $group addInst $load
        incr members
    }
}
if {!$members} { error "global_place: no loads of port $read_pocket_port read data" }
puts "Placement: $members loads of port $read_pocket_port read data in the region [join $read_pocket { }]"

global_placement -timing_driven -routability_driven -density $place_density

# Legal rows for the checks that read this stage, and for stitching by location
detailed_placement
check_placement

estimate_parasitics -placement
report_stage global_place
save_stage global_place
