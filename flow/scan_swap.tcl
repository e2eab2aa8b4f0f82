# Scan flops in place of the plain ones
source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each DFFHQN becomes the SDFH of its drive and Vt, under the same name and on the same nets
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} continue
    if {![dict exists $scan_twins $base]} continue
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    # SI shares the D net until the chains are stitched after global placement. A loop from
    # QN would add a hold check that the 300 ps pclk uncertainty fails on every flop.
    set data [dict get $nets D]
    if {$data ne "NULL"} { [$inst findITerm SI] connect $data }
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "Scan: $plain flops without a scan twin left (reset synchronizers)"

save_stage scan_swap
