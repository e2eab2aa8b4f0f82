# Scan chains stitched by location, and the scan_en tree
source [file join [file dirname [info script]] common.tcl]

read_stage global_place
read_timing
set_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_like {master} { regexp {^(BUF|INV|CKINV|HB)} $master }
proc driver_of {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}
proc input_of {inst} {
    foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { return $pin } }
    return ""
}
proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[buffer_like $master]} {
            set net [[input_of $inst] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port behind [[$pin getInst] getName]"
}

# Scan flops by clock
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} { error "scan_stitch: [$inst getName] is clocked from $port" }
    dict lappend flops $port [list $inst {*}[centre $inst] [[[$inst findITerm CLK] getNet] getName]]
}
set core_flops [dict get $flops clk]
set apb_flops [dict get $flops pclk]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "Scan: $total scan flops, [llength $apb_flops] of them on pclk"

# Chain lengths
# Chain 15 starts with the pclk flops and is filled up with clk flops, so that every chain
# shifts in about the same number of cycles.
set apb_chain [expr {$scan_chain_count - 1}]
set targets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend targets [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
lset targets $apb_chain [expr {[lindex $targets $apb_chain] - [llength $apb_flops]}]

# Serpentine through strips of the given height
proc serpentine {items height} {
    set strips {}
    set bottom [tcl::mathfunc::min {*}[lmap item $items { lindex $item 2 }]]
    foreach item $items { dict lappend strips [expr {int(([lindex $item 2] - $bottom) / $height)}] $item }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 1 $direction [dict get $strips $strip]]
    }
    return $order
}

# Order within a region
# Flops behind one clock gate stay together, so that most links join flops on the same
# branch of the tree and need no hold cells. The groups follow a serpentine through their
# centres, and each group a serpentine of its own.
proc chain_order {items height} {
    set groups {}
    foreach item $items { dict lappend groups [lindex $item 3] $item }
    set centres {}
    dict for {gate members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $members { lindex $item 2 }]] / [llength $members]}]
        lappend centres [list $gate $x $y]
    }
    set order {}
    foreach centre [serpentine $centres $height] {
        lappend order {*}[serpentine [dict get $groups [lindex $centre 0]] $height]
    }
    return $order
}

# Regions in bands from south to north
# Each band is split from west to east or back, in turns, so that neighbouring chains share
# an edge. The north band runs toward the APB bridge, which puts the clk part of chain 15
# beside its pclk part.
set core [$block getCoreArea]
set apb_x [expr {[tcl::mathop::+ {*}[lmap item $apb_flops { lindex $item 1 }]] / [llength $apb_flops]}]
set apb_east [expr {$apb_x > [um [expr {([$core xMin] + [$core xMax]) / 2}]]}]
set bands [expr {$scan_chain_count / $scan_chain_columns}]
set by_height [lsort -real -index 2 $core_flops]
set chains {}
set start 0
for {set band 0} {$band < $bands} {incr band} {
    set first_chain [expr {$band * $scan_chain_columns}]
    set band_targets [lrange $targets $first_chain [expr {$first_chain + $scan_chain_columns - 1}]]
    set band_size [tcl::mathop::+ {*}$band_targets]
    set members [lrange $by_height $start [expr {$start + $band_size - 1}]]
    incr start $band_size
    set westward [expr {$band == $bands - 1 ? $apb_east : $band % 2}]
    set members [lsort -real -index 1 [expr {$westward ? "-decreasing" : "-increasing"}] $members]
    set offset 0
    foreach target $band_targets {
        lappend chains [chain_order [lrange $members $offset [expr {$offset + $target - 1}]] $scan_strip_height]
        incr offset $target
    }
}
lset chains $apb_chain [concat [chain_order $apb_flops $scan_strip_height] [lindex $chains $apb_chain]]
set chains [lmap chain $chains { lmap item $chain { lindex $item 0 } }]

# Synchronizers
# The second stage follows its first stage in the chain, so that nothing but the second
# stage reads the first, and no chain ends on a first stage.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *.first_stage* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set second [$block findInst [string map {first_stage second_stage} $name]]
    if {$second eq "NULL"} { error "scan_stitch: no second stage beside $name" }
    set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second }]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set at [lsearch -exact [lindex $chains $chain] $inst]
        if {$at >= 0} { lset chains $chain [linsert [lindex $chains $chain] [expr {$at + 1}] $second] }
    }
}

# Ties that held scan_out low
# A cell left without loads is removed, and the tie behind a removed buffer with it.
proc remove_unloaded {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
            $pin disconnect
            odb::dbNet_destroy $net
        }
    }
    set input [input_of $inst]
    set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream eq "NULL"} return
    set driver [driver_of $upstream]
    if {$driver ne ""} { remove_unloaded [$driver getInst] }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq ""} continue
    $driver disconnect
    remove_unloaded [$driver getInst]
}

# Stitching
# Every link inverts, since SDFH has only QN, and the shift test counts the inversions.
# Each scan_out is the chain's last QN ANDed with test_mode. It stays low in functional
# mode as the RTL ties it, and is known after reset whatever the last flop holds. test_mode
# is held through the whole test, whereas a gate on scan_en would make a path from scan_en
# to scan_out whose shift budgets add up to the whole period.
set test_mode [[$block findBTerm test_mode] getNet]
set lengths {}
set unloaded 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach inst [lindex $chains $chain] {
        if {$chain == $apb_chain && $previous ne "" && [clock_port [$previous findITerm CLK]] eq "pclk"
                && [clock_port [$inst findITerm CLK]] eq "clk"} {
            # A lockup latch, open while pclk is low, holds the last pclk bit for half a
            # cycle against any skew between the two trees
            lassign [centre $previous] x y
            set latch [new_cell $scan_lockup_cell scan_lockup_$chain $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $net
            puts "Scan: chain $chain passes from pclk to clk through [$latch getName] after [$previous getName]"
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${chain}_[incr unloaded]]
            $qn connect $net
        }
        set previous $inst
    }
    lassign [centre $previous] x y
    set gate [new_cell $scan_out_gate_cell scan_out_gate_$chain $x $y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lappend lengths [llength [lindex $chains $chain]]
}
puts "Scan: $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# scan_en tree
# The enable pins are found through the buffers and inverters that synthesis and placement
# left, those cells are removed, and a tree of buffers is built by location, cell by cell
# of a grid that grows fourfold at each level.
set scan_enable [$block findNet scan_en]
set enable_pins {}
set old_cells {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inversions
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[buffer_like [[$inst getMaster] getName]]} {
            lappend old_cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] [expr {$inversions + [string match *INV* [[$inst getMaster] getName]]}]]
                }
            }
        } elseif {$inversions % 2} {
            error "scan_stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend enable_pins $pin
        }
    }
}
foreach pin $enable_pins { $pin disconnect }
foreach inst $old_cells {
    foreach out [$inst getITerms] {
        set net [$out getNet]
        if {[$out isOutputSignal] && $net ne "NULL"} { $out disconnect; odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}

set level 0
set size $scan_enable_grid
set loads [lmap pin $enable_pins { list $pin {*}[centre [$pin getInst]] }]
while {[llength $loads] > $scan_enable_fanout} {
    set cells {}
    foreach load $loads {
        lassign $load pin x y
        dict lappend cells "[expr {int($x / $size)}] [expr {int($y / $size)}]" $load
    }
    set drivers {}
    dict for {key members} $cells {
        set members [lsort -real -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
            set group [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set name ${level}_[llength $drivers]
            set buffer [new_cell $scan_enable_buffer scan_enable_buffer_$name $x $y]
            set net [odb::dbNet_create $block scan_enable_$name]
            [$buffer findITerm Y] connect $net
            foreach load $group { [lindex $load 0] connect $net }
            lappend drivers [list [$buffer findITerm A] $x $y]
        }
    }
    puts "Scan: scan_en level $level, [llength $drivers] buffers for [llength $loads] loads"
    set loads $drivers
    set size [expr {$size * 4}]
    incr level
}
foreach load $loads { [lindex $load 0] connect $scan_enable }

# Legal places for the new cells
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_stage scan_stitch
save_stage scan_stitch

set file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $file "chain $chain [llength [lindex $chains $chain]]"
}
close $file
