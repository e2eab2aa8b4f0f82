# Hand-off views of the routed block: abstract, netlists and parasitics
source [file join [file dirname [info script]] common.tcl]

set out $::env(HANDOFF_DIR)
read_db $results/final.odb
set block [ord::get_db_block]

# Netlists, with and without the supply pins
write_verilog $out/xsw.v
write_verilog -include_pwr_gnd $out/xsw_pg.v

# Parasitics
# One extraction with the kit's rules serves every corner, as in sign-off, since the
# kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $out/xsw_$corner.spef
}

# Abstract
# It is written from this session's copy of the block, which is never saved. The supplies
# keep only their pins on the M8 and M9 meshes. Their wiring is taken out, or it would
# be written as obstructions, on M8 and M9 over the pins as well.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        error "handoff: $name has no pin in final.odb"
    }
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# M1 to M7 and the implants in use are blocked over the whole block but the keep-out of
# the chip's thermal monitor, which holds no cells, wiring or vias and so stays open.
# The keep-out's own routing blockages would close it again.
set keepout_file [open $results/keepout.txt]
lassign [gets $keepout_file] keepout_x0 keepout_y0 keepout_x1 keepout_y1
close $keepout_file
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] { expr {round($value * $dbu)} }] \
    x0 y0 x1 y1
if {$x0 <= [$die xMin] || $y0 <= [$die yMin] || $x1 >= [$die xMax] || $y1 >= [$die yMax]} {
    error "handoff: keep-out $x0 $y0 $x1 $y1 is not inside the die"
}
set open_rects [list \
    [list [$die xMin] [$die yMin] [$die xMax] $y0] \
    [list [$die xMin] $y1 [$die xMax] [$die yMax]] \
    [list [$die xMin] $y0 $x0 $y1] \
    [list $x1 $y0 [$die xMax] $y1]]

set tech [ord::get_db_tech]
set blocked {}
foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend blocked [$tech findLayer $name] }
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "IMPLANT" && $layer ni $blocked} { lappend blocked $layer }
    }
}

foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
foreach layer $blocked {
    foreach rect $open_rects { odb::dbObstruction_create $block $layer {*}$rect }
}
puts "Abstract: [llength $blocked] layers blocked around the keep-out $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1"

# Every shape of the block lies under these obstructions, so the merged shapes that the
# writer gives without growth are the obstructions themselves.
write_abstract_lef -bloat_factor 0 $out/xsw.raw.lef
