# Floorplan and scan targets of a placed DEF: CHECK_DEF=placed.def openroad -exit scripts/check_floorplan.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set script_dir [file dirname [info script]]
source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets of the plan
set target_die_width 172.8
set target_die_height 345.6
set target_utilization 0.50
set target_keepout_size 24.0
set target_keepout_from_east [expr {1.0 / 3}]
set target_group_height 0.38
set target_egress_span 150.0
set target_side_layers {M4 M6}
set target_north_layer M5
set target_chains 16
set target_spare_reach 25.0
set target_dense_reach 12.5
set target_revision_apart 5.0

set failures 0
proc verdict {ok rule text} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $rule $text]
    if {!$ok} { incr ::failures }
}

if {![file exists $def_file]} {
    puts "FAIL placed design      $def_file is missing"
    puts "CHECK FAIL"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]

# Outline
verdict [expr {abs([um [$die dx]] - $target_die_width) < 0.001 && abs([um [$die dy]] - $target_die_height) < 0.001}] outline \
    [format "die %.3f x %.3f um (%.1f x %.1f wanted)" [um [$die dx]] [um [$die dy]] $target_die_width $target_die_height]

# Utilization: cells, taps and macros over the core, as placed
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spare_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {![$inst isPlaced]} { incr unplaced }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set share [expr {$used / $core_area}]
verdict [expr {$share >= $target_utilization - 0.05 && $share <= $target_utilization + 0.08}] utilization \
    [format "%.1f%% of the %.0f um2 core, spares' %.1f um2 included (%.0f%% wanted: -5 to +8 points after repair)" \
         [expr {100 * $share}] $core_area $spare_area [expr {100 * $target_utilization}]]
verdict [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Keep-out, worked out again from the core and the settings
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set centre_x [expr {$core_x1 - $target_keepout_from_east * ($core_x1 - $core_x0)}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set half [expr {$target_keepout_size / 2}]
set keepout_box [list [expr {round(($centre_x - $half) * $dbu)}] [expr {round(($centre_y - $half) * $dbu)}] \
                      [expr {round(($centre_x + $half) * $dbu)}] [expr {round(($centre_y + $half) * $dbu)}]]
lassign $keepout_box ko_x0 ko_y0 ko_x1 ko_y1
proc inside_keepout {box} {
    expr {[$box xMax] > $::ko_x0 && [$box xMin] < $::ko_x1 && [$box yMax] > $::ko_y0 && [$box yMin] < $::ko_y1}
}
# Routed wire of a net as boxes {level x0 y0 x1 y1}, one a segment or via
proc wire_boxes {wire} {
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set level 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set level [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
            set previous {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                lassign $previous px py
                lappend boxes [list $level [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
            } else {
                lappend boxes [list $level $x $y $x $y]
            }
            set previous [list $x $y]
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} { set level [$layer getRoutingLevel] }
        }
    }
    return $boxes
}
proc box_in_keepout {box} {
    lassign $box level x0 y0 x1 y1
    expr {$x1 > $::ko_x0 && $x0 < $::ko_x1 && $y1 > $::ko_y0 && $y0 < $::ko_y1}
}
proc covers_keepout {box} {
    expr {[$box xMin] <= $::ko_x0 && [$box xMax] >= $::ko_x1 && [$box yMin] <= $::ko_y0 && [$box yMax] >= $::ko_y1}
}
set cells_in 0
foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} { incr cells_in }
}
verdict [expr {$cells_in == 0}] keepout-cells \
    [format "%d instances in the keep-out %.2f %.2f %.2f %.2f" $cells_in {*}[lmap value $keepout_box { um $value }]]
set blocked 0
foreach blockage [$block getBlockages] {
    if {[covers_keepout [$blockage getBBox]]} { set blocked 1 }
}
verdict $blocked keepout-placement "a placement blockage covers the keep-out"
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} { lappend obstructed [[$box getTechLayer] getName] }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer ni $obstructed} { lappend missing $layer } }
verdict [expr {![llength $missing]}] keepout-routing "routing blockages cover it on M1 to M7[expr {[llength $missing] ? ", missing on $missing" : ""}]"
set wires_in {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![inside_keepout $box]} continue
            if {[$box isVia]} {
                lappend wires_in [format "%s via at %.2f %.2f" [$net getName] [um [$box xMin]] [um [$box yMin]]]
            } elseif {[[$box getTechLayer] getRoutingLevel] < 8} {
                lappend wires_in "[$net getName] [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [wire_boxes $wire] {
        if {[box_in_keepout $box] && [lindex $box 0] < 8} { lappend wires_in "[$net getName] signal wire"; break }
    }
}
verdict [expr {![llength $wires_in]}] keepout-grid \
    "[llength $wires_in] supply shapes below M8 or vias in the keep-out[expr {[llength $wires_in] ? ", such as [lindex $wires_in 0]" : ""}]"

# Pin sides and layers
set die_mid [expr {($die_y0 + $die_y1) / 2.0}]
set egress_low [expr {$die_mid - $target_egress_span / 2 * $dbu}]
set egress_high [expr {$die_mid + $target_egress_span / 2 * $dbu}]
set pin_faults {}
set pin_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count
    set boxes {}
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} { lappend pin_faults "$name has no pin shape"; continue }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set edge [expr {[$box xMin] == $die_x0 ? "west" : [$box xMax] == $die_x1 ? "east" :
                        [$box yMax] == $die_y1 ? "north" : [$box yMin] == $die_y0 ? "south" : "inside"}]
        if {[regexp {^ing(\d)_} $name -> port]} {
            set half [expr {$y < $die_mid ? "south" : "north"}]
            set wanted_half [expr {$port < 3 ? "south" : "north"}]
            if {$edge ne "west" || $layer ni $target_side_layers || $half ne $wanted_half} {
                lappend pin_faults "$name on the $edge edge, $layer, $half half"
            }
        } elseif {[string match egr* $name]} {
            if {$edge ne "east" || $layer ni $target_side_layers || $y < $egress_low || $y > $egress_high} {
                lappend pin_faults [format "%s on the %s edge, %s, y %.2f" $name $edge $layer [um $y]]
            }
        } elseif {[regexp {^(apb_|scan_|test_mode$|clk$|rst_n$|pclk$|presetn$)} $name]} {
            if {$edge ne "north" || $layer ne $target_north_layer} { lappend pin_faults "$name on the $edge edge, $layer" }
        } else {
            lappend pin_faults "$name is no port of the plan"
        }
    }
}
verdict [expr {![llength $pin_faults]}] pins \
    "$pin_count ports, [llength $pin_faults] off their side or layer[expr {[llength $pin_faults] ? ", such as [lrange $pin_faults 0 2]" : ""}]"

# Macros: orientation, facing and stacking
proc facing {orient} { expr {$orient in {R0 MX} ? "west" : $orient in {MY R180} ? "east" : "turned"} }
proc macro_name {inst} { string map {\\ {} / .} [$inst getName] }
set payloads {}
set sidebands {}
set banks {}
set macro_faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set name [macro_name $inst]
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend macro_faults "$name turned [$inst getOrient]" }
    if {[regexp {^g_port\[(\d)\]\.u_buffer\.u_payload\.u_ram$} $name -> port]} { dict set payloads $port $inst
    } elseif {[regexp {^g_port\[(\d)\]\.u_buffer\.u_sideband\.u_ram$} $name -> port]} { dict set sidebands $port $inst
    } elseif {[regexp {^u_slot_table\.u_bank(\d)\.u_ram$} $name -> bank]} { dict set banks $bank $inst
    } else { lappend macro_faults "$name is no macro of the plan" }
}
set core_height [expr {$core_y1 - $core_y0}]
set south_top [expr {($core_y0 + $target_group_height * $core_height + 2.5) * $dbu}]
set north_bottom [expr {($core_y1 - $target_group_height * $core_height - 2.5) * $dbu}]
set tolerance [expr {round(0.1 * $dbu)}]
foreach port {0 1 2 3 4 5} {
    if {![dict exists $payloads $port] || ![dict exists $sidebands $port]} {
        lappend macro_faults "buffer $port lacks a macro"
        continue
    }
    set payload [dict get $payloads $port]
    set sideband [dict get $sidebands $port]
    set north [expr {$port >= 3}]
    set wanted [expr {$port % 3 == 1 ? "east" : "west"}]
    set top [$payload getBBox]
    set side [$sideband getBBox]
    foreach inst [list $payload $sideband] {
        if {[facing [$inst getOrient]] ne $wanted} { lappend macro_faults "[macro_name $inst] faces [facing [$inst getOrient]]" }
    }
    if {[$payload getOrient] ne [$sideband getOrient]} { lappend macro_faults "buffer $port: sideband and payload turned apart" }
    set pin_edge_apart [expr {$wanted eq "west" ? abs([$side xMin] - [$top xMin]) : abs([$side xMax] - [$top xMax])}]
    if {$pin_edge_apart > $tolerance} { lappend macro_faults "buffer $port: sideband off the payload's pin edge" }
    set gap [expr {$north ? abs([$top yMin] - [$side yMax]) : abs([$side yMin] - [$top yMax])}]
    if {$gap > $tolerance} { lappend macro_faults "buffer $port: sideband not stacked on the payload" }
    if {$north && min([$top yMin], [$side yMin]) < $north_bottom} { lappend macro_faults "buffer $port below the north group" }
    if {!$north && max([$top yMax], [$side yMax]) > $south_top} { lappend macro_faults "buffer $port above the south group" }
}
set band_low [expr {($core_y0 + $target_group_height * $core_height) * $dbu}]
set band_high [expr {($core_y1 - $target_group_height * $core_height) * $dbu}]
foreach bank {0 1} {
    if {![dict exists $banks $bank]} { lappend macro_faults "slot-table bank $bank missing"; continue }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    if {[facing [$inst getOrient]] ne "east"} { lappend macro_faults "[macro_name $inst] faces [facing [$inst getOrient]]" }
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} { lappend macro_faults "[macro_name $inst] outside the middle band" }
    if {[$box xMax] > $ko_x0} { lappend macro_faults "[macro_name $inst] not west of the keep-out" }
}
verdict [expr {![llength $macro_faults]}] macros \
    "[expr {[dict size $payloads] + [dict size $sidebands] + [dict size $banks]}] macros[expr {[llength $macro_faults] ? ": [join [lrange $macro_faults 0 3] {; }]" : " placed and turned as planned"}]"

# Flow settings against the targets
set setting_faults {}
foreach {name target} [list die_width $target_die_width die_height $target_die_height utilization $target_utilization keepout_size $target_keepout_size \
                           keepout_from_east $target_keepout_from_east group_height $target_group_height \
                           egress_span $target_egress_span north_layer $target_north_layer scan_chain_count $target_chains] {
    set value [set $name]
    if {[string is double -strict $target] ? abs($value - $target) > 1e-6 : $value ne $target} { lappend setting_faults "$name $value" }
}
foreach name {ingress_layers egress_layers} {
    if {[lsort [set $name]] ne [lsort $target_side_layers]} { lappend setting_faults "$name [set $name]" }
}
foreach {name target} [list spare_reach $target_spare_reach spare_dense_reach $target_dense_reach] {
    if {[info exists $name] && abs([set $name] - $target) > 1e-6} { lappend setting_faults "$name [set $name]" }
}
verdict [expr {![llength $setting_faults]}] settings \
    "[expr {[llength $setting_faults] ? "off target: [join $setting_faults {, }]" : "outline, keep-out, pin layers and chains as planned"}]"

# Routing layers: signals up to M7, M8 and M9 for the supplies alone
set tech [[ord::get_db] getTech]
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set settings_ok [expr {$top_signal_layer eq "M7" && $top_supply_layer eq "M9" &&
                       [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel] <= $top_signal_level &&
                       [[$tech findLayer [lindex [split $clock_layers -] end]] getRoutingLevel] <= $top_signal_level}]
verdict $settings_ok layer-settings "signals $signal_layers, clocks $clock_layers, supplies up to $top_supply_layer"
set layer_faults {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || $supply} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} { lappend layer_faults "[$net getName] on [[$box getTechLayer] getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box [wire_boxes $wire] {
        if {[lindex $box 0] > $top_signal_level} {
            lappend layer_faults "[$net getName] on level [lindex $box 0]"
            break
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} { lappend layer_faults "pin [$term getName] on [[$box getTechLayer] getName]" }
        }
    }
}
verdict [expr {![llength $layer_faults]}] layers \
    "[llength $layer_faults] signal shapes above $top_signal_layer[expr {[llength $layer_faults] ? ", such as [lindex $layer_faults 0]" : ""}]"

# Scan: every flop with a scan twin swapped, SE reached from scan_en
# A spare flop without a load has SE tied and is on no chain, so it is set apart. Once a
# metal change gives it a load it counts as logic.
proc plain_name {inst} { string map {\\ {} / .} [$inst getName] }
proc load_count {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} { incr loads }
        }
        foreach term [[$iterm getNet] getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { incr loads }
        }
    }
    return $loads
}
set plain {}
set scan_flops {}
set spare_flops_apart 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF(HQ|LQ))} $master] && [string match spare_* [plain_name $inst]] && [load_count $inst] == 0} {
        incr spare_flops_apart
    } elseif {[string match SDFH* $master]} { lappend scan_flops $inst
    } elseif {[regexp {^DFF(HQ|LQ)} $master]} { lappend plain "[$inst getName] $master" }
}
verdict [expr {![llength $plain] && [llength $scan_flops]}] scan-flops \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops with a scan twin[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}], $spare_flops_apart unused spare flops set apart"

# The port that a pin's net comes from, through buffers and inverters, with the count of inversions
proc source_port {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [list [$term getName] $inversions] } }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        if {[string match *INV* $master]} { incr inversions }
        set input ""
        foreach pin [[$driver getInst] getITerms] { if {[$pin isInputSignal]} { set input $pin } }
        set net [$input getNet]
    }
    return {}
}
set enable_faults 0
set spare_flops_used 0
foreach inst $scan_flops {
    if {[string match spare_* [plain_name $inst]]} { incr spare_flops_used; continue }
    lassign [source_port [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} { incr enable_faults }
}
verdict [expr {$enable_faults == 0}] scan-enable \
    "$enable_faults scan flops whose SE is not scan_en ($spare_flops_used spare flops in use keep their tied SE)"

# Chains, once the flow stitches them: scan_in[i] through SI and QN to scan_out[i]
if {$scan_stitch_stage eq ""} {
    puts [format "%-4s %-22s %s" skip scan-chains "not stitched yet: no stitching stage in the flow settings"]
} else {
    # From a chain net, through buffers, a lockup latch and the gate that test_mode opens at
    # scan_out, to the next SI pin or to the chain's scan_out
    proc chain_successors {net chain} {
        set flops {}
        set end 0
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach term [$net getBTerms] { if {[$term getName] eq "scan_out\[$chain\]"} { set end 1 } }
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                set pin_name [[$pin getMTerm] getName]
                set follow 0
                if {[string match SDFH* $master]} {
                    if {$pin_name eq "SI"} { lappend flops $inst }
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set follow 1
                } elseif {[string match DLL* $master] && $pin_name eq "D"} {
                    set follow 1
                } elseif {[string match AND2* $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other isInputSignal] && $other ne $pin && [lindex [source_port $other] 0] eq "test_mode"} { set follow 1 }
                    }
                }
                if {!$follow} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        list $flops $end
    }
    set chained 0
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set state broken
        while {$net ne "NULL" && $length < 100000} {
            lassign [chain_successors $net $chain] flops end
            if {$end && ![llength $flops]} { set state ok; break }
            if {[llength $flops] != 1} break
            incr length
            set net [[[lindex $flops 0] findITerm QN] getNet]
        }
        if {$state eq "ok" && $length > 0} { incr chained }
        puts [format "     chain %2d: %d flops%s" $chain $length [expr {$state eq "ok" ? "" : ", broken"}]]
    }
    verdict [expr {$chained == $target_chains}] scan-chains "$chained of $target_chains chains run from scan_in to scan_out"
}

# Spare groups
# The expected count of groups comes from SPARE_GROUPS ("low high") or else the flow's
# spare_groups setting. A layout of a flow without the spare stage is skipped, and a flow
# with it must say how many groups it wants.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set spare_groups_found {}
set spare_cells 0
set revision_ties {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match u_regs.u_revision.* $name]} { dict set revision_ties [lindex [split $name .] end] $inst }
    if {![string match spare_* $name]} continue
    incr spare_cells
    if {![regexp {^spare_([^_]+)_} $name -> group]} {
        verdict 0 spare-names "$name has no group in its name (spare_GROUP_...)"
        continue
    }
    dict lappend spare_groups_found $group $inst
}
set spare_range {}
if {[info exists ::env(SPARE_GROUPS)]} {
    set spare_range $::env(SPARE_GROUPS)
    set range_source SPARE_GROUPS
} elseif {[info exists spare_groups]} {
    set spare_range $spare_groups
    set range_source "the flow settings"
}
set spare_range_text $spare_range
if {[llength $spare_range] == 1} { set spare_range [list $spare_range $spare_range] }
set spare_stage [file exists [file join $script_dir .. flow spares.tcl]]
set check_spares [expr {$spare_stage || $spare_cells > 0 || [llength $spare_range]}]
if {!$check_spares} {
    puts [format "%-4s %-22s %s" skip spares "no spare stage in the flow and no spare in the layout"]
} elseif {[llength $spare_range] != 2 || ![string is integer -strict [lindex $spare_range 0]] ||
          ![string is integer -strict [lindex $spare_range 1]]} {
    verdict 0 spare-count "no expected count of groups: SPARE_GROUPS=\"low high\" or spare_groups in the flow settings (got '$spare_range_text')"
} elseif {$spare_cells == 0} {
    verdict 0 spare-count "no spare_ instance in $def_file"
} else {
    lassign $spare_range spare_low spare_high

    # Count and make-up of each group: two NAND2, two NOR2, AOI22, OAI22, XOR2, XNOR2, two
    # inverters, a buffer and an LVT scan flop, with its tie cells
    set wanted {NAND2 2 NOR2 2 AOI22 1 OAI22 1 XOR2 1 XNOR2 1 INV 2 BUF 1 SDFH 1}
    set incomplete {}
    set spare_flops 0
    set unused 0
    set in_use 0
    dict for {group insts} $spare_groups_found {
        set kinds {}
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            if {[regexp {^(NAND2|NOR2|AOI22|OAI22|XOR2|XNOR2|INV|BUF|SDFH|TIEHI|TIELO)x} $master -> kind]} {
                if {[string match TIE* $kind]} { set kind TIE }
                if {$kind eq "SDFH"} {
                    incr spare_flops
                    if {![string match *_L $master]} { lappend incomplete "$group flop $master is no LVT" }
                }
                dict incr kinds $kind
            } else {
                lappend incomplete "$group has [plain_name $inst] of $master"
            }
            if {![string match TIE* $master]} {
                if {[load_count $inst] == 0} { incr unused } else { incr in_use }
            }
        }
        foreach {kind count} [concat $wanted TIE 1] {
            set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            if {$kind eq "TIE" ? $have < 1 : $have != $count} { lappend incomplete "$group has $have $kind" }
        }
    }
    set groups [dict size $spare_groups_found]
    verdict [expr {$groups >= $spare_low && $groups <= $spare_high}] spare-count \
        "$groups groups, $spare_cells cells, $spare_flops flops, $unused logic cells without a load and $in_use in use, counted as logic ($spare_low to $spare_high groups wanted, from $range_source)"
    verdict [expr {![llength $incomplete]}] spare-groups \
        "[llength $incomplete] faults in the make-up of the groups[expr {[llength $incomplete] ? ", such as [join [lrange $incomplete 0 2] {; }]" : ""}]"

    # Clear of the keep-out and of the macro halos
    set halos {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        set box [$inst getBBox]
        set margin [expr {round($macro_halo * $dbu)}]
        lappend halos [list [plain_name $inst] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set misplaced {}
    dict for {group insts} $spare_groups_found {
        foreach inst $insts {
            set box [$inst getBBox]
            if {[inside_keepout $box]} { lappend misplaced "[plain_name $inst] in the keep-out" }
            foreach halo $halos {
                lassign $halo macro x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend misplaced "[plain_name $inst] in the halo of $macro"
                }
            }
        }
    }
    verdict [expr {![llength $misplaced]}] spare-placement \
        "[llength $misplaced] spares in the keep-out or a macro halo ($macro_halo um)[expr {[llength $misplaced] ? ", such as [join [lrange $misplaced 0 2] {; }]" : ""}]"

    # Reach: every standard cell to the centre of its nearest group
    set centres {}
    dict for {group insts} $spare_groups_found {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    proc nearest {x y} {
        set best 1e9
        set best_group ""
        foreach item $::centres {
            lassign $item group cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best} { set best $distance; set best_group $group }
        }
        list $best $best_group
    }
    set worst {0 "" ""}
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        lassign [centre $inst] x y
        lassign [nearest $x $y] distance group
        if {$distance > [lindex $worst 0]} { set worst [list $distance [plain_name $inst] $group] }
    }
    lassign $worst distance cell group
    verdict [expr {$cells > 0 && $distance <= $target_spare_reach}] spare-reach \
        [format "%d cells, farthest %.1f um from a group centre (%s to %s, %.1f um allowed)" \
             $cells $distance $cell $group $target_spare_reach]

    # Dense areas, found as the flow finds them: the instances under each prefix (registers
    # alone where so marked) must reach a group within the dense reach, and so must every
    # cell in the box of those instances, trimmed of its outliers on each side
    proc trimmed {values} {
        set values [lsort -real $values]
        set cut [expr {int($::spare_trim * [llength $values])}]
        list [lindex $values $cut] [lindex $values end-$cut]
    }
    if {![info exists spare_dense_areas] || ![info exists spare_trim]} {
        verdict 0 spare-reach-dense "the flow settings give no spare_dense_areas or spare_trim"
        set spare_dense_areas {}
    }
    foreach {area prefix scope} $spare_dense_areas {
        set members {}
        set member_names {}
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
            if {![string match $prefix* [plain_name $inst]]} continue
            if {$scope eq "registers" && ![regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} continue
            lassign [centre $inst] x y
            lappend members $inst
            dict set member_names [$inst getName] 1
            lappend xs $x
            lappend ys $y
        }
        if {![llength $members]} {
            verdict 0 spare-reach-$area "no instance under $prefix"
            continue
        }
        lassign [trimmed $xs] x0 x1
        lassign [trimmed $ys] y0 y1
        set worst {0 "" ""}
        set checked 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
            lassign [centre $inst] x y
            if {($x < $x0 || $x > $x1 || $y < $y0 || $y > $y1) && ![dict exists $member_names [$inst getName]]} continue
            incr checked
            lassign [nearest $x $y] distance group
            if {$distance > [lindex $worst 0]} { set worst [list $distance [plain_name $inst] $group] }
        }
        lassign $worst distance cell group
        verdict [expr {$distance <= $target_dense_reach}] spare-reach-$area \
            [format "%d cells of %s (%s) and in %.1f %.1f %.1f %.1f, farthest %.1f um from a group centre (%s to %s, %.1f um allowed)" \
                 $checked $prefix $scope $x0 $y0 $x1 $y1 $distance $cell $group $target_dense_reach]
    }
}

# Revision ties: a low tie per ID bit and a high one beside it, one of the two driving the bit
set revision_faults {}
set revision_pairs 0
for {set bit 0} {$bit < 4 && $check_spares} {incr bit} {
    if {![dict exists $revision_ties u_metal_$bit]} { lappend revision_faults "u_metal_$bit missing"; continue }
    if {![dict exists $revision_ties u_alt_$bit]} { lappend revision_faults "u_alt_$bit missing"; continue }
    set metal [dict get $revision_ties u_metal_$bit]
    set alternate [dict get $revision_ties u_alt_$bit]
    if {![string match TIELO* [[$metal getMaster] getName]]} { lappend revision_faults "u_metal_$bit is [[$metal getMaster] getName]" }
    if {![string match TIEHI* [[$alternate getMaster] getName]]} { lappend revision_faults "u_alt_$bit is [[$alternate getMaster] getName]" }
    lassign [centre $metal] x0 y0
    lassign [centre $alternate] x1 y1
    set apart [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$apart > $target_revision_apart} { lappend revision_faults [format "u_alt_%d %.1f um from its tie" $bit $apart] }
    set driving [expr {([load_count $metal] > 0) + ([load_count $alternate] > 0)}]
    if {$driving != 1} { lappend revision_faults "bit $bit driven by $driving of its two ties" }
    incr revision_pairs
}
if {$check_spares} {
    verdict [expr {![llength $revision_faults]}] revision-ties \
        "$revision_pairs of 4 pairs found[expr {[llength $revision_faults] ? ": [join [lrange $revision_faults 0 3] {; }]" : ", each alternate within $target_revision_apart um of its tie"}]"
}

puts [expr {$failures ? "CHECK FAIL ($failures rules)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
