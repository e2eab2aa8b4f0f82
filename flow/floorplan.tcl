# Floorplan: outline, macros, keep-out, pins and taps
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design xsw
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Outline
# The die is fixed at the size of the RTL freeze. The core holds the cells, the area that the
# scan flops will add and the macros at the target utilization, and the stage stops if they
# no longer fit it.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt
    if {[info exists base] && [dict exists $scan_twins $base]} {
        set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
    unset -nocomplain base
}
set width $die_width
set height $die_height
set m $die_margin
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_available [expr {($width - 2 * $m) * ($height - 2 * $m)}]
puts [format "Outline: cells %.1f um2 + scan flops %.1f um2 + macros %.1f um2 = %.1f um2" \
          $cell_area $scan_growth $macro_area [expr {$cell_area + $scan_growth + $macro_area}]]
puts [format "Outline: at %.0f%% the core needs %.1f um2; die %.3f x %.3f um, core inset %.2f um" \
          [expr {100 * $utilization}] $core_target $width $height $m]
if {$core_target > $core_available} {
    error [format "floorplan: the cells and macros need %.1f um2 of core at %.0f%% utilization, and the fixed die of %.3f x %.3f um has %.1f um2" \
               $core_target [expr {100 * $utilization}] $width $height $core_available]
}

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Outline: core %.3f x %.3f um = %.1f um2, utilization %.1f%%" $core_width $core_height \
          [expr {$core_width * $core_height}] \
          [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Macros by master and port index
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {} / .} [$inst getName]]
        if {[regexp $pattern $name -> index]} { dict set found $index $inst }
    }
    return $found
}
set payloads [find_macro fakeram7_256x256 {^g_port\[(\d)\]\.u_buffer\.u_payload\.u_ram$}]
set sidebands [find_macro fakeram7_256x34 {^g_port\[(\d)\]\.u_buffer\.u_sideband\.u_ram$}]
set banks [find_macro fakeregfile_128x64 {^u_slot_table\.u_bank(\d)\.u_ram$}]
if {[dict size $payloads] != 6 || [dict size $sidebands] != 6 || [dict size $banks] != 2} {
    error "floorplan: found [dict size $payloads] payload, [dict size $sidebands] sideband and [dict size $banks] slot-table macros, expected 6, 6 and 2"
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Buffer groups
# In each group the first stack faces west, the second stands back to back with it facing
# east, and the third faces west across the channel. The north group mirrors the south one
# in place; its macros are turned as in the south group (settings: macro_orients).
set payload_master [[dict get $payloads 0] getMaster]
set sideband_master [[dict get $sidebands 0] getMaster]
set stack_width [um [$payload_master getWidth]]
set payload_height [um [$payload_master getHeight]]
set sideband_width [um [$sideband_master getWidth]]
set sideband_height [um [$sideband_master getHeight]]
# The width left beside the stacks and the channel is shared between the west strip, which
# holds ingress logic, and the east strip. Rows narrower than 14 um beside a macro get no taps.
set spare [expr {$core_width - 3 * $stack_width - $stack_channel}]
set west_strip [expr {round($west_share * $spare / $site_width) * $site_width}]
set east_strip [expr {$spare - $west_strip}]
set stack_x [list [expr {$core_x0 + $west_strip}]]
lappend stack_x [expr {[lindex $stack_x 0] + $stack_width}]
lappend stack_x [expr {[lindex $stack_x 1] + $stack_width + $stack_channel}]
puts [format "Floorplan: west strip %.2f um, stacks at x %s, east strip %.2f um" $west_strip $stack_x $east_strip]
if {min($west_strip, $east_strip) < 14.0} { error "floorplan: a strip beside the stacks is under 14 um wide" }
if {$payload_height + $sideband_height > $group_height * $core_height} {
    puts [format "Warning: floorplan: the stacks reach %.1f um into the middle band" \
              [expr {$payload_height + $sideband_height - $group_height * $core_height}]]
}

foreach port {0 1 2 3 4 5} {
    set stack [expr {$port % 3}]
    set north [expr {$port >= 3}]
    set faces_east [expr {$stack == 1}]
    set x [lindex $stack_x $stack]
    set orient [lindex $macro_orients $north $faces_east]
    set sideband_x [expr {$faces_east ? $x + $stack_width - $sideband_width : $x}]
    if {$north} {
        # One M4 pitch lower, so that snapping the pins onto tracks keeps the macro in the core
        set payload_y [expr {$core_y1 - $payload_height - 0.048}]
        set sideband_y [expr {$payload_y - $sideband_height - $stack_gap}]
    } else {
        set payload_y $core_y0
        set sideband_y [expr {$core_y0 + $payload_height + $stack_gap}]
    }
    place [dict get $payloads $port] $x $payload_y $orient
    place [dict get $sidebands $port] $sideband_x $sideband_y $orient
}

# Keep-out for the thermal monitor
set keepout_x [expr {$core_x1 - $keepout_from_east * $core_width}]
set keepout_y [expr {($core_y0 + $core_y1) / 2}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
                  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
# Its edges go out to the router's gcell lines, so that no gcell holds a sliver of it
set keepout [list [expr {floor([lindex $keepout 0] / $route_gcell + 1e-6) * $route_gcell}] \
                  [expr {floor([lindex $keepout 1] / $route_gcell + 1e-6) * $route_gcell}] \
                  [expr {ceil([lindex $keepout 2] / $route_gcell - 1e-6) * $route_gcell}] \
                  [expr {ceil([lindex $keepout 3] / $route_gcell - 1e-6) * $route_gcell}]]
puts [format "Floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Slot tables in the middle band, pins facing east
# The banks stand at the west end of the band, in line with the stacks, so that the
# switching core lies east of them in one piece. Midway to the keep-out they split the
# register and crossbar logic in two, joined only by M6 over the banks, and global route
# overflowed at their pin edge.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_x [expr {$core_x0 + $west_strip}]
place [dict get $banks 0] $bank_x [expr {$keepout_y - $bank_height}] MY
place [dict get $banks 1] $bank_x $keepout_y MY

foreach inst [concat [dict values $payloads] [dict values $sidebands] [dict values $banks]] {
    $inst setPlacementStatus FIRM
}

# No cells, no wiring below M8 and no vias in the keep-out
lassign [lmap value $keepout { dbu $value }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}
# A soft placement ring round the keep-out leaves room for the wires that bend round it
set ring [dbu $keepout_ring]
foreach box [list [list [expr {$keepout_x0 - $ring}] [expr {$keepout_y0 - $ring}] $keepout_x0 [expr {$keepout_y1 + $ring}]] \
                  [list $keepout_x1 [expr {$keepout_y0 - $ring}] [expr {$keepout_x1 + $ring}] [expr {$keepout_y1 + $ring}]] \
                  [list $keepout_x0 [expr {$keepout_y0 - $ring}] $keepout_x1 $keepout_y0] \
                  [list $keepout_x0 $keepout_y1 $keepout_x1 [expr {$keepout_y1 + $ring}]]] {
    [odb::dbBlockage_create $block {*}$box] setSoft
}

set keepout_file [open $results/keepout.txt w]
puts $keepout_file $keepout
close $keepout_file

# Pins
# Every pin stands where release 1.1 put it, so that the abstract stays the same from one
# release to the next. Release 1.1 placed them from constraints: ingress ports 0 to 2 on the
# south half of the west edge and 3 to 5 on the north half, each port on the sixth of the
# edge beside its own buffer stack, egress over the middle of the east edge, and the rest
# on the north edge. The places depend on the netlist, so a later netlist would move them.
set places [open [file join [file dirname [info script]] pin_places.txt]]
while {[gets $places line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: no pin $name" }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[$db getTech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $pin setPlacementStatus PLACED
}
close $places
set unplaced {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: [llength $unplaced] pins have no place, such as [lindex $unplaced 0]" }

# Rows stop at the keep-out
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keepout_x0 - $row_x0) / $step}]
    set east_start [expr {$row_x0 + int(ceil(double($keepout_x1 - $row_x0) / $step)) * $step}]
    set east_sites [expr {($row_x1 - $east_start) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $row_y $orient HORIZONTAL $east_sites $step
    }
}

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo


# Hard corners
# The wires that bend round the keep-out turn at its corners, beside the via stacks where
# the hug straps end, and the timing repair put its inverters on those bends. With about
# forty of them at the north-east corner, two gcell edges there went one track over. No
# cells go within keepout_corner of a corner. The column of the end caps along the keep-out's
# east and west edges is left out, since the rows cut by the keep-out end there.
set corner [dbu $keepout_corner]
set cap [expr {[[$db findMaster $tap_master] getWidth] + [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach {x y east north} [list $keepout_x0 $keepout_y0 0 0 $keepout_x1 $keepout_y0 1 0 \
                               $keepout_x0 $keepout_y1 0 1 $keepout_x1 $keepout_y1 1 1] {
    set inward [expr {$east ? [list [expr {$x - $corner}] [expr {$x - $cap}]] : [list [expr {$x + $cap}] [expr {$x + $corner}]]}]
    set outward [expr {$east ? [list [expr {$x + $cap}] [expr {$x + $corner}]] : [list [expr {$x - $corner}] [expr {$x - $cap}]]}]
    set beyond [expr {$north ? [list $y [expr {$y + $corner}]] : [list [expr {$y - $corner}] $y]}]
    foreach box [list [list [lindex $inward 0] [lindex $beyond 0] [lindex $inward 1] [lindex $beyond 1]] \
                      [list [lindex $outward 0] [expr {$y - $corner}] [lindex $outward 1] [expr {$y + $corner}]]] {
        lassign $box x0 y0 x1 y1
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} continue
            set other [$inst getBBox]
            if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1 && ![[$inst getMaster] isBlock]} {
                error "floorplan: [$inst getName] stands in the keep-out corner [lmap value $box { expr {$value / double($dbu)} }]"
            }
        }
        odb::dbBlockage_create $block {*}$box
    }
}

# Routing room behind the sidebands
# Cells beside a sideband reach the logic on its far side over it on M6, the only
# horizontal layer there, and global route ran out of M6 tracks at its back edge. A soft
# blockage along that edge keeps the cells back so the wires can turn there.
foreach inst [dict values $sidebands] {
    set box [$inst getBBox]
    set faces_east [expr {[$inst getOrient] in {MY R180}}]
    if {$faces_east} {
        set x1 [expr {[$box xMin] - [dbu $macro_halo]}]
        set x0 [expr {$x1 - [dbu $sideband_channel]}]
    } else {
        set x0 [expr {[$box xMax] + [dbu $macro_halo]}]
        set x1 [expr {$x0 + [dbu $sideband_channel]}]
    }
    [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]] setSoft
}

# Routing room beside the payloads' read data
# Each payload has its 256 read-data pins at the bottom of its pin edge, whose wires turn
# there towards the loads in the core. Port 4's ingress logic in the west strip reaches its
# staging registers in the channel over both north stacks on M6, and on the first RTL 1.3
# layouts single gcell edges went one track over where those wires meet the read-data
# pins, first at port 3's and then at port 4's. A soft blockage as wide as the one behind
# the sidebands keeps cells off the span of every payload's read-data pins.
foreach port $read_channel_ports {
    set inst [dict get $payloads $port]
    set top 0
    set bottom 1e12
    foreach pin [$inst getITerms] {
        if {![string match rd_out* [[$pin getMTerm] getName]]} continue
        lassign [$pin getAvgXY] found x y
        set top [expr {max($top, $y)}]
        set bottom [expr {min($bottom, $y)}]
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [expr {[$box xMax] + [dbu $macro_halo]}]
        set x1 [expr {$x0 + [dbu $sideband_channel]}]
    } else {
        set x1 [expr {[$box xMin] - [dbu $macro_halo]}]
        set x0 [expr {$x1 - [dbu $sideband_channel]}]
    }
    [odb::dbBlockage_create $block $x0 [expr {round($bottom)}] $x1 [expr {round($top)}]] setSoft
    puts [format "Floorplan: read-data room beside port %d, y %.1f to %.1f" $port [expr {$bottom / $dbu}] [expr {$top / $dbu}]]
}

report_design_area
save_stage floorplan
