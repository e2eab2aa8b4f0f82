# Spare cell groups over the placed design, ahead of the clock tree
source [file join [file dirname [info script]] common.tcl]

read_stage place
read_timing
set_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Placed cells of the design
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lappend cells [list [$inst getName] [$master getName] {*}[centre [$inst getBBox]]]
}

# Dense areas
# Each is the box of its instances with the given share of outliers trimmed off every
# side, so that a few cells pulled far away by their wires do not stretch it. The outliers
# keep the dense reach, and the fill-in below gives them groups of their own.
proc trimmed {values} {
    set values [lsort -real $values]
    set cut [expr {int($::spare_trim * [llength $values])}]
    list [lindex $values $cut] [lindex $values end-$cut]
}
set dense_boxes {}
set dense_cells {}
foreach {area prefix scope} $spare_dense_areas {
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign $cell name master x y
        if {![string match $prefix* $name]} continue
        if {$scope eq "registers" && ![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
        lappend xs $x
        lappend ys $y
        dict set dense_cells $name 1
    }
    if {![llength $xs]} { error "spares: no placed instances under $prefix" }
    lassign [trimmed $xs] x0 x1
    lassign [trimmed $ys] y0 y1
    lappend dense_boxes [list $x0 $y0 $x1 $y1]
    puts [format "Spares: dense area %s from %d instances of %s, %.1f %.1f %.1f %.1f" \
              $area [llength $xs] $prefix $x0 $y0 $x1 $y1]
}
proc dense_at {x y} {
    foreach box $::dense_boxes { if {[inside $x $y $box]} { return 1 } }
    return 0
}

# Room for a group
# A group takes two rows. Its centre is kept half a group width from the ends of a row,
# since rows stop at the macro halos and at the keep-out, so no group needs the legalizer
# to push it across a halo.
set group_width 0.0
foreach {kind master count} $spare_cells {
    set group_width [expr {$group_width + $count * [um [[$db findMaster $master] getWidth]]}]
}
set group_width [expr {$group_width / 2}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 2 * $group_width} continue
    lappend rows [list [expr {[um [$box xMin]] + $group_width}] [um [$box yMin]] \
                       [expr {[um [$box xMax]] - $group_width}] [um [$box yMax]]]
}
proc nearest_room {x y} {
    set best {}
    set best_distance 1e30
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set rx [expr {min(max($x, $x0), $x1)}]
        set ry [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best_distance} {
            set best [list $rx $ry]
            set best_distance $distance
        }
    }
    return $best
}

# Grid points
# Points are spread evenly over a box, each in the middle of its share, so that no point of
# the box is farther from one than half the diagonal of a share.
proc grid {box pitch} {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set lines [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $lines}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($line + 0.5) * $step_y}]]
        }
    }
    return $points
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set points {}
foreach point [grid $core_box $spare_pitch] {
    if {![dense_at {*}$point]} { lappend points $point }
}
foreach box $dense_boxes {
    lappend points {*}[grid $box $spare_dense_pitch]
}

# Distance of every cell to its nearest group
proc reach_at {x y} {
    expr {[dense_at $x $y] ? $::spare_dense_reach : $::spare_reach}
}
set cell_points {}
set cell_reach {}
foreach cell $cells {
    lassign $cell name master x y
    lappend cell_points [list $x $y]
    lappend cell_reach [expr {[dict exists $dense_cells $name] ? $spare_dense_reach : [reach_at $x $y]}]
}
set distances [lrepeat [llength $cells] 1e30]
proc add_group {x y} {
    lappend ::groups [list $x $y]
    set index 0
    foreach point $::cell_points {
        lassign $point cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < [lindex $::distances $index]} { lset ::distances $index $distance }
        incr index
    }
}

# Groups
# A grid point over a macro or the keep-out moves to the nearest room in the rows, and is
# dropped where a group is already near or no cell is within reach of it.
set groups {}
foreach point $points {
    lassign [nearest_room {*}$point] x y
    set reach [reach_at $x $y]
    set crowded 0
    foreach group $groups {
        lassign $group gx gy
        if {hypot($gx - $x, $gy - $y) < $reach / 2} { set crowded 1; break }
    }
    if {$crowded} continue
    set served 0
    foreach cell_point $cell_points {
        lassign $cell_point cx cy
        if {hypot($cx - $x, $cy - $y) <= $reach} { set served 1; break }
    }
    if {$served} { add_group $x $y }
}
set gridded [llength $groups]

# Fill in where the grid left a cell out of reach, worst first
# A cell whose nearest room leaves it within reach but inside the margin is let be.
set settled {}
while 1 {
    set worst -1
    set worst_excess 0.0
    set index 0
    foreach distance $distances reach $cell_reach {
        set excess [expr {$distance - $reach * (1 - ($reach == $spare_dense_reach ? $spare_dense_margin : $spare_margin))}]
        if {$excess > $worst_excess && ![dict exists $settled $index]} {
            set worst $index
            set worst_excess $excess
        }
        incr index
    }
    if {$worst < 0} break
    add_group {*}[nearest_room {*}[lindex $cell_points $worst]]
    if {[lindex $distances $worst] > [lindex $cell_reach $worst]} {
        error "spares: no room for a group within reach of [lindex $cells $worst 0]"
    }
    dict set settled $worst 1
}
puts "Spares: [llength $groups] groups, $gridded on the grid and [expr {[llength $groups] - $gridded}] filled in"

# Cells of each group
# Every input is tied low from the group's own tie cell. The flop's clock goes on the net
# of the clock port, so that the tree takes it as an ungated sink; it stays off the scan
# chains and out of dont_touch, since the tree builder must be free to drive its clock pin.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set spares {}
set group 0
set dense_groups 0
foreach point $groups {
    lassign $point x y
    set label [format g%02d $group]
    set dense [dense_at $x $y]
    incr dense_groups $dense
    set tie_net [odb::dbNet_create $block spare_${label}_tie]
    set members {}
    foreach {kind master count} [expr {$dense ? $spare_dense_cells : $spare_cells}] {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${label}_$kind[expr {$count > 1 ? "_$copy" : ""}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach pin [$inst getITerms] {
                set pin_name [[$pin getMTerm] getName]
                if {$kind eq "tielo" && [$pin isOutputSignal]} {
                    $pin connect $tie_net
                } elseif {$kind eq "dff" && $pin_name eq "CLK"} {
                    $pin connect $clock_net
                } elseif {[$pin isInputSignal]} {
                    $pin connect $tie_net
                }
            }
            lappend members $inst
        }
    }

    # Two rows of cells about the group's point
    set line_x [expr {$x - $group_width / 2}]
    set line_y [expr {$y - $row_height}]
    set width 0.0
    foreach inst $members {
        if {$width >= $group_width && $line_y < $y} {
            set line_x [expr {$x - $group_width / 2}]
            set line_y $y
            set width 0.0
        }
        $inst setLocation [dbu $line_x] [dbu $line_y]
        $inst setPlacementStatus PLACED
        set cell_width [um [[$inst getMaster] getWidth]]
        set line_x [expr {$line_x + $cell_width}]
        set width [expr {$width + $cell_width}]
        lappend spares [list $inst $label $dense]
    }

    set untouched [list [$tie_net getName]]
    foreach inst $members {
        if {![string match *_dff [$inst getName]]} { lappend untouched [$inst getName] }
    }
    set_dont_touch $untouched
    incr group
}

global_connect
detailed_placement
check_placement -verbose

# Placed groups
# A group's centre is the mean of its placed cells. Every spare must stay clear of the
# macros with their halos and of the keep-out.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                          [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set sums {}
set area 0.0
set kinds {}
set faults 0
foreach item $spares {
    lassign $item inst label dense
    set box [$inst getBBox]
    dict lappend sums $label [centre $box]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr kinds [lindex [split [$inst getName] _] 2]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    foreach area_box $blocked {
        lassign $area_box x0 y0 x1 y1
        if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
            puts "Error: spares: [$inst getName] overlaps a macro halo or the keep-out"
            incr faults
        }
    }
}
if {$faults} { error "spares: $faults spare cells in a macro halo or the keep-out" }
set centres {}
dict for {label members} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    lappend centres [list $x $y]
}

# Largest distance of a design cell to its nearest group centre, outside and inside the
# dense areas
set largest {0 0.0 1 0.0}
foreach point $cell_points reach $cell_reach {
    lassign $point cx cy
    set nearest 1e30
    foreach centre $centres {
        lassign $centre x y
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    set dense [expr {$reach == $spare_dense_reach}]
    dict set largest $dense [expr {max([dict get $largest $dense], $nearest)}]
}

set file [open $results/spares.txt w]
puts $file "# name master x_um y_um group dense"
foreach item $spares {
    lassign $item inst label dense
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
                    [um $x] [um $y] $label [expr {$dense ? "yes" : "no"}]]
}
close $file

puts [format "Spares: %d groups (%d dense), %d cells (%s), %.1f um2, largest distance %.1f um (limit %.1f), %.1f um dense (limit %.1f)" \
          [dict size $sums] $dense_groups [llength $spares] \
          [join [lmap {kind count} $kinds { list $kind $count }] ", "] $area \
          [dict get $largest 0] $spare_reach [dict get $largest 1] $spare_dense_reach]
if {[dict get $largest 0] > $spare_reach || [dict get $largest 1] > $spare_dense_reach} {
    error "spares: a cell is farther from its nearest group than the reach"
}

estimate_parasitics -placement
report_stage spares
save_stage spares
