# Power grid: rails, M5 to M7 straps, M8 and M9 meshes under the bumps
source [file join [file dirname [info script]] common.tcl]

read_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps that hug the keep-out
# A VDD and a VSS strap on M7 run along the west and east edges of the keep-out, where the
# M5 and M6 straps end, so via stacks from M9 to the rails stand on those sides as well as
# on the north and south, where the M7 straps end under the M8 mesh. The regular M7 straps
# are shifted to leave room for them.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set keepout_file [open $results/keepout.txt]
lassign [gets $keepout_file] keepout_x0 keepout_y0 keepout_x1 keepout_y1
close $keepout_file
set hug_gap 0.2
set inner [expr {$hug_gap + $m7_width / 2}]
set outer [expr {$inner + $m7_width + $hug_gap}]
set m7_hugs [list [expr {$keepout_x0 - $outer}] [expr {$keepout_x0 - $inner}] \
                  [expr {$keepout_x1 + $inner}] [expr {$keepout_x1 + $outer}]]
set period [expr {$m7_pitch / 2}]
set m7_offset ""
for {set offset 0.0} {$offset < $period} {set offset [expr {$offset + 0.012}]} {
    set clear 1
    foreach hug $m7_hugs {
        set phase [expr {fmod($core_x0 + $offset - ($hug - 1.5 * $m7_width - $hug_gap) + 1000 * $period, $period)}]
        if {$phase < 2 * $m7_width + 2 * $hug_gap} { set clear 0 }
    }
    if {$clear} { set m7_offset [format %.3f $offset]; break }
}
if {$m7_offset eq ""} { error "pdn: no offset of the M7 straps leaves room beside the keep-out" }
puts "Grid: M7 straps at offset $m7_offset, keep-out straps at [lmap hug $m7_hugs { format %.3f $hug }]"

# Core grid
# The M8 and M9 meshes are the block's supply pins, where the chip's grid lands on it.
# The keep-out's routing blockages on M1 to M7 and V1 to V8 cut every strap below M8
# at its edge and keep vias out; the M8 and M9 meshes pass over it.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 0.5

# M6 over the slot tables
# The banks are narrow, so their supply pins reach only one or two M5 straps each, and
# their current climbs to M7 through the M6 straps that cross those. With M6 every
# 10.8 um the VSS drop at the banks was 3.2% at sign-off. In the banks' rows the M6
# straps therefore stand every 5.4 um again, with the added ones running across the core.
set bank_y0 1e30
set bank_y1 -1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set bank_y0 [expr {min($bank_y0, [$box yMin] / double($dbu))}]
    set bank_y1 [expr {max($bank_y1, [$box yMax] / double($dbu))}]
}
if {$bank_y1 < $bank_y0} { error "pdn: no slot-table bank found" }
set core_y0 [expr {[$core yMin] / double($dbu)}]
set first [expr {int(ceil(($bank_y0 - $core_y0 - 0.5 - $m6_pitch / 4) / $m6_pitch))}]
set last [expr {int(floor(($bank_y1 - $core_y0 - 0.5 - $m6_pitch / 4) / $m6_pitch))}]
set fill_count [expr {$last - $first + 1}]
foreach net {VSS VDD} phase {0.25 0.75} {
    add_pdn_stripe -grid core -layer M6 -width $m6_width -nets $net -number_of_straps $fill_count \
        -pitch $m6_pitch -offset [format %.3f [expr {0.5 + ($first + $phase) * $m6_pitch}]]
}
puts "Grid: $fill_count pairs of M6 straps added over the slot tables"
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
foreach centre $m7_hugs net {VSS VDD VDD VSS} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -nets $net -number_of_straps 1 \
        -pitch 100 -offset [format %.3f [expr {$centre - $core_x0 - $m7_width / 2}]]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cuts between M6 and M7 stand closer than the V6 spacing rule allows,
# and those between M8 and M9 break the wide-wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros take the M5 straps on their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump sources
# Bumps stand on a 48 um grid centred on the die, VDD and VSS alternating, so each rail has
# one every 4,608 um2. Each pad feeds the M9 straps of its net that run under it.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                               [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
set columns [expr {int(ceil($die_width / $bump_pitch)) + 1}]
set rows [expr {int(ceil($die_height / $bump_pitch)) + 1}]
set first_x [expr {$die_width / 2 - ($columns / 2) * $bump_pitch + $bump_pitch / 2}]
set first_y [expr {$die_height / 2 - ($rows / 2) * $bump_pitch + $bump_pitch / 2}]
set half_pad [expr {$bump_size / 2}]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row <= $rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        if {$x + $half_pad < 0 || $x - $half_pad > $die_width || $y + $half_pad < 0 || $y - $half_pad > $die_height} continue
        set net_name [lindex {VDD VSS} [expr {($row + $column) % 2}]]
        set found 0
        # Points stay on the strap, which ends short of the core edge
        foreach strap [lsort -real -index 0 -unique [dict get $straps $net_name]] {
            lassign $strap strap_x strap_y0 strap_y1
            if {abs($strap_x - $x) > $half_pad} continue
            foreach dy [list -$half_pad 0 $half_pad] {
                set point_y [expr {min(max($y + $dy, $strap_y0 + 1.0), $strap_y1 - 1.0)}]
                dict lappend sources $net_name [list [format %.3f $strap_x] [format %.3f $point_y]]
            }
            set found 1
        }
        if {$found} { dict incr bumps $net_name }
    }
}
foreach net_name {VDD VSS} {
    puts "Grid: $net_name fed by [dict get $bumps $net_name] bumps at [llength [dict get $sources $net_name]] points on M9"
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set file [open $results/sources_$net_name.csv w]
    foreach point [dict get $sources $net_name] { puts $file "[lindex $point 0], [lindex $point 1], 1, $volts" }
    close $file
}
set file [open $results/power_sources.toml w]
puts $file "# Generated by flow/pdn.tcl: bump feed points on the M9 straps, for \[power\] sources"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    foreach point [dict get $sources $net_name] { puts $file "  \[\"M9\", [lindex $point 0], [lindex $point 1]\]," }
    puts $file "\]"
}
close $file

save_stage pdn
